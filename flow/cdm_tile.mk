# cdm_tile settings

# synthesis
cdm_tile_RTL = rtl/lib/cdm_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
cdm_tile_KEEP_MODULES = cdm_tile_*
cdm_tile_BLACKBOX =
cdm_tile_MACROS =

# constraints
cdm_tile_SDC = constraints/cdm_tile_func.sdc

# scan: one clock, chains fed from scan_in[0] to scan_in[19]
cdm_tile_SCAN_CHAINS = clk 0 19

# floorplan
# The core is sized for the routed cells, so the growth is the ratio of the
# routed cell area to the scan netlist's (955,527 over 804,617 um2 in run
# r28: clock tree, repair and hold buffers, antenna diodes). The die must
# stay within the outline goal of 1,681,000 um2.
# The tile's shape follows the top: with the top's own cells and SRAMs at
# 52% beside them, four tiles and three channels must span the core of a
# die twice as wide as high, so the height over width is 1.62.
cdm_tile_UTILIZATION = 58
cdm_tile_PLACE_GROWTH = 1.18
cdm_tile_ASPECT = 1.62
cdm_tile_CORE_MARGIN = 4.80 7.56

# routing layers
cdm_tile_SIGNAL_LAYERS = Metal1 Metal4

# placement
cdm_tile_PLACE_DENSITY = 0.66
# cell between each scan input and its chain (see flow/detail_place.tcl)
cdm_tile_SCAN_INPUT_CELL = sg13g2_dlygate4sd3_1

# clock tree
# Leaves gather at most 8 sinks within CTS_DIAMETER um, and the trunk gets
# a buffer at least every CTS_DISTANCE um.
cdm_tile_CTS_DIAMETER = 150
# clock nets on the signal layers
cdm_tile_CLOCK_LAYERS =
cdm_tile_CTS_DISTANCE = 200
# Longest clock wire (um). The tree of run r28 left phase[0] on a leaf
# 600 um from its buffer, with 175 ps of clock slew at the typical corner.
cdm_tile_CLOCK_MAX_WIRE = 500

# repair margins over the sign-off uncertainty (ns)
# The estimates take sign-off's corner capacitance (flow/rc.tcl), but
# global routes still read better than the routed wires: in run r30 the
# tile read -0.019 ns at global route and -0.163 ns on its extracted wires
# at nominal capacitance. Setup is repaired with 0.4 ns to spare, and the
# routed ECO (flow/eco.tcl) repairs what the routed wires leave.
# largest data transition that repair leaves (ns)
cdm_tile_MAX_TRANSITION = 1.0
# Routed ECO: a register clock pin slower than this at the slow corner gets
# a clock buffer beside it, as at the top (flow/cdm_top.mk).
cdm_tile_CLOCK_SLEW_SLOW = 0.18
# The routed ECO repairs slew and capacitance too (flow/eco.tcl).
cdm_tile_ECO_REPAIR_DESIGN = 1
cdm_tile_SETUP_MARGIN = 0.4
cdm_tile_HOLD_MARGIN = 0.08
# Repair stops short of this share of the core in cells (%).
cdm_tile_REPAIR_UTILIZATION = 85

# global route: unused share of each layer's tracks
cdm_tile_GRT_ADJUSTMENTS = Metal2 0.65 Metal3 0.15 Metal4 0.15
cdm_tile_GRT_ALLOW_CONGESTION = 0

# detailed route: most passes of the router
cdm_tile_DRT_ITERATIONS = 64

# metal fill on the tile's own layers only; TopMetal1 and TopMetal2 over
# the tile belong to the top
cdm_tile_FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
