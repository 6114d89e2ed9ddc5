# Clock tree, then setup and hold repair
set out $::env(OUT)
source flow/platform.tcl
read_db $out/8_placed.odb
set flow_test_free 1
read_sdc $::env(SDC)
source flow/rc.tcl
set block [ord::get_db_block]

# cells kept from repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# data transition bound
# Repair holds data transitions to MAX_TRANSITION, well inside the Liberty
# limit, because the extracted wires come out slower than the estimates.
set_max_transition $::env(MAX_TRANSITION) [current_design]

set_routing_layers -signal Metal2-[lindex $::env(SIGNAL_LAYERS) end]

# clock layers
clock_layers

# SRAM clock pins detached
# The builder would hang the SRAMs on one macro tree with the tiles and
# delay them to the tiles' insertion, while an SRAM's read and the hold of
# its inputs want its clock early. They rejoin the tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
            lappend sram_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}

# tile clock pins detached
# On the builder's macro tree the tiles' pins came behind the root buffer at
# the middle of the die and a chain of delay buffers, too late for the
# insertion limit, so they get a trunk of their own.
set tile_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend tile_clock_pins $iterm
        $iterm disconnect
    }
}

# clock gates over wide spans
# Where GATE_SPAN is set, a gate whose registers spread wider than that is
# cloned, because the builder puts a deep tree with long wires behind such
# a gate, and its last registers set the skew over both levels. The
# registers are split by x into groups of equal count, and each group after
# the first gets a copy of the gate at its centre.
if {[info exists ::env(GATE_SPAN)] && $::env(GATE_SPAN) ne ""} {
    set span_dbu [ord::microns_to_dbu $::env(GATE_SPAN)]
    set clones 0
    foreach inst [$block getInsts] {
        if {![string match *lgcp* [[$inst getMaster] getName]]} {
            continue
        }
        set gclk [[$inst findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gclk getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
            }
        }
        if {[llength $sinks] < 16} {
            continue
        }
        set sinks [lsort -integer -index 0 $sinks]
        set width [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
        set groups [expr {int(ceil(double($width) / $span_dbu))}]
        if {$groups < 2} {
            continue
        }
        set size [expr {([llength $sinks] + $groups - 1) / $groups}]
        for {set g 1} {$g < $groups} {incr g} {
            set members [lrange $sinks [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
            if {[llength $members] == 0} {
                continue
            }
            set name "[$inst getName]_clone$g"
            set clone [odb::dbInst_create $block [$inst getMaster] $name]
            set net [odb::dbNet_create $block "${name}_gclk"]
            $net setSigType CLOCK
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            [$clone findITerm GCLK] connect $net
            set sx 0
            set sy 0
            foreach member $members {
                set iterm [lindex $member 1]
                lassign [[$iterm getInst] getLocation] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                $iterm disconnect
                $iterm connect $net
            }
            $clone setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
            $clone setPlacementStatus PLACED
            incr clones
        }
        puts "[$inst getName]: [llength $sinks] registers over [format %.0f [ord::dbu_to_microns $width]] um split over $groups gates"
    }
    global_connect
    detailed_placement
    puts "clock gates cloned: $clones"
}

# clock tree
# Leaves gather at most 8 sinks, since the Liberty fanout limit of 8 holds
# on clock nets too. Only the two largest buffers drive the tree, which
# clocks the tile's registers about 0.5 ns earlier than smaller ones did.
clock_tree_synthesis \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_buffer sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter $::env(CTS_DIAMETER) \
    -distance_between_buffers $::env(CTS_DISTANCE) \
    -apply_ndr none

# long clock wires
# Where CLOCK_MAX_WIRE is set, the repair leaves no clock wire longer,
# because its own bound left a leaf net on the top's hclk tree so slow that
# the registers behind it missed hold.
if {[info exists ::env(CLOCK_MAX_WIRE)] && $::env(CLOCK_MAX_WIRE) ne ""} {
    repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE)
} else {
    repair_clock_nets
}

# clock fanout
# The builder can leave a tree buffer with more than 8 loads, over the
# Liberty limit. Its loads are split by x into groups of at most 8, each
# behind a buffer of its own.
foreach net [$block getNets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= 8 ||
        ![regexp {^(clkbuf|delaybuf)_} [$driver getName]]} {
        continue
    }
    set loads [lsort -integer -index 0 [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] 0] $iterm}]]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set pins [lmap entry [lrange $loads $first [expr {$first + $size - 1}]] {
            set iterm [lindex $entry 1]
            get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
            -buffer_name clock_split -net_name clock_split_net
    }
    puts "[$net getName]: [llength $loads] loads split over $groups buffers"
}

# clock gates balanced
# The builder clocks a gate's clock pin as one more sink, so the registers
# behind a gate come a gate and a subtree after the free registers. Where
# BALANCE_GATES is 1, each gate moves up its tree, past the builder's delay
# buffers, until its registers' median arrival is no later than the free
# registers' median.

# Register clock pins that a net reaches through tree buffers, gates left
# out
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[clock_sinks $output]
            }
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && ![string match *lgcp* $master]} {
            lappend sinks [get_pins [$inst getName]/CLK]
        }
    }
    return $sinks
}
proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}
proc median_clock_arrival {pins} {
    return [median [lmap pin $pins {get_property $pin arrival_max_rise}]]
}
if {[info exists ::env(BALANCE_GATES)] && $::env(BALANCE_GATES) eq "1"} {
    set_propagated_clock [all_clocks]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    for {set round 0} {$round < 12} {incr round} {
        estimate_parasitics -placement
        set gated {}
        set gate_sinks {}
        foreach gate $gates {
            set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
            dict set gate_sinks [$gate getName] $sinks
            foreach pin $sinks {
                dict set gated [get_full_name $pin] 1
            }
        }
        set free {}
        foreach {pin clock} [register_clock_pins] {
            if {![dict exists $gated [get_full_name $pin]]} {
                dict lappend free $clock [get_property $pin arrival_max_rise]
            }
        }
        set moved 0
        foreach gate $gates {
            set sinks [dict get $gate_sinks [$gate getName]]
            if {[llength $sinks] == 0} {
                continue
            }
            set clock [get_full_name [get_property [lindex $sinks 0] clocks]]
            if {![dict exists $free $clock]} {
                continue
            }
            set excess [expr {[median_clock_arrival $sinks] - [median [dict get $free $clock]]}]
            set clock_iterm [$gate findITerm CLK]
            set driver [net_driver [$clock_iterm getNet]]
            if {$driver eq "" || ![regexp {^(delaybuf|clkbuf|wire|clock_split)} [[$driver getInst] getName]]} {
                continue
            }
            set upper [[[$driver getInst] findITerm A] getNet]
            set step [expr {[get_property [get_pins [$gate getName]/CLK] arrival_max_rise] -
                            [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]}]
            if {$excess - $step < -0.05 || [llength [$upper getITerms]] >= 8} {
                if {$round == 0 || $excess > 0.1} {
                    puts [format "%s: registers %.3f ns after the free median, next step %.3f ns, %d loads above" \
                        [$gate getName] $excess $step [expr {[llength [$upper getITerms]] - 1}]]
                }
                continue
            }
            $clock_iterm disconnect
            $clock_iterm connect $upper
            incr moved
        }
        puts "clock gates moved up, round $round: $moved"
        if {$moved == 0} {
            break
        }
    }
    unset_propagated_clock [all_clocks]
}

# SRAM clock pins rejoined
# Each SRAM clock pin joins the input net of the nearest leaf buffer of its
# own clock, one buffer before the registers there.
proc tree_buffers {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend buffers {*}[tree_buffers $output]
            }
        }
    }
    return $buffers
}
foreach entry $sram_clock_pins {
    lassign $entry iterm root_name
    set pin_box [$iterm getBBox]
    set best ""
    set best_distance 0
    foreach buffer [tree_buffers [$block findNet $root_name]] {
        if {![string match clkbuf_leaf_* [$buffer getName]]} {
            continue
        }
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf buffer of $root_name for [[$iterm getInst] getName]"
    }
    $iterm connect [[$best findITerm A] getNet]
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on the input of [$best getName], [format %.0f [ord::dbu_to_microns $best_distance]] um away"
}

# tile clock trunk
# A balanced trunk of sg13g2_buf_16 runs from the clock port up the west
# edge to the band above the tiles and along it to the middle of the tile
# row, then splits to the middle of each half and to a tap above each
# tile's pin. A wire of up to 1 mm costs little next to a buffer, so the
# longer runs get one repeater each.
if {[llength $tile_clock_pins] > 0} {
    set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
    set port_net [[$block findBTerm clk] getNet]
    set pin_y 0
    set xs {}
    foreach iterm $tile_clock_pins {
        set box [$iterm getBBox]
        set pin_y [expr {max($pin_y, [$box yMax])}]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set trunk_y [expr {$pin_y + [ord::microns_to_dbu 10]}]
    set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set count 0
    proc trunk_buffer {x y input_net} {
        global block trunk_master count
        set buffer [odb::dbInst_create $block $trunk_master "tile_clock_trunk_$count"]
        set output [odb::dbNet_create $block "tile_clock_trunk_net_$count"]
        $output setSigType CLOCK
        incr count
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm X] connect $output
        return $output
    }
    set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set left_middle [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
    set right_middle [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]
    set corner [trunk_buffer [expr {[$port_box xMax] + [ord::microns_to_dbu 10]}] $trunk_y $port_net]
    set repeater [trunk_buffer [expr {($left_middle + $middle) / 2}] $trunk_y $corner]
    set centre [trunk_buffer $middle $trunk_y $repeater]
    set halves [list [trunk_buffer $left_middle $trunk_y $centre] [trunk_buffer $right_middle $trunk_y $centre]]
    foreach iterm $tile_clock_pins {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set half [lindex $halves [expr {$x > $middle}]]
        set tap [trunk_buffer $x $trunk_y $half]
        $iterm connect $tap
        puts "[[$iterm getInst] getName]/clk on [$tap getName]"
    }
}
detailed_placement

# constraints with the tree
# The port budgets count from the registers' mean clock arrival once the
# tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# top register latency
# Buffers at the root of the top's own tree move its registers' median
# clock arrival to that of the tiles' registers, which are clocked
# TILE_CLOCK_LATENCY after their pin, so that the skew over both levels
# stays near the spread within each.
if {[llength $tile_clock_pins] > 0} {
    set tile_pins [lmap iterm $tile_clock_pins {get_pins [[$iterm getInst] getName]/clk}]
    set target [expr {[median_clock_arrival $tile_pins] + $::env(TILE_CLOCK_LATENCY)}]
    set register_pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_full_name [get_property $pin clocks]] eq "clk" &&
            ![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend register_pins $pin
        }
    }
    # Each round adds as many buffers as the last round's gain per buffer
    # suggests, at least one. The first buffer can make the tree earlier,
    # because it takes the load off the port's weak driver.
    set root_net [[$block findBTerm clk] getNet]
    set stage 0
    set stage_delay 0.1
    set median [median_clock_arrival $register_pins]
    puts [format "top registers' median clock arrival %.3f ns, tiles' %.3f ns" $median $target]
    while {$stage < 24 && $median < $target - 0.05} {
        set missing [expr {$target - 0.05 - $median}]
        set count [expr {min(4, max(1, int($missing / max($stage_delay, 0.08))))}]
        for {set k 0} {$k < $count && $stage < 24} {incr k} {
            set loads {}
            foreach iterm [$root_net getITerms] {
                if {[$iterm isInputSignal] && ![string match tile_clock_trunk_* [[$iterm getInst] getName]]} {
                    lappend loads $iterm
                }
            }
            insert_buffer -buffer_cell sg13g2_buf_16 \
                -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
                -buffer_name clock_root_delay -net_name clock_root_delay_net
            set root_net [[lindex $loads 0] getNet]
            incr stage
        }
        estimate_parasitics -placement
        set previous $median
        set median [median_clock_arrival $register_pins]
        set stage_delay [expr {($median - $previous) / $count}]
        puts [format "top registers' median clock arrival %.3f ns after %d root buffers, tiles' %.3f ns" $median $stage $target]
    }

    # trunk delay
    set trunk_stage 0
    while {$trunk_stage < 12 && $median > $target + 0.05} {
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins tile_clock_trunk_0/A] \
            -buffer_name tile_clock_delay -net_name tile_clock_delay_net
        incr trunk_stage
        estimate_parasitics -placement
        set target [expr {[median_clock_arrival $tile_pins] + $::env(TILE_CLOCK_LATENCY)}]
        puts [format "top registers' median clock arrival %.3f ns, tiles' %.3f ns after %d trunk buffers" $median $target $trunk_stage]
    }
    detailed_placement
    estimate_parasitics -placement
}

# setup and hold repair
functional_setup_begin
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(REPAIR_UTILIZATION)
functional_setup_end
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(REPAIR_UTILIZATION)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# timing reports
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
group_path -name in2reg -from [all_inputs] -to [all_registers]
group_path -name reg2out -from [all_registers] -to [all_outputs]
group_path -name in2out -from [all_inputs] -to [all_outputs]
group_path -name reg2reg -from [all_registers] -to [all_registers]
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area > $reports/9_area.rpt
report_worst_slack -max -digits 3 > $reports/9_timing.rpt
report_tns -digits 3 >> $reports/9_timing.rpt
report_worst_slack -min -digits 3 >> $reports/9_timing.rpt
source flow/clock_report.tcl
report_register_clock $reports/9_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $reports/9_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -digits 3 >> $reports/9_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_electrical.rpt

write_db $out/9_cts.odb
