# Routed ECO: the nets at the router's last violations are routed again
set out $::env(OUT)
source flow/platform.tcl
read_db $out/[expr {[info exists ::env(ROUTE_ECO_INPUT)] ? $::env(ROUTE_ECO_INPUT) : "11_route.odb"}]
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# routing layers
set top_layer [lindex $::env(SIGNAL_LAYERS) end]
set_routing_layers -signal Metal2-$top_layer
if {$::env(CLOCK_LAYERS) ne ""} {
    set_routing_layers -clock [join $::env(CLOCK_LAYERS) -]
}

# nets at the violations
set channel [open $reports/11_route_drc.rpt]
set report [read $channel]
close $channel
set violations [llength [regexp -all -inline {violation type} $report]]
set names [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of the router's report is not in the database"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set names $name $net
    }
}

# nets of pins without access
# Nets of pins that the router then finds without an access point
# (DRT-1231), named as INSTANCE/PIN in ROUTE_ECO_PINS, are routed again
# too, although the ECO did not touch them.
if {[info exists ::env(ROUTE_ECO_PINS)]} {
    foreach pin $::env(ROUTE_ECO_PINS) {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "route eco: pin $pin not found or not connected"
        }
        dict set names [[$iterm getNet] getName] [$iterm getNet]
    }
}
puts "route eco: [dict size $names] nets at $violations violations"

# Metal4 over the link SRAMs
# Where ROUTE_ECO_SRAM_BLOCKAGE is 1, the rerouted nets keep off Metal4 over
# the link SRAMs, whose supply pins run upright on Metal4 and drew shorts.
if {[info exists ::env(ROUTE_ECO_SRAM_BLOCKAGE)] && $::env(ROUTE_ECO_SRAM_BLOCKAGE) eq "1"} {
    set metal4 [[ord::get_db_tech] findLayer Metal4]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
            set box [$inst getBBox]
            odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# incremental reroute
source flow/sram_routing.tcl
global_route -start_incremental
dict for {name net} $names {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/12_route_eco_congestion.rpt

detailed_route \
    -output_drc $reports/12_route_eco_drc.rpt \
    -droute_end_iter $::env(DRT_ITERATIONS) \
    -verbose 1
check_antennas -report_file $reports/12_route_eco_antenna.rpt
global_connect

write_db $out/12_route_eco.odb
