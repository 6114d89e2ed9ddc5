# Global route with repair, antenna diodes and filler cells
set out $::env(OUT)
source flow/platform.tcl
read_db $out/9_cts.odb
set flow_test_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/rc.tcl
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# cells kept from repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# data transition bound
# Repair holds data transitions to MAX_TRANSITION, well inside the Liberty
# limit, because the extracted wires come out slower than the estimates.
set_max_transition $::env(MAX_TRANSITION) [current_design]

# signal layers above Metal1
set top_layer [lindex $::env(SIGNAL_LAYERS) end]
set_routing_layers -signal Metal2-$top_layer

# clock layers
clock_layers

# layer capacity
# GRT_ADJUSTMENTS gives the share of each layer's tracks that the router
# leaves unused. Pin access crowds Metal2, so the tile leaves most of it
# unused, which lets detailed routing finish in far fewer passes.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
source flow/sram_routing.tcl

# diodes at the tile boundary
# The tile's abstract carries no antenna areas, so a net into a tile can
# break the antenna rule in the merged layout while the router's own check
# passes. Each net into a tile gets a diode beside the tile's pin. The gates
# that the tiles drive get none, because a diode beside each of them
# crowded the band past what global routing could clear.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || ![$iterm isInputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block $diode_master "tile_diode_$diodes"]
        $diode setLocation [$box xMin] [$box yMax]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
    }
}
if {$diodes > 0} {
    puts "diodes at the tile boundary: $diodes"
    detailed_placement
    global_connect
}

# first global route
set congestion_args {}
if {$::env(GRT_ALLOW_CONGESTION)} {
    set congestion_args -allow_congestion
}
global_route -congestion_iterations 20 -congestion_report_file $reports/10_congestion.rpt -verbose {*}$congestion_args

# timing repair
# Repairs run on the routed parasitics outside the incremental window,
# which then reroutes only the nets that legalization moved, because repair
# inside it stopped the router with an edge usage underflow (GRT-0228).
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$congestion_args
estimate_parasitics -global_routing
functional_setup_begin
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(REPAIR_UTILIZATION)
functional_setup_end
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(REPAIR_UTILIZATION)
if {$::env(GRT_ALLOW_CONGESTION)} {
    # The incremental router stops on any overflow that is left (GRT-0232),
    # whatever it is told, so a level that may keep some is routed again
    # whole.
    detailed_placement
    global_route -congestion_iterations 20 -congestion_report_file $reports/10_congestion_repair.rpt {*}$congestion_args
} else {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/10_congestion_repair.rpt
}

# antenna repair
# Antenna repair reroutes incrementally and stops on any overflow that is
# left. Where a level may keep some, a stop leaves the violations to the
# sign-off run's antenna check, and the log says so.
set antenna_stopped [catch {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30} message]
if {$antenna_stopped} {
    if {!$::env(GRT_ALLOW_CONGESTION)} {
        error $message
    }
    puts "antenna repair stopped: $message"
}

# filler cells
# Decap cells are left out, because they break the kit's Metal1 spacing rule
# beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# reroute after a stop
# A stopped repair leaves no routes for the parasitic estimate (EST-0005),
# so the level is routed once more with diodes and fillers in place. After
# a finished repair the routes stand, because a whole reroute drops the
# repair's jumpers.
if {$antenna_stopped} {
    global_route -congestion_iterations 20 -congestion_report_file $reports/10_congestion_final.rpt {*}$congestion_args
}
# antenna check
# It comes after that last route, since a stopped repair leaves no routes
# to check (ANT-0008).
check_antennas -report_file $reports/10_antenna.rpt

# timing reports
estimate_parasitics -global_routing
group_path -name in2reg -from [all_inputs] -to [all_registers]
group_path -name reg2out -from [all_registers] -to [all_outputs]
group_path -name in2out -from [all_inputs] -to [all_outputs]
group_path -name reg2reg -from [all_registers] -to [all_registers]
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area > $reports/10_area.rpt
report_worst_slack -max -digits 3 > $reports/10_timing.rpt
report_tns -digits 3 >> $reports/10_timing.rpt
report_worst_slack -min -digits 3 >> $reports/10_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $reports/10_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -digits 3 >> $reports/10_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_electrical.rpt

write_db $out/10_groute.odb
