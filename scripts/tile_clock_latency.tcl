# Tile clock latency at the slow corner, for cdm_top_TILE_CLOCK_LATENCY
source flow/platform.tcl
read_db build/cdm_tile/final.odb

# constraints without driving cells
# The top drives the tile's clk from its own trunk, so the latency counts
# from the pin without the driving cell that the tile's constraints add.
set flow_test_free 1
set views_without_driver 1
set ::clock_tree_built 1
read_sdc constraints/cdm_tile_func.sdc
set_propagated_clock [all_clocks]
read_spef build/cdm_tile/final_slow.spef

# median arrival at the registers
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
