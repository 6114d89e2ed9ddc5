# Routed ECO on the extracted wires
set out $::env(OUT)
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "11_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "12_eco"}]
source flow/platform.tcl
read_db $out/$eco_input.odb
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# routing layers
set top_layer [lindex $::env(SIGNAL_LAYERS) end]
set_routing_layers -signal Metal2-$top_layer
if {$::env(CLOCK_LAYERS) ne ""} {
    set_routing_layers -clock [join $::env(CLOCK_LAYERS) -]
}
source flow/rc.tcl

# cells kept from repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# timing on the extracted wires
set flow_test_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_max_transition $::env(MAX_TRANSITION) [current_design]

# parasitics of changed nets
# New nets that the repairs make are estimated from placement, because
# without an estimate they count as having no wire at all. The extracted
# files, read after the estimate, stand for every other net. A net that
# keeps its name but gains a load keeps its extracted wires, in which the new
# load has no wire, so the nets whose loads the clock moves below change
# (eco_reestimated) are taken out of the extracted files and estimated
# too. The estimate must follow every edit before a repair, or the repair
# stops (EST-0104).
set eco_reestimated {}
proc eco_parasitics {} {
    estimate_parasitics -placement
    foreach corner $::corners {
        set spef $::out/${::eco_input}_$corner.spef
        if {[llength $::eco_reestimated] > 0} {
            set spef [spef_without $spef $::reports/${::eco_output}_${corner}_reestimated.spef $::eco_reestimated]
        }
        read_spef -corner $corner $spef
    }
}
# Copy of an SPEF file without the named nets, as its path
proc spef_without {source target names} {
    set skip [dict create]
    foreach name $names {
        dict set skip $name 1
        dict set skip [string map {\\ ""} $name] 1
    }
    set input [open $source]
    set output [open $target w]
    set index [dict create]
    set section ""
    set dropping 0
    set found [dict create]
    while {[gets $input line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set word [lindex [split $line] 0]
            if {$word eq "*NAME_MAP"} {
                set section map
            } elseif {$word eq "*D_NET"} {
                set section nets
                set name [lindex [split $line] 1]
                if {[dict exists $index $name]} {
                    set name [dict get $index $name]
                }
                set dropping [expr {[dict exists $skip $name] || [dict exists $skip [string map {\\ ""} $name]]}]
                if {$dropping} {
                    dict set found [string map {\\ ""} $name] 1
                }
            } elseif {$section eq "map" && [regexp {^(\*[0-9]+) (.*)$} $line -> key value]} {
                dict set index $key $value
            } elseif {$section eq "map"} {
                set section ""
            }
        }
        if {!$dropping} {
            puts $output $line
        }
        if {$dropping && [string match {\*END*} $line]} {
            set dropping 0
        }
    }
    close $input
    close $output
    # a net that the round made has no extracted wires to take out
    set missing [lmap name $names {expr {[dict exists $found [string map {\\ ""} $name]] ? [continue] : $name}}]
    puts "eco: [dict size $found] nets taken out of [file tail $source] to be estimated, not in it: [expr {[llength $missing] ? $missing : "none"}]"
    return $target
}
eco_parasitics

# slack and electrical report
proc eco_report {stage} {
    puts "eco $stage:"
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_report before

# state before the repairs
# A net is routed again when any of its pins changes its instance's master
# or place.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list port [$bterm getName]]
    }
    return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set before [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# fillers removed
remove_fillers

# incremental routing
# The router's incremental mode follows every edit from here on and counts
# the wires that stay. A whole global route stopped on congestion
# (GRT-0116) or gave guides that the detailed router could not meet.
source flow/sram_routing.tcl
global_route -start_incremental
eco_parasitics

# sliced registers
# The sliced registers stand FIRM, which the legalizer does not move, so one
# that a repair resizes gets its own cell back after the repairs. Marked
# dont_touch instead, their input pins took no buffer and the repair
# stopped (RSZ-3006).
set firm [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        dict set firm $inst [$inst getMaster]
    }
}

# buffers beside distant clock pins
# The builder can gather registers under distant SRAM pins into one long
# leaf. A register clock pin whose transition at the slow corner exceeds
# CLOCK_SLEW_SLOW gets a buffer beside it, fed from the same net, one
# buffer for the pins within 100 um of each other.
set split 0
set far_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {[llength [get_property $pin clocks]] == 0} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match *lgcp* [get_property $cell ref_name]]} {
        continue
    }
    if {[get_property $pin slew_max_rise] > $::env(CLOCK_SLEW_SLOW)} {
        dict lappend far_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
dict for {net_name pins} $far_pins {
    # pins within 100 um grouped
    while {[llength $pins] > 0} {
        set first [lindex $pins 0]
        set first_iterm [sta::sta_to_db_pin $first]
        lassign [$first_iterm getAvgXY] ok fx fy
        set group {}
        set rest {}
        set sx 0
        set sy 0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
            if {abs($x - $fx) + abs($y - $fy) <= [ord::microns_to_dbu 100]} {
                lappend group $pin
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            } else {
                lappend rest $pin
            }
        }
        set pins $rest
        set x [ord::dbu_to_microns [expr {$sx / [llength $group]}]]
        set y [ord::dbu_to_microns [expr {$sy / [llength $group]}]]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $group -location [list $x $y] \
            -buffer_name clock_split -net_name clock_split_net
        incr split
        puts "clock split on $net_name: [llength $group] pins at ($x, $y)"
    }
}
puts "eco: $split clock buffers beside distant clock pins"
eco_parasitics

# late port registers
# Where PORT_SKEW_TARGET gives a clock's window after the mean clock arrival
# of its port registers, the branch of each later register takes its clock
# from an earlier net of its own tree. The leaf or one of the three tree
# buffers above it moves to a tree net with fewer than 8 loads within
# PORT_SKEW_REACH, by the smallest shift that brings the register 0.05 ns
# inside the window and not before the mean.

# Registers on port paths in the functional mode, the clock, reset and test
# control ports aside. The scan ports count, because sign-off gives them
# budgets in the functional mode and holds the chains' first and last
# registers to the port skew limit.
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {rst_n hresetn test_mode scan_en}} {
            lappend inputs $port
        }
    }
    set outputs [all_outputs]
    set registers [dict create]
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
            dict set registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 100000 -unique_paths_to_endpoint] {
        set pin [get_property $path startpoint]
        if {![get_property $pin is_port]} {
            dict set registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return [dict keys $registers]
}
# Clock arrival of each port register at the slow corner, by clock, as
# {clock {{arrival register} ...}}
proc port_arrivals {registers} {
    set arrivals [dict create]
    foreach name $registers {
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq "" || [llength [get_property $pin clocks]] == 0} {
            continue
        }
        set clock [get_full_name [lindex [get_property $pin clocks] 0]]
        dict lappend arrivals $clock [list [get_property $pin arrival_max_rise] $name]
    }
    return $arrivals
}
proc port_mean {list} {
    set sum 0
    foreach entry $list {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    return [expr {$sum / [llength $list]}]
}
proc port_skew_report {arrivals} {
    dict for {clock list} $arrivals {
        set mean [port_mean $list]
        set latest [lindex [lsort -real -index 0 -decreasing $list] 0]
        puts [format "eco: %s port registers %d, mean %.3f ns, latest %.3f ns (%s), skew %.3f ns" \
            $clock [llength $list] $mean {*}$latest [expr {[lindex $latest 0] - $mean}]]
    }
}
proc is_tree_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
# Nets that a clock port reaches through tree buffers alone, and of those
# the nets whose loads are all tree buffers, with driver, output arrival
# and load count
proc ungated_nets {port} {
    set reached {}
    set nets {}
    set todo [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $todo] > 0} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        lappend reached $net
        set loads 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                incr buffers
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend todo $output
                }
            }
        }
        set driver [net_driver $net]
        if {$loads > 0 && $buffers == $loads && $driver ne "" && [is_tree_buffer [$driver getInst]]} {
            set inst [$driver getInst]
            lappend nets [list $net $inst [get_property [get_pins [$inst getName]/X] arrival_max_rise] $loads]
        }
    }
    return [list $reached $nets]
}
proc distance_um {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}
# Moves a branch's clock input to another net and removes the tree
# buffers that the move leaves without loads. Returns the removed nets, as
# handles and as names, and the net that lost the load, as
# {handles names last}.
proc move_branch {clock input net} {
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
    set handles {}
    set names {}
    while {[llength [$old_net getITerms]] == 1 && [[lindex [$old_net getITerms] 0] isOutputSignal]} {
        set old_driver [[lindex [$old_net getITerms] 0] getInst]
        if {![is_tree_buffer $old_driver]} {
            break
        }
        set upper [[$old_driver findITerm A] getNet]
        puts "eco: $clock tree buffer [$old_driver getName] removed, without loads"
        lappend handles $old_net
        lappend names [$old_net getName]
        odb::dbInst_destroy $old_driver
        odb::dbNet_destroy $old_net
        set old_net $upper
    }
    return [list $handles $names $old_net]
}
set moved 0
if {[info exists ::env(PORT_SKEW_TARGET)] && $::env(PORT_SKEW_TARGET) ne ""} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set ports [port_registers]
    set arrivals [port_arrivals $ports]
    port_skew_report $arrivals
    dict for {clock list} $arrivals {
        if {![dict exists $::env(PORT_SKEW_TARGET) $clock]} {
            continue
        }
        set mean [port_mean $list]
        set bound [expr {$mean + [dict get $::env(PORT_SKEW_TARGET) $clock]}]
        # leaves of the late registers
        set leaves [dict create]
        foreach entry [lsort -real -index 0 -decreasing $list] {
            lassign $entry arrival name
            if {$arrival <= $bound} {
                break
            }
            set driver [net_driver [[sta::sta_to_db_pin [get_pins $name/CLK]] getNet]]
            if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
                puts "eco: $clock port register $name is not clocked by a tree buffer"
                continue
            }
            set leaf [$driver getInst]
            if {![dict exists $leaves $leaf]} {
                dict set leaves $leaf $arrival
            }
        }
        if {[dict size $leaves] == 0} {
            continue
        }
        lassign [ungated_nets $clock] ungated nets
        set moved_roots {}
        dict for {leaf late} $leaves {
            set chain [list $leaf]
            set inst $leaf
            for {set level 0} {$level < 3} {incr level} {
                set driver [net_driver [[$inst findITerm A] getNet]]
                if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
                    break
                }
                set inst [$driver getInst]
                lappend chain $inst
            }
            set above [lmap inst $chain {expr {$inst in $moved_roots ? [$inst getName] : [continue]}}]
            if {[llength $above] > 0} {
                puts "eco: $clock leaf [$leaf getName] moved with $above"
                continue
            }
            set best ""
            foreach root $chain {
                set root_net [[$root findITerm A] getNet]
                # gated branches stay gated
                if {$root_net ni $ungated} {
                    continue
                }
                set root_in [get_property [get_pins [$root getName]/A] arrival_max_rise]
                for {set k 0} {$k < [llength $nets]} {incr k} {
                    lassign [lindex $nets $k] net driver driver_out loads
                    if {$net eq $root_net || $loads >= 8 || $driver in $chain} {
                        continue
                    }
                    set distance [distance_um $driver $root]
                    if {$distance > $::env(PORT_SKEW_REACH)} {
                        continue
                    }
                    # the new driver's arrival and 0.1 ns a millimetre,
                    # against the moved buffer's input
                    set shift [expr {$driver_out + 0.1e-3 * $distance - $root_in}]
                    if {$late + $shift > $bound - 0.05 || $late + $shift < $mean} {
                        continue
                    }
                    if {$best eq "" || abs($shift) < abs([lindex $best 2])} {
                        set best [list $root $k $shift $distance]
                    }
                }
            }
            if {$best eq ""} {
                puts [format "eco: %s leaf %s (registers up to %.3f ns): no earlier tree net within %s um" \
                    $clock [$leaf getName] $late $::env(PORT_SKEW_REACH)]
                continue
            }
            lassign $best root k shift distance
            lassign [lindex $nets $k] net driver driver_out loads
            set input [$root findITerm A]
            set old_net [$input getNet]
            puts [format "eco: %s leaf %s (registers up to %.3f ns): %s moved from %s to %s (driven by %s, %.0f um away), %.3f ns estimated" \
                $clock [$leaf getName] $late [$root getName] [$old_net getName] [$net getName] [$driver getName] $distance $shift]
            move_branch $clock $input $net
            lset nets $k 3 [expr {$loads + 1}]
            lappend moved_roots $root
            incr moved
        }
    }
    if {$moved > 0} {
        eco_parasitics
        port_skew_report [port_arrivals $ports]
    }
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
}
puts "eco: $moved clock tree branches of late port registers moved"

# late registers of a clock
# Where CLOCK_SKEW_TARGET gives a clock's window after its earliest register
# clock pin at the slow corner, the branch of each later register takes its
# clock from an earlier net of its own tree. The tree builder balances a
# clock gate as one sink and can hang gates behind a chain of its delay
# buffers, so the branch that moves may be the leaf, a tree buffer above
# it, the clock gate over it, or a tree buffer above the gate, up to eight
# levels. A branch moves only from an ungated net to another ungated tree
# net that drives tree buffers and clock gates alone, has fewer than 8
# loads and whose driver lies within CLOCK_SKEW_REACH of the branch, since
# a long new wire slows the net's other loads too. Of the shifts that put
# all of the branch's registers inside the window, 0.05 ns from its end,
# and not before the mean register arrival of the clock, the one that lands
# the branch nearest the middle of that range is taken. The moves go in up
# to four passes, one move in each chain a pass, and the changed nets are
# estimated again after each pass (eco_reestimated). The tiles' registers,
# which the level sees through their views only, are left to the flat
# timing over both levels.

# Instances above a register clock pin, leaf first, through tree buffers
# and clock gates
proc branch_chain {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set chain {}
    for {set level 0} {$level < 8} {incr level} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set input [branch_input $inst]
        if {$input eq ""} {
            break
        }
        lappend chain $inst
        set net [$input getNet]
    }
    return $chain
}
# Clock input of a tree buffer or a clock gate, or ""
proc branch_input {inst} {
    if {[is_tree_buffer $inst]} {
        return [$inst findITerm A]
    }
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return ""
}
# Register clock pins and nets below a tree buffer or a clock gate, as
# {pins nets}
proc branch_below {inst} {
    set output [$inst findITerm [expr {[is_tree_buffer $inst] ? "X" : "GCLK"}]]
    set net [$output getNet]
    if {$net eq "NULL"} {
        return [list {} {}]
    }
    set pins {}
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[branch_input $load] ne "" && [[branch_input $load] getNet] eq $net} {
            lassign [branch_below $load] load_pins load_nets
            lappend pins {*}$load_pins
            lappend nets {*}$load_nets
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins [get_pins [$load getName]/CLK]
        }
    }
    return [list $pins $nets]
}
# Ungated tree nets that drive only tree buffers and clock gates, with
# driver, output arrival and load count
proc branch_targets {ungated} {
    set targets {}
    foreach net $ungated {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
            continue
        }
        set loads 0
        set other 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {!([is_tree_buffer $inst] || [string match *lgcp* [[$inst getMaster] getName]])} {
                incr other
            }
        }
        if {$loads > 0 && $other == 0} {
            set inst [$driver getInst]
            lappend targets [list $net $inst [get_property [get_pins [$inst getName]/X] arrival_max_rise] $loads]
        }
    }
    return $targets
}
proc clock_register_arrivals {clock} {
    set arrivals {}
    foreach {pin pin_clock} [register_clock_pins] {
        if {$pin_clock eq $clock} {
            lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
        }
    }
    return [lsort -real -index 0 $arrivals]
}
proc clock_register_report {label clock arrivals} {
    set sum 0
    foreach entry $arrivals {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    puts [format "eco: %s, %s registers %d, earliest %.3f ns, mean %.3f ns, latest %.3f ns (%s), skew %.3f ns" \
        $label $clock [llength $arrivals] [lindex $arrivals 0 0] $mean {*}[lindex $arrivals end] \
        [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
    return $mean
}
set late_moved 0
if {[info exists ::env(CLOCK_SKEW_TARGET)] && $::env(CLOCK_SKEW_TARGET) ne ""} {
    if {![info exists ::env(CLOCK_SKEW_REACH)] || $::env(CLOCK_SKEW_REACH) eq ""} {
        error "eco: CLOCK_SKEW_TARGET is set without CLOCK_SKEW_REACH"
    }
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    for {set pass 0} {$pass < 4} {incr pass} {
        set pass_moved 0
        foreach {clock window} $::env(CLOCK_SKEW_TARGET) {
            set arrivals [clock_register_arrivals $clock]
            if {[llength $arrivals] == 0} {
                error "eco: no register of $clock for CLOCK_SKEW_TARGET"
            }
            set mean [clock_register_report "pass $pass" $clock $arrivals]
            set bound [expr {[lindex $arrivals 0 0] + $window}]
            set high [expr {$bound - 0.05}]
            set middle [expr {($mean + $high) / 2}]
            lassign [ungated_nets $clock] ungated
            set targets [branch_targets $ungated]
            set moved_roots {}
            set below_cache [dict create]
            set unmoved [dict create]
            foreach entry [lsort -real -index 0 -decreasing $arrivals] {
                lassign $entry late name
                if {$late <= $bound} {
                    break
                }
                set chain [branch_chain [get_pins $name]]
                set above [lmap inst $chain {expr {$inst in $moved_roots ? [$inst getName] : [continue]}}]
                if {[llength $above] > 0} {
                    continue
                }
                set best ""
                foreach root $chain {
                    set input [branch_input $root]
                    set root_net [$input getNet]
                    # gated branches stay gated
                    if {$root_net ni $ungated} {
                        continue
                    }
                    if {![dict exists $below_cache $root]} {
                        lassign [branch_below $root] pins below
                        set values [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
                        dict set below_cache $root [list $values $below]
                    }
                    lassign [dict get $below_cache $root] values below
                    if {[llength $values] == 0} {
                        continue
                    }
                    set first [lindex $values 0]
                    set last [lindex $values end]
                    set root_in [get_property [get_pins [$root getName]/[[$input getMTerm] getName]] arrival_max_rise]
                    for {set k 0} {$k < [llength $targets]} {incr k} {
                        lassign [lindex $targets $k] net driver driver_out loads
                        if {$net eq $root_net || $loads >= 8 || $driver in $chain || $net in $below} {
                            continue
                        }
                        set distance [distance_um $driver $root]
                        if {$distance > $::env(CLOCK_SKEW_REACH)} {
                            continue
                        }
                        # the new driver's arrival and 0.1 ns a millimetre,
                        # against the moved branch's input
                        set shift [expr {$driver_out + 0.1e-3 * $distance - $root_in}]
                        if {$last + $shift > $high || $first + $shift < $mean} {
                            continue
                        }
                        set cost [expr {abs(($first + $last) / 2 + $shift - $middle)}]
                        if {$best eq "" || $cost < [lindex $best 4]} {
                            set best [list $root $k $shift $distance $cost $first $last]
                        }
                    }
                }
                if {$best eq ""} {
                    set leaf [lindex $chain 0]
                    if {![dict exists $unmoved $leaf]} {
                        dict set unmoved $leaf 1
                        puts [format "eco: %s register %s at %.3f ns: no branch above it fits an earlier tree net within %s um" \
                            $clock $name $late $::env(CLOCK_SKEW_REACH)]
                    }
                    continue
                }
                lassign $best root k shift distance cost first last
                lassign [lindex $targets $k] net driver driver_out loads
                set input [branch_input $root]
                set old_net [$input getNet]
                puts [format "eco: %s register %s at %.3f ns: %s (registers %.3f to %.3f ns) moved from %s to %s (driven by %s, %.0f um away), %.3f ns estimated" \
                    $clock $name $late [$root getName] $first $last [$old_net getName] [$net getName] [$driver getName] $distance $shift]
                lappend ::eco_reestimated [$old_net getName] [$net getName]
                lassign [move_branch $clock $input $net] handles names last
                lset targets $k 3 [expr {$loads + 1}]
                lappend moved_roots $root
                incr late_moved
                incr pass_moved
                # removed nets leave the targets, and the net above them
                # has one load less
                if {[llength $handles] > 0} {
                    set targets [lmap target $targets {expr {[lindex $target 0] in $handles ? [continue] : $target}}]
                    set ::eco_reestimated [lmap name $::eco_reestimated {expr {$name in $names ? [continue] : $name}}]
                    lappend ::eco_reestimated [$last getName]
                    for {set k 0} {$k < [llength $targets]} {incr k} {
                        if {[lindex $targets $k 0] eq $last} {
                            lset targets $k 3 [expr {[lindex $targets $k 3] - 1}]
                        }
                    }
                }
            }
        }
        set ::eco_reestimated [lsort -unique $::eco_reestimated]
        if {$pass_moved == 0} {
            break
        }
        eco_parasitics
    }
    foreach {clock window} $::env(CLOCK_SKEW_TARGET) {
        clock_register_report "after the moves" $clock [clock_register_arrivals $clock]
    }
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
}
puts "eco: $late_moved clock tree branches of late registers moved"

# SRAM clock pins on the ungated nets of a clock's tree, as INSTANCE/PIN
proc sram_clock_pins {clock} {
    set names {}
    foreach net [lindex [ungated_nets $clock] 0] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
                lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $names
}

# SRAM clock floor
# The tree stage puts each SRAM clock pin one buffer before the registers
# near it, and the skew over both levels counts those pins too. Where
# SRAM_CLOCK_FLOOR names a clock, an SRAM clock pin more than 0.02 ns before
# the level's earliest register of that clock gets a buffer beside it, fed
# from its net, which the hold repair below then sees.
set sram_delayed 0
if {[info exists ::env(SRAM_CLOCK_FLOOR)] && $::env(SRAM_CLOCK_FLOOR) ne ""} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    foreach clock $::env(SRAM_CLOCK_FLOOR) {
        set earliest ""
        foreach {pin pin_clock} [register_clock_pins] {
            if {$pin_clock ne $clock} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$earliest eq "" || $arrival < $earliest} {
                set earliest $arrival
            }
        }
        if {$earliest eq ""} {
            error "eco: no register of $clock for SRAM_CLOCK_FLOOR"
        }
        set sram_pins [sram_clock_pins $clock]
        if {[llength $sram_pins] == 0} {
            error "eco: no SRAM clock pin on the tree of $clock for SRAM_CLOCK_FLOOR"
        }
        puts [format "eco: %s earliest register %.3f ns, %d SRAM clock pins on its tree" $clock $earliest [llength $sram_pins]]
        foreach name $sram_pins {
            set pin [get_pins $name]
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival >= $earliest - 0.02} {
                continue
            }
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
            set x [ord::dbu_to_microns $x]
            set y [ord::dbu_to_microns $y]
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location [list $x $y] \
                -buffer_name sram_clock_delay -net_name sram_clock_delay_net
            incr sram_delayed
            puts [format "eco: %s SRAM clock pin %s at %.3f ns gets a buffer at (%.1f, %.1f)" $clock $name $arrival $x $y]
        }
    }
    if {$sram_delayed > 0} {
        eco_parasitics
        foreach clock $::env(SRAM_CLOCK_FLOOR) {
            foreach name [sram_clock_pins $clock] {
                puts [format "eco: %s SRAM clock pin %s at %.3f ns" $clock $name [get_property [get_pins $name] arrival_max_rise]]
            }
        }
    }
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
}
puts "eco: $sram_delayed SRAM clock pins delayed"

# slew and capacitance repair
if {$::env(ECO_REPAIR_DESIGN) eq "1"} {
    repair_design -slew_margin 20 -cap_margin 20
}

# hold repair
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(REPAIR_UTILIZATION)

# setup repair, functional mode
# Setup is repaired with the test controls held low, as sign-off times it,
# because with them free the scan enable's fanout to the tiles took the
# repair's effort. SETUP_MARGIN stands for what legalization and routing
# add to the repaired paths.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(REPAIR_UTILIZATION)

# sliced registers' own cells back
set restored 0
dict for {inst master} $firm {
    if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
        incr restored
    }
}
puts "eco: $restored of [dict size $firm] firm cells given their own cells back"
eco_report repaired

# legalization, unchanged cells locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets to route again"

# routing of the changed nets
global_route -end_incremental -congestion_report_file $reports/${eco_output}_congestion.rpt
set start [clock seconds]
detailed_route \
    -output_drc $reports/${eco_output}_drc.rpt \
    -droute_end_iter $::env(DRT_ITERATIONS) \
    -verbose 1
puts "detailed route time: [expr {[clock seconds] - $start}] s"
set eco_violations [detailed_route_num_drvs]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
set antenna_nets [check_antennas -report_file $reports/${eco_output}_antenna.rpt]
puts "eco: $eco_violations router violations, $antenna_nets nets over the antenna ratio"

# result without antenna nets
if {$antenna_nets == 0} {
    write_db $out/$eco_output.odb
    exit
}

# antenna pass
# Nets over the antenna ratio get the antenna pass of flow/detail_route.tcl
# in a session and folder of their own, and the stage fails when the pass
# cannot finish. Rerouted nets can break the rule, and the top's route stage
# leaves its own antenna nets to this pass (ANTENNA_PASS = 0).
set pass_out $out/${eco_output}_antenna
file mkdir $pass_out
write_db $pass_out/11_route_first.odb
set ::env(OUT) $pass_out
set ::env(FIRST_ROUTE_VIOLATIONS) $eco_violations
run_antenna_pass $out/logs/${eco_output}_antenna.log flow/detail_route.tcl
file copy -force $pass_out/11_route.odb $out/$eco_output.odb
