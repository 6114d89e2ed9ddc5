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

# Replace the scalar table of one edge in the clock pin's arc of the given
# kind by the values given, one for each transition of the template, and
# fail where the writer left no such table.
proc set_clock_tree_arc {liberty pin kind edge values} {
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
    if {[llength $values] == 1} {
        if {![regexp -start $table -indices {values\("([-0-9.eE+]+)"\)} $liberty -> indices]} {
            error "unparsed $kind $edge table at pin $pin"
        }
        lassign $indices first last
        return [string replace $liberty $first $last [format %.5f [lindex $values 0]]]
    }
    if {![regexp -start $table -indices {cell_(rise|fall)\(scalar\) \{\s*values\("[-0-9.eE+]+"\);\s*\}} $liberty indices]} {
        error "unparsed $kind $edge table at pin $pin"
    }
    lassign $indices first last
    set indent [string repeat " " 10]
    set text "cell_$edge\(clock_tree_template\) \{\n"
    append text "$indent[format {values("%s");} [join [lmap value $values {format %.5f $value}] {, }]]\n"
    append text "[string range $indent 2 end]\}"
    return [string replace $liberty $first $last $text]
}

# Rewrite every clock pin's clock-tree arcs. With several transitions the
# arcs become tables over the transition at the pin, because a level's
# latency grows with it (about half the transition on the tile), and the
# next level's view and timing then read the latency at its own transition.
proc rewrite_clock_tree_arcs {liberty {transitions 0}} {
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        if {[llength $sources] != 1 || [get_ports -quiet [get_full_name [lindex $sources 0]]] eq ""} {
            error "clock [get_name $clock] must have one port as its source"
        }
        set pin [get_full_name [lindex $sources 0]]
        set latencies {}
        foreach transition $transitions {
            set_input_transition $transition [get_ports $pin]
            lappend latencies [clock_tree_latency [get_name $clock]]
        }
        set_input_transition 0 [get_ports $pin]
        foreach {side kind} {min min_clock_tree_path max max_clock_tree_path} {
            foreach edge [dict keys [dict get [lindex $latencies 0] $side]] {
                set values [lmap latency $latencies {dict get $latency $side $edge}]
                set liberty [set_clock_tree_arc $liberty $pin $kind $edge $values]
                puts "clock-tree arc $pin $kind $edge: $values ns at transitions $transitions ns"
            }
        }
    }

    # template of the tables
    if {[llength $transitions] > 1} {
        set template "  lu_table_template(clock_tree_template) \{\n    variable_1 : input_net_transition;\n"
        append template "    index_1(\"[join [lmap transition $transitions {format %.5f $transition}] {, }]\");\n  \}\n"
        set place [string first "\n  cell (" $liberty]
        set type [string first "\n  type (" $liberty]
        if {$type >= 0 && $type < $place} {
            set place $type
        }
        if {$place < 0 || [string first "lu_table_template(clock_tree_template)" $liberty] >= 0} {
            error "no place for the clock-tree template in the timing model"
        }
        incr place
        set liberty "[string range $liberty 0 [expr {$place - 1}]]$template[string range $liberty $place end]"
    }
    return $liberty
}
