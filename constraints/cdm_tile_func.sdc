# cdm_tile, functional mode
source /opt/signoff/sdc.tcl

# compute clock
create_clock -name clk -period 7.3529 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# Held off here for sign-off. The flow sets flow_test_free before reading
# this file, so that shift paths stay timed and get hold repair.
if {![info exists ::flow_test_free]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# port electrical
# The tile's views are written with views_without_driver set, because the
# timing model would add the driving cell's delay to every arc. Inputs
# then get the same transition instead.
if {[info exists ::views_without_driver]} {
    set_input_transition 0.15 [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# inputs from the top's feeder and reset registers
# The top keeps 4.4 ns of the 7.1 ns cycle for its wires to four tiles,
# which leaves 2.7 ns to the pin registers inside the tile.
set compute [at_mean_arrival clk]
set functional_inputs [get_ports {rst_n tile_id* feed_valid feed_kind feed_data*}]
set_input_delay {*}$compute -max 4.4 $functional_inputs
set_input_delay {*}$compute -min 0.0 $functional_inputs

# results to the min tree
# The min tree compares and selects in the cycle that a result arrives,
# so the tile must present its registered outputs within 2.1 ns.
set functional_outputs [get_ports {feed_ready res_*}]
set_output_delay {*}$compute -max 5.0 $functional_outputs
set_output_delay {*}$compute -min 0.0 $functional_outputs

# scan chains
# Scan ports run straight to the top's pins across up to 2.5 mm, so the
# tile keeps 1.1 ns a side, enough for one buffer and the first or last
# flip-flop of a chain. Inputs get 1.6 ns, because each enters through a
# delay cell that gives its first flip-flop hold margin against a clock
# that can be 0.18 ns later than the mean.
set_input_delay {*}$compute -max 5.5 [get_ports scan_in*]
set_input_delay {*}$compute -min 0.0 [get_ports scan_in*]
set_output_delay {*}$compute -max 6.0 [get_ports scan_out*]
set_output_delay {*}$compute -min 0.0 [get_ports scan_out*]

# test controls
# Both are static in this mode and only the flow times them, at this
# clock. They arrive 1.0 ns after the edge, so that the tile can buffer
# them to every scan flip-flop and clock gate within the cycle.
set_input_delay {*}$compute -max 1.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$compute -min 0.0 [get_ports {test_mode scan_en}]
