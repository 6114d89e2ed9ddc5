# Clock-tree arcs of a timing model
# write_timing_model picks the earliest and the latest sink of each clock by
# its whole latency, the sink's own internal clock latency included (a
# tile's clock-tree arcs), but writes only the delay up to the sink's pin.
# At the top the earliest sink is then often a tile pin, and every arc
# misses the tile's own tree. The arcs are rewritten here with the latency
# that report_clock_latency gives for the same sinks in the same session.
# For a level without such sinks the two figures are the same.

proc clock_tree_latency {clock} {
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -clocks $clock -digits 5
    set report [sta::redirect_string_end]
    puts $report
    set latency {}
    set edge {}
    set blocks 0
    foreach line [split $report \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            if {$from ne $to} {
                error "clock $clock reaches a sink inverted ($from -> $to), which the arcs do not cover"
            }
            set edge $from
            incr blocks
        } elseif {[regexp {^ *(-?[0-9.]+) +(-?[0-9.]+) latency$} $line -> minimum maximum]} {
            if {$edge eq "" || [dict exists $latency min $edge]} {
                error "unparsed clock latency report of $clock:\n$report"
            }
            dict set latency min $edge $minimum
            dict set latency max $edge $maximum
        }
    }
    if {$blocks == 0 || ![dict exists $latency min] || [llength [dict get $latency min]] != 2 * $blocks} {
        error "unparsed clock latency report of $clock:\n$report"
    }
    return $latency
}

# Replace the value of one scalar table in the clock pin's arc of the given
# kind, and fail where the writer left no such table.
proc set_clock_tree_arc {liberty pin kind edge value} {
    set pin_start [string first "pin(\"$pin\")" $liberty]
    if {$pin_start < 0} {
        error "no pin $pin in the timing model"
    }
    set pin_end [string first "pin(" $liberty [expr {$pin_start + 1}]]
    if {$pin_end < 0} {
        set pin_end [string length $liberty]
    }
    set arc [string first "timing_type : $kind;" $liberty $pin_start]
    set table [string first "cell_$edge\(scalar\)" $liberty $arc]
    if {$arc < 0 || $arc > $pin_end || $table < 0 || $table > $pin_end} {
        error "no $kind $edge table at pin $pin in the timing model"
    }
    if {![regexp -start $table -indices {values\("([-0-9.eE+]+)"\)} $liberty -> indices]} {
        error "unparsed $kind $edge table at pin $pin"
    }
    lassign $indices first last
    return [string replace $liberty $first $last [format %.5f $value]]
}

proc rewrite_clock_tree_arcs {liberty} {
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        if {[llength $sources] != 1 || [get_ports -quiet [get_full_name [lindex $sources 0]]] eq ""} {
            error "clock [get_name $clock] must have one port as its source"
        }
        set pin [get_full_name [lindex $sources 0]]
        set latency [clock_tree_latency [get_name $clock]]
        foreach {side kind} {min min_clock_tree_path max max_clock_tree_path} {
            dict for {edge value} [dict get $latency $side] {
                set liberty [set_clock_tree_arc $liberty $pin $kind $edge $value]
                puts [format "clock-tree arc %s %s %s: %.5f ns" $pin $kind $edge $value]
            }
        }
    }
    return $liberty
}
