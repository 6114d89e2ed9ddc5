# Electrical repair and detailed placement
set out $::env(OUT)
source flow/platform.tcl
read_db $out/7_stitched.odb
set flow_test_free 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# cells kept from repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# signal layers above Metal1
set_routing_layers -signal Metal2-[lindex $::env(SIGNAL_LAYERS) end]

# scan port buffers
# The chains were stitched after buffer_ports, so a scan port that meets a
# flip-flop directly gets its buffer here. Scan inputs take SCAN_INPUT_CELL
# where it is set, a delay cell for the hold of the chain's first
# flip-flop, which hold repair does not add because the flow times that
# path against the functional budget. The cell is dont_touch, or repair
# would size it down, and global_connect passes over such cells, so it is
# connected to the supplies here.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set input_master $buffer_master
if {[info exists ::env(SCAN_INPUT_CELL)] && $::env(SCAN_INPUT_CELL) ne ""} {
    set input_master [[ord::get_db] findMaster $::env(SCAN_INPUT_CELL)]
}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match scan_* $port]} {
        continue
    }
    set net [$bterm getNet]
    set flop_pins {}
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            lappend flop_pins $iterm
        }
    }
    if {[llength $flop_pins] == 0} {
        continue
    }
    set name [string map {[ _ ] {}} $port]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [odb::dbInst_create $block $input_master ${name}_buffer]
    } else {
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    }
    set inner [odb::dbNet_create $block ${name}_buffered]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $flop_pins {
            $iterm disconnect
            $iterm connect $inner
        }
    } else {
        $bterm disconnect
        $bterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    if {$input_master ne $buffer_master && [$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        $buffer setDoNotTouch 1
    }
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
}

# electrical repair
estimate_parasitics -placement
repair_design

# tie cells
if {$::env(TIE_FANOUT) ne ""} {
    repair_tie_fanout -max_fanout $::env(TIE_FANOUT) sg13g2_tielo/L_LO
    repair_tie_fanout -max_fanout $::env(TIE_FANOUT) sg13g2_tiehi/L_HI
} else {
    repair_tie_fanout sg13g2_tielo/L_LO
    repair_tie_fanout sg13g2_tiehi/L_HI
}

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# timing reports
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
report_design_area
report_design_area > $reports/8_area.rpt
group_path -name in2reg -from [all_inputs] -to [all_registers]
group_path -name reg2out -from [all_registers] -to [all_outputs]
group_path -name in2out -from [all_inputs] -to [all_outputs]
group_path -name reg2reg -from [all_registers] -to [all_registers]
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3 > $reports/8_timing.rpt
report_tns -digits 3 >> $reports/8_timing.rpt
report_worst_slack -min -digits 3 >> $reports/8_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $reports/8_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -digits 3 >> $reports/8_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_electrical.rpt

# supplies of the new buffers
global_connect

write_db $out/8_placed.odb

# placement picture
# It is drawn at about a pixel a micron, so that the standard cells show,
# then cut down to about 120,000 pixels and 32 colours.
set die [$block getDieArea]
set full_width [expr {min(3000, round([ord::dbu_to_microns [$die dx]]))}]
save_image -width $full_width -display_option {Layers/* false} -display_option {Nets/* false} $out/8_placed_full.png
set width [expr {round(sqrt(120000.0 * [$die dx] / [$die dy]))}]
exec convert $out/8_placed_full.png -resize ${width}x -colors 32 $out/8_placed.png
file delete $out/8_placed_full.png
