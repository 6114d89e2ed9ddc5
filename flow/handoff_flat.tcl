# Flat timing of a level as its Liberty view models it: worst setup and
# hold at each input and worst clock-to-output at each output, written as
# CSV for scripts/check_liberty.py. With CHECK_PART=clock_tree the session
# writes instead the earliest and latest clock arrival at the level's
# sinks, through the tiles' netlists where the level holds tiles.
set part [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : "arcs"}]
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(CHECK_NETLIST) {
    read_verilog $netlist
}
link_design $::env(DESIGN)

# the view's constraints
# The timing model sets port delays, port loads and derates aside before it
# measures, so they are left out here too: the three commands do nothing
# while the SDC is read, and the derates are unset after it.
foreach command {set_input_delay set_output_delay set_load} {
    rename $command model_$command
    proc $command {args} {}
}
set flow_test_free 1
set views_without_driver 1
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
foreach command {set_input_delay set_output_delay set_load} {
    rename $command {}
    rename model_$command $command
}
unset_timing_derate
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set csv [open $::env(CHECK_CSV) w]
puts $csv "port,arc,clock,ns"

# clock-tree arcs
# Each tile is read as a module with its own parasitics, so the arrival at
# its registers includes its own tree. Every register clock pin counts,
# the SRAMs' among them, as write_timing_model counts them. The arrival
# of a falling edge is taken from the clock's falling edge.
if {$part eq "clock_tree"} {
    if {[info exists ::env(CHECK_TILE_SPEF)] && $::env(CHECK_TILE_SPEF) ne ""} {
        set tiles [get_cells -filter "ref_name == $::env(CHECK_TILE)" *]
        if {![llength $tiles]} {
            error "no instance of $::env(CHECK_TILE) in $::env(DESIGN)"
        }
        foreach tile $tiles {
            if {![get_property $tile is_hierarchical]} {
                error "[get_full_name $tile] is a leaf cell, so the tile's netlist was not linked"
            }
            read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
        }
    }
    worst_slack -max
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set port [get_full_name [lindex [get_property $clock sources] 0]]
        # A macro clocked by this clock lists all its clock pins, so each
        # pin is kept only where the clock reaches it.
        set sinks {}
        foreach pin [all_registers -clock $clock_name -clock_pins] {
            set pin_clocks [lmap found [get_property $pin clocks] {get_name $found}]
            if {$clock_name ni $pin_clocks} {
                continue
            }
            if {[llength $pin_clocks] > 1} {
                error "[get_full_name $pin] has the clocks $pin_clocks, whose arrivals this measurement cannot tell apart"
            }
            lappend sinks $pin
        }
        if {![llength $sinks]} {
            error "no register is clocked by $clock_name"
        }
        foreach edge {rise fall} {
            # The edge's time is in seconds, the arrival property in ns.
            set edge_time [expr {[[sta::find_clock $clock_name] time $edge] * 1e9}]
            foreach {side kind} {min min_clock_tree_path max max_clock_tree_path} {
                set extreme {}
                foreach pin $sinks {
                    set arrival [get_property $pin arrival_${side}_$edge]
                    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                        error "no $side $edge arrival of $clock_name at [get_full_name $pin] ($arrival)"
                    }
                    set delay [expr {$arrival - $edge_time}]
                    if {$extreme eq "" || ($side eq "min" ? $delay < [lindex $extreme 0] : $delay > [lindex $extreme 0])} {
                        set extreme [list $delay [get_full_name $pin]]
                    }
                }
                puts [format "%s %s %s: %.5f ns at %s (%d sinks)" $port $kind $edge [lindex $extreme 0] [lindex $extreme 1] [llength $sinks]]
                puts $csv [format "%s,%s_%s,%s,%.5f" $port $kind $edge $port [lindex $extreme 0]]
            }
        }
    }
    close $csv
    puts "flat timing written: $::env(CHECK_CSV)"
    exit
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# clock to output, before any input has an arrival of its own
foreach port [all_outputs] {
    set name [get_full_name $port]
    set worst {}
    foreach end [find_timing_paths -to $port -path_delay max -unconstrained -group_path_count 100 -endpoint_path_count 100] {
        if {![regexp { (\S+) ([v^]) } [[$end path] tag] -> clock mark]} {
            error "unparsed path tag at $name: [[$end path] tag]"
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set delay [expr {([$end data_arrival_time] - [[sta::find_clock $clock] time $edge]) * 1e9}]
        if {![dict exists $worst $clock] || $delay > [dict get $worst $clock]} {
            dict set worst $clock $delay
        }
    }
    dict for {clock delay} $worst {
        puts $csv [format "%s,clock_to_output,%s,%.5f" $name $clock $delay]
    }
}

# setup and hold at each input
# The model times each input from an arrival at time zero on that input
# alone. Here each clock in turn gets a virtual twin of the same waveform
# that launches at every input, so that exceptions between the real clocks
# stay out, and only the checks of the real clock are kept. Every clock
# here has the default waveform.
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    create_clock -name model_$clock_name -period [get_property $clock period]
    set_input_delay 0 -clock model_$clock_name $inputs
    foreach port $inputs {
        set name [get_full_name $port]
        set worst {}
        foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
            set target [$end target_clk]
            if {$target eq "NULL" || [get_name $target] ne $clock_name} {
                continue
            }
            set arrival [$end data_arrival_time]
            set latency [$end target_clk_delay]
            if {[$end min_max] eq "max"} {
                set arc setup
                set value [expr {($arrival - $latency + [$end margin]) * 1e9}]
            } else {
                set arc hold
                set value [expr {($latency - $arrival + [$end margin]) * 1e9}]
            }
            if {![dict exists $worst $arc] || $value > [dict get $worst $arc]} {
                dict set worst $arc $value
            }
        }
        dict for {arc value} $worst {
            puts $csv [format "%s,%s,%s,%.5f" $name $arc $clock_name $value]
        }
    }
    unset_input_delay -clock model_$clock_name $inputs
}
close $csv
puts "flat timing written: $::env(CHECK_CSV)"
