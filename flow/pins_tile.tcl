# Tile pins, all on the north edge, clk at its middle
set die [$block getDieArea]
set north [ord::dbu_to_microns [$die yMax]]
set middle [expr {([ord::dbu_to_microns [$die xMin]] + [ord::dbu_to_microns [$die xMax]]) / 2}]
place_pin -pin_name clk -layer Metal4 -location [list $middle $north] -pin_size {0.20 1.00} -force_to_die_boundary
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 1.44 \
    -exclude left:* -exclude right:* -exclude bottom:*
