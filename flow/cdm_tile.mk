# cdm_tile settings

# synthesis
cdm_tile_RTL = rtl/lib/cdm_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
cdm_tile_KEEP_MODULES = cdm_tile_*
cdm_tile_BLACKBOX =
cdm_tile_MACROS =

# constraints
cdm_tile_SDC = constraints/cdm_tile_func.sdc

# scan: clk, chains from scan_in[0] to scan_in[19]
cdm_tile_SCAN_CHAINS = clk 0 19

# floorplan
# The core is sized for the routed cells, the scan netlist's cell area
# grown by PLACE_GROWTH. The aspect (height over width) follows from the
# top, whose core four tiles and three channels span (see Outlines in the
# physical notes).
cdm_tile_UTILIZATION = 58
cdm_tile_PLACE_GROWTH = 1.18
cdm_tile_ASPECT = 1.62
cdm_tile_CORE_MARGIN = 4.80 7.56

# routing layers
cdm_tile_SIGNAL_LAYERS = Metal1 Metal4

# placement
cdm_tile_PLACE_DENSITY = 0.66
# delay cell between each scan input and its chain, for the hold of the
# chain's first flip-flop
cdm_tile_SCAN_INPUT_CELL = sg13g2_dlygate4sd3_1

# clock tree
# Leaves gather at most 8 sinks within CTS_DIAMETER um, and the trunk gets
# a buffer at least every CTS_DISTANCE um.
cdm_tile_CTS_DIAMETER = 150
# clock nets on the signal layers
cdm_tile_CLOCK_LAYERS =
cdm_tile_CTS_DISTANCE = 200
# longest clock wire (um), so that no leaf is left far from its buffer
cdm_tile_CLOCK_MAX_WIRE = 500

# repair
# largest data transition that repair leaves (ns)
cdm_tile_MAX_TRANSITION = 1.0
# In the routed ECO a register clock pin slower than this at the slow
# corner (ns) gets a clock buffer beside it, as at the top.
cdm_tile_CLOCK_SLEW_SLOW = 0.18
# The routed ECO repairs slew and capacitance too.
cdm_tile_ECO_REPAIR_DESIGN = 1
# Repair margins over the sign-off uncertainty (ns). The setup margin
# stands for what the routed wires add to the global routes' estimate (see
# Timing repair in the physical notes).
cdm_tile_SETUP_MARGIN = 0.4
cdm_tile_HOLD_MARGIN = 0.08
# Repair stops short of this share of the core in cells (%).
cdm_tile_REPAIR_UTILIZATION = 85

# global route: unused share of each layer's tracks
cdm_tile_GRT_ADJUSTMENTS = Metal2 0.65 Metal3 0.15 Metal4 0.15
cdm_tile_GRT_ALLOW_CONGESTION = 0

# detailed route: most passes of the router
cdm_tile_DRT_ITERATIONS = 64

# time bounds (s)
# Three times each stage's time in run r38 on a machine of 15 cores, so
# that a slower machine of the same kind still passes and a stalled router
# stops. TIME_BOUND_SCALE stretches them on a slower machine.
cdm_tile_BOUND_11_route = 10200
cdm_tile_BOUND_12_eco = 5400
cdm_tile_BOUND_antenna = 2100

# Metal fill on the tile's own layers only, since the top's TopMetal1
# straps cross the tile.
cdm_tile_FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
