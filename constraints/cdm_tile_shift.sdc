# cdm_tile, scan shift mode
source /opt/signoff/sdc.tcl

# compute clock, shift rate
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# Shift holds test mode and the scan enable on.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# functional ports and test controls, with the functional budgets
set compute [at_mean_arrival clk]
set functional_inputs [get_ports {rst_n tile_id* feed_valid feed_kind feed_data* test_mode scan_en}]
set_input_delay {*}$compute -max 4.4 $functional_inputs
set_input_delay {*}$compute -min 0.0 $functional_inputs
set_output_delay {*}$compute -max 5.0 [get_ports {feed_ready res_*}]
set_output_delay {*}$compute -min 0.0 [get_ports {feed_ready res_*}]

# scan chains
# The tester drives and samples the top's scan ports 10 ns from the clock,
# and the top's own wiring takes 10 ns more, so the tile keeps 20 ns a side.
set_input_delay {*}$compute -max 20.0 [get_ports scan_in*]
set_input_delay {*}$compute -min 0.0 [get_ports scan_in*]
set_output_delay {*}$compute -max 20.0 [get_ports scan_out*]
set_output_delay {*}$compute -min 0.0 [get_ports scan_out*]
