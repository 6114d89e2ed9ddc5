# Median clock arrival at the tile's registers after its clk pin, without a
# driving cell, at the slow corner: the value of cdm_top_TILE_CLOCK_LATENCY
source flow/platform.tcl
read_db build/cdm_tile/final.odb
set flow_test_free 1
set views_without_driver 1
set ::clock_tree_built 1
read_sdc constraints/cdm_tile_func.sdc
set_propagated_clock [all_clocks]
read_spef build/cdm_tile/final_slow.spef

set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    if {![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
if {[llength $arrivals] == 0} {
    error "no register clock pins in the tile"
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
puts [format "tile clock latency: %d register pins, min %.3f median %.3f max %.3f ns" \
    $count [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals end]]
