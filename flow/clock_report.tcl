# Register clock arrival by corner, clock gates left out
# With the slow and fast corners loaded, a pin's latest arrival is the slow
# corner's and its earliest the fast corner's, so each spread stays within
# one corner, where report_clock_latency mixes the two.
proc report_register_clock {file} {
    set late {}
    set early {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set handle [open $file w]
    foreach {name arrivals} [list latest $late earliest $early] {
        set arrivals [lsort -real $arrivals]
        set count [llength $arrivals]
        set line [format "clk arrival, %s corner: %d register pins, min %.3f median %.3f max %.3f, spread %.3f ns" \
            $name $count [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals end] \
            [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
        puts $line
        puts $handle $line
    }
    close $handle
}
