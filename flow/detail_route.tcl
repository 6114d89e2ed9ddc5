# Detailed route, with an antenna pass where the wires need it
set out $::env(OUT)
source flow/platform.tcl

# The antenna pass runs in an OpenROAD session of its own, which this
# script starts with FIRST_ROUTE_VIOLATIONS set.
set antenna_pass [info exists ::env(FIRST_ROUTE_VIOLATIONS)]
if {$antenna_pass} {
    read_db $out/11_route_first.odb
} else {
    read_db $out/10_groute.odb
}
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# routing layers
set top_layer [lindex $::env(SIGNAL_LAYERS) end]
set_routing_layers -signal Metal2-$top_layer
if {$::env(CLOCK_LAYERS) ne ""} {
    set_routing_layers -clock [join $::env(CLOCK_LAYERS) -]
}

# first route
if {!$antenna_pass} {
    set start [clock seconds]
    detailed_route \
        -output_drc $reports/11_route_drc.rpt \
        -droute_end_iter $::env(DRT_ITERATIONS) \
        -verbose 1
    puts "detailed route time: [expr {[clock seconds] - $start}] s"
    set first_violations [detailed_route_num_drvs]
    set first_antenna_nets [check_antennas -report_file $reports/11_antenna.rpt]
    if {$first_antenna_nets == 0} {
        global_connect
        write_db $out/11_route.odb
        exit
    }

    # Where ANTENNA_PASS is 0, the first route is the stage's result, and
    # its antenna nets are left to the sign-off check, which lists them.
    if {[info exists ::env(ANTENNA_PASS)] && $::env(ANTENNA_PASS) eq "0"} {
        puts "antenna pass off (ANTENNA_PASS = 0): $first_antenna_nets nets over the antenna ratio and $first_violations router violations stand"
        global_connect
        write_db $out/11_route.odb
        exit
    }

    # pass in a new session
    # Once the router has run in a session, the diode repair there also
    # drops the wires of the nets around each new diode, most of them
    # without one. In a new session the same repair drops no other wire.
    write_db $out/11_route_first.odb
    set ::env(FIRST_ROUTE_VIOLATIONS) $first_violations
    file mkdir $out/logs
    run_antenna_pass $out/logs/11_route_antenna.log [info script]
    exit
}

# antenna pass
# Detailed wires can break an antenna ratio that global routing met. Such
# nets get diodes, which need the fillers out of the way, and only they and
# the SRAM clock nets are routed again, because a second route of the whole
# top took far longer and left new shorts.
proc diode_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# A pass that cannot finish fails the stage and writes its database to
# 11_route_failed.odb, so that its antenna violations do not stay hidden
# until sign-off.
proc antenna_pass_failed {message} {
    puts stderr "antenna pass FAILED: $message"
    write_db $::out/11_route_failed.odb
    exit 1
}
set first_violations $::env(FIRST_ROUTE_VIOLATIONS)
set antenna_nets [check_antennas -report_file $reports/11_antenna.rpt]
set before [diode_names]
remove_fillers
source flow/sram_routing.tcl

# placed cells held
# The legalizer of the diodes may move placed cells aside, and the global
# router then drops the wires of every net on a moved cell. Every placed
# cell is held FIRM while the diodes go in, so that they take free sites
# only.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst [$inst getLocation] [$inst getOrient]
    }
}
set wired {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        lappend wired $net
    }
}

# One iteration and diodes only, as the router asks (GRT-0121) when the
# wires come from detailed routing. The incremental global route stops on
# any overflow that is left (GRT-0232).
if {[catch {
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
} message]} {
    antenna_pass_failed "incremental global route or diode repair stopped: $message"
}
set moved {}
foreach {inst location orient} $held {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved [$inst getName]
    }
}
if {[llength $moved] > 0} {
    antenna_pass_failed "diode repair moved [llength $moved] placed cells, [lindex $moved 0] among them"
}

# nets with a new diode
set repaired [dict create]
foreach name [diode_names] {
    if {$name ni $before} {
        set net [[[$block findInst $name] findITerm A] getNet]
        dict set repaired [$net getName] $net
    }
}
set unwired {}
foreach net $wired {
    if {[$net getWire] eq "NULL" && ![dict exists $repaired [$net getName]]} {
        lappend unwired [$net getName]
    }
}
if {[llength $unwired] > 0} {
    antenna_pass_failed "diode repair dropped the wires of [llength $unwired] nets without a diode, [lindex $unwired 0] among them"
}

# SRAM clock nets
# The router finds no access point on an SRAM clock pin whose net kept its
# wires (DRT-1231), so those nets are routed again too.
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
                dict set repaired [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
}
dict for {name net} $repaired {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "antenna repair: [dict size $repaired] nets routed again"
set handle [open $reports/11_antenna_rerouted.txt w]
puts $handle [join [lsort [dict keys $repaired]] \n]
close $handle
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
if {[catch {global_route -end_incremental} message]} {
    antenna_pass_failed "incremental global route stopped: $message"
}

# second route
# It keeps to the router's repair passes, iterations 0 to 16, because the
# 17th pass rips up whole regions again.
set start [clock seconds]
detailed_route \
    -output_drc $reports/11_route_drc.rpt \
    -droute_end_iter [expr {min($::env(DRT_ITERATIONS), 16)}] \
    -verbose 1
puts "detailed route time: [expr {[clock seconds] - $start}] s"

# violation check
set violations [detailed_route_num_drvs]
set antenna_left [check_antennas -report_file $reports/11_antenna.rpt]
puts "antenna pass: router violations $first_violations before and $violations after, antenna nets $antenna_nets before and $antenna_left after"
if {$violations > $first_violations} {
    antenna_pass_failed "the router ended with $violations violations, more than the $first_violations of the first route"
}
global_connect

write_db $out/11_route.odb
