# Tile pins, all on the north edge
set die [$block getDieArea]
set north [ord::dbu_to_microns [$die yMax]]
set middle [expr {([ord::dbu_to_microns [$die xMin]] + [ord::dbu_to_microns [$die xMax]]) / 2}]
place_pin -pin_name clk -layer Metal4 -location [list $middle $north] -pin_size {0.20 1.00} -force_to_die_boundary

# scan ports above their chains
# Each chain's scan_in and scan_out stand either side of the middle of its
# strip, where the chain starts and ends. The pin placer put them all at the
# east end of the edge, too far for scan_out's budget.
lassign $::env(SCAN_CHAINS) scan_clock scan_first scan_last
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [expr {[$core xMax] - [$core xMin]}]]
set chains [expr {$scan_last - $scan_first + 1}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$scan_first + $chain}]
    set x [expr {$core_left + ($chain + 0.5) * $core_width / $chains}]
    if {abs($x - $middle) < 5.0} {
        set x [expr {$middle + 5.0}]
    }
    place_pin -pin_name "scan_in\[$port\]" -layer Metal4 -location [list [expr {$x - 2.4}] $north] -pin_size {0.20 1.00} -force_to_die_boundary
    place_pin -pin_name "scan_out\[$port\]" -layer Metal4 -location [list [expr {$x + 2.4}] $north] -pin_size {0.20 1.00} -force_to_die_boundary
}

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 1.44 \
    -exclude left:* -exclude right:* -exclude bottom:*
