# Flat timing of cdm_top with its tiles as modules, one corner and mode a session (run by sta)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set checks [setting FLAT_CHECKS [expr {$mode eq "func" ? "slack clock" : "slack"}]]
set reports [setting FLAT_REPORTS build/own_checks/flat]
file mkdir $reports
set label "$corner $mode"
set failures {}

# libraries of the corner
# The kit's SRAM views are read, not the platform's copies, because the
# platform's 64x64 view gives DOUT a max_capacitance in farads.
set cell_libs {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
if {![dict exists $cell_libs $corner]} {
    error "FLAT_CORNER must be one of [dict keys $cell_libs], not $corner"
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $cell_libs $corner]
set macros [setting FLAT_MACROS "RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"]
foreach macro $macros {
    set found [glob -nocomplain $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_${corner}_*.lib]
    if {[llength $found] != 1} {
        error "expected one $corner Liberty file of $macro, found [llength $found]"
    }
    read_liberty [lindex $found 0]
}

# netlists
# The tile's netlist is read as the module cdm_tile, so no Liberty view
# of the tile may be loaded here.
set tile_netlist [setting TILE_NETLIST build/cdm_tile/final.v]
set top_netlist [setting TOP_NETLIST build/cdm_top/final.v]
read_verilog $tile_netlist
read_verilog $top_netlist
link_design cdm_top

set tiles [get_cells -filter "ref_name == cdm_tile" *]
if {![llength $tiles]} {
    error "cdm_top holds no instance of cdm_tile"
}
foreach tile $tiles {
    if {![get_property $tile is_hierarchical]} {
        error "[get_full_name $tile] is a leaf cell, so the tile's netlist was not linked"
    }
}
puts "$label: netlists $top_netlist and $tile_netlist, [llength $tiles] tiles: [lmap tile $tiles {get_full_name $tile}]"

# constraints
# The SDC takes its port budgets from the registers' mean clock arrival,
# which it measures only once it sees clock_tree_built. It is read ahead
# of the parasitics, because sta times a set_load given after read_spef
# wrongly until the SPEF is read again.
set sdc [setting FLAT_SDC constraints/cdm_top_$mode.sdc]
set ::clock_tree_built 1
# FLAT_NO_DRIVER=1 reads the constraints as the hand-off views do, with no
# driving cell on the inputs and an ideal edge at the clock pins.
if {[setting FLAT_NO_DRIVER 0]} {
    set views_without_driver 1
}
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "$label: constraints $sdc"

# parasitics
set top_spef [setting TOP_SPEF build/cdm_top/final.spef]
set tile_spef [setting TILE_SPEF build/cdm_tile/final.spef]
if {[file isfile $top_spef]} {
    read_spef $top_spef
    puts "$label: parasitics $top_spef on cdm_top"
} else {
    puts "$label: parasitics of cdm_top missing ($top_spef), its wires are timed as ideal"
    lappend failures parasitics
}
if {[file isfile $tile_spef]} {
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $tile_spef
    }
    puts "$label: parasitics $tile_spef on each tile"
} else {
    puts "$label: parasitics of cdm_tile missing ($tile_spef), its wires are timed as ideal"
    lappend failures parasitics
}
if {"parasitics" ni $failures} {
    report_parasitic_annotation -report_unannotated > $reports/${corner}_${mode}_annotation.rpt
    set annotation [read [set channel [open $reports/${corner}_${mode}_annotation.rpt]]]
    close $channel
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation \
              -> count unannotated_text partial_count partial_text]} {
        error "unreadable parasitic annotation report $reports/${corner}_${mode}_annotation.rpt"
    }

    # Drivers stand one space in, and under a partly annotated driver its
    # loads that lack parasitics stand two spaces in.
    set unannotated [lmap {line name} [regexp -all -inline -line {^ (\S+)$} $unannotated_text] {set name}]
    set partial [lmap {line name} [regexp -all -inline -line {^ (\S+)$} $partial_text] {set name}]
    if {[llength $unannotated] != $count || [llength $partial] != $partial_count} {
        error "unreadable parasitic annotation report $reports/${corner}_${mode}_annotation.rpt"
    }

    # Output pins left open in the netlist (the clock tree's dummy loads),
    # and drivers of nets without a load (unread AHB inputs, the write
    # ports' read data of the obstacle SRAMs), have no wire to annotate, so
    # they are dropped here.
    set connected {}
    foreach name $unannotated {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
                       [get_ports -quiet -of_objects $net -filter "direction==output"]]
        if {[llength $loads] > 0} {
            lappend connected $name
        }
    }
    puts "$label: [llength $connected] connected drivers unannotated, [llength $partial] partly"
    foreach name [lrange [concat $connected $partial] 0 9] {
        puts "$label:   $name"
    }
    if {[llength $connected] || [llength $partial]} {
        lappend failures parasitics
    }
}

# setup and hold
set summary {}
if {"slack" in $checks} {
    foreach {side words} {max setup min hold} {
        set worst [worst_slack -$side]
        set total [total_negative_slack -$side]
        if {![finite $worst] || ![finite $total]} {
            puts "$label: no $words path was timed (worst slack $worst)"
            lappend failures $words
            lappend summary "$words none"
            continue
        }
        puts [format "%s: %s WNS %.3f ns, TNS %.3f ns" $label $words $worst $total]
        lappend summary [format "%s %.3f" $words $worst]
        if {$worst < 0} {
            lappend failures $words
        }
        report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 3 \
            > $reports/${corner}_${mode}_$words.rpt
    }
}

# clock tree
# Insertion delay and skew are taken from the late arrival of each pin's
# rising edge with the OCV derates removed, so that they describe the
# tree at this corner and not the timing margin.
set clock [setting FLAT_CLOCK clk]
set insertion_limit [setting CLOCK_INSERTION_MAX 4.6]
set skew_limit [setting CLOCK_SKEW_MAX 0.7]

proc spread {arrivals} {
    set values [dict values $arrivals]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%5d pins, min %.3f, mean %.3f, max %.3f, skew %.3f ns" [llength $values] $low $mean $high [expr {$high - $low}]]
}

if {"clock" in $checks} {
    # A pin's arrival property crashes sta 3.1 when asked before the first
    # timing update, so one is forced after the derates go.
    unset_timing_derate
    worst_slack -max

    set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
    if {[llength $falling]} {
        error "[llength $falling] registers take the falling edge of $clock, which this measurement does not cover"
    }
    # sta lists the SRAMs' clock pins among the registers, so they are set
    # apart here and judged on their own below.
    set srams {}
    foreach macro $macros {
        foreach instance [get_cells -hierarchical -filter "ref_name == $macro" *] {
            dict set srams [get_full_name $instance] $instance
        }
    }
    set registers {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[dict exists $srams [get_full_name [$pin instance]]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![finite $arrival]} {
            error "no arrival of $clock at [get_full_name $pin] ($arrival)"
        }
        dict set registers [get_full_name $pin] $arrival
    }
    if {![dict size $registers]} {
        error "no register is clocked by $clock"
    }

    # by level
    set groups [dict create top {}]
    foreach tile $tiles {
        dict set groups [get_full_name $tile] {}
    }
    dict for {pin arrival} $registers {
        set group top
        foreach tile $tiles {
            if {[string first "[get_full_name $tile]/" $pin] == 0} {
                set group [get_full_name $tile]
                break
            }
        }
        dict set groups $group $pin $arrival
    }
    dict for {group arrivals} $groups {
        if {![dict size $arrivals]} {
            error "no register of $group is clocked by $clock"
        }
        puts "$label: $clock at registers of [format %-8s $group] [spread $arrivals]"
    }
    foreach tile $tiles {
        set entry {}
        foreach pin [get_pins -of_objects [get_nets [get_full_name $tile]/$clock]] {
            if {[get_property $pin direction] eq "input"} {
                lappend entry [get_property $pin arrival_max_rise]
            }
        }
        puts [format "%s: %s enters %s at %.3f ns" $label $clock [get_full_name $tile] [tcl::mathfunc::min {*}$entry]]
    }
    puts "$label: $clock at all registers       [spread $registers], OCV derates off"

    # clock entry
    # The arrival and transition at the cells that the pin drives and one
    # level further, which show the share of the input's driving cell and
    # of the wire from the pin.
    set port [get_ports $clock]
    puts [format "%s: %s pin transition %.3f ns" $label $clock [get_property $port slew_max_rise]]
    set level_pins [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
    foreach depth {1 2} {
        set next_pins {}
        foreach pin $level_pins {
            set cell [get_cells -of_objects $pin]
            set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
            set line [format "%s: %s entry %d: %-40s %-16s in %.3f ns (transition %.3f)" $label $clock $depth \
                [get_full_name $pin] [get_property $cell ref_name] \
                [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
            if {[llength $output] == 1 && [get_property $output direction] eq "output"} {
                append line [format ", out %.3f ns" [get_property $output arrival_max_rise]]
                set net [get_nets -quiet -of_objects $output]
                if {$net ne ""} {
                    lappend next_pins {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
                }
            }
            puts $line
        }
        set level_pins [lrange $next_pins 0 7]
    }

    set values [dict values $registers]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set skew [expr {$latest - $earliest}]
    lappend summary [format "insertion %.3f skew %.3f" $latest $skew]
    if {$latest > $insertion_limit} {
        lappend failures insertion
    }
    if {$skew > $skew_limit} {
        lappend failures skew
    }

    # SRAM clock pins
    # The SRAMs are clocked early on purpose, but the spread over registers
    # and SRAM pins together must still stay within the skew limit.
    set sram_arrivals {}
    dict for {name instance} $srams {
        foreach pin [get_pins -of_objects $instance] {
            if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {![finite $arrival]} {
                error "no arrival of $clock at [get_full_name $pin] ($arrival)"
            }
            dict set sram_arrivals [get_full_name $pin] $arrival
        }
    }
    if {[dict size $srams] && ![dict size $sram_arrivals]} {
        error "no SRAM clock pin is clocked by $clock"
    }
    dict for {pin arrival} $sram_arrivals {
        puts [format "%s: %s at SRAM pin %-28s %.3f ns, %+.3f ns from the latest register" $label $clock $pin $arrival [expr {$arrival - $latest}]]
    }
    if {[dict size $sram_arrivals]} {
        set sram_values [dict values $sram_arrivals]
        set sram_skew [expr {max($latest, [tcl::mathfunc::max {*}$sram_values]) - min($earliest, [tcl::mathfunc::min {*}$sram_values])}]
        puts [format "%s: %s skew with the SRAM pins %.3f ns" $label $clock $sram_skew]
        lappend summary [format "sram skew %.3f" $sram_skew]
        if {[tcl::mathfunc::max {*}$sram_values] > $insertion_limit} {
            lappend failures sram_insertion
        }
        if {$sram_skew > $skew_limit} {
            lappend failures sram_skew
        }
    }
}

# verdict
set verdict [expr {[llength $failures] ? "FAIL ([join [lsort -unique $failures] {, }])" : "PASS"}]
puts "flat $label: [join $summary {, }]: $verdict"
exit [expr {[llength $failures] > 0}]
