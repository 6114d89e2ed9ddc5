# cdm_top settings

# synthesis
cdm_top_RTL = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/kin/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
cdm_top_KEEP_MODULES =
cdm_top_BLACKBOX = cdm_tile
# Registers stay out of the tables that synthesis infers, or the CORDIC's
# step register ends up in a table's read port (see Stages in the physical
# notes).
cdm_top_SYNTH_ARGS = -nordff
cdm_top_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# constraints
cdm_top_SDC = constraints/cdm_top_func.sdc

# scan: scan_in[79:0] go straight to the tiles
cdm_top_SCAN_CHAINS = clk 80 93 hclk 94 95

# floorplan
# The core is sized for the routed cells, the scan netlist's cell area
# grown by PLACE_GROWTH, with the SRAMs and the four tile footprints (see
# Outlines in the physical notes).
cdm_top_UTILIZATION = 52
cdm_top_PLACE_GROWTH = 1.38
cdm_top_CORE_MARGIN = 9.60 11.34
cdm_top_TILE_CHANNEL = 20
cdm_top_MACRO_SPACING = 20
cdm_top_MACRO_HALO = 5
# least free space in row B (um), at its ends and between its SRAMs, which
# spread evenly over the core
cdm_top_ROW_GAP = 150
# Channel 1, between SRAM rows A and B, holds only the obstacle SRAMs'
# capture and write registers with their hold delay cells, so it is kept
# low (see Top floorplan in the physical notes). Channel 2, between row B
# and the tiles, takes the rest of the band and must keep at least
# MIN_CHANNEL (um).
cdm_top_CHANNEL_1 = 50
cdm_top_MIN_CHANNEL = 60

# routing layers
cdm_top_SIGNAL_LAYERS = Metal1 Metal5

# placement
cdm_top_PLACE_DENSITY = 0.60
# pins that one tie cell serves
cdm_top_TIE_FANOUT = 8

# clock tree
cdm_top_CTS_DIAMETER = 150
# clock nets on Metal4 and Metal5, for the trunk to the tiles
cdm_top_CLOCK_LAYERS = Metal4 Metal5
# Median clock arrival at the tile's registers after its pin at the slow
# corner (ns), as make tile-clock-latency measures it on the routed tile
# without a driving cell on the pin
cdm_top_TILE_CLOCK_LATENCY = 2.07
cdm_top_CTS_DISTANCE = 200

# Capacitance of the estimates on the top's clock and long signal layers
# (pF/um), against the platform's 1.66E-04 on Metal4 and 0.86E-04 on
# Metal5, which read about half the extracted values (see Clock tree in the
# physical notes)
cdm_top_LAYER_CAP = Metal4 2.0E-04 Metal5 2.0E-04

# repair
# largest data transition that repair leaves (ns)
cdm_top_MAX_TRANSITION = 1.0
# In the routed ECO a register clock pin slower than this at the slow
# corner (ns) gets a clock buffer beside it. The flow times the slow corner
# only, whose clock transitions run about 1.3 times the typical corner's,
# where sign-off's bound is 150 ps.
cdm_top_CLOCK_SLEW_SLOW = 0.18
# The routed ECO repairs timing only, because slew repair there gave the
# router too many nets to route again (see Timing repair in the physical
# notes).
cdm_top_ECO_REPAIR_DESIGN = 0
# Window after the mean clock arrival of each clock's port registers that
# the routed ECO's second round aims at (ns), against sign-off's port skew
# limits of 0.6 ns (hclk) and 0.5 ns (clk). The flow's arrivals carry the
# clock ports' driving cells of the SDC and read about 0.04 ns more skew
# than sign-off's.
cdm_top_PORT_SKEW_TARGET = hclk 0.5 clk 0.4
# Distance (um) within which a late port register's branch of the tree may
# take its clock from another tree net. The hclk tree's east half, where
# the AHB read-back registers lie, runs about 600 um from the west half's
# branch that serves them.
cdm_top_PORT_SKEW_REACH = 650
# Window after the earliest register clock arrival of a clock that the
# routed ECO's second round holds the level's registers to (ns), by moving
# late branches of the tree, clock gates among them, to earlier tree nets
# within CLOCK_SKEW_REACH (um). Against the project's skew limit of 0.7 ns
# over both levels at the slow corner: the flow's arrivals read about
# 0.05 ns more skew than the flat timing, and the tiles' registers lie
# inside the top's spread there (see Clock tree in the physical notes).
cdm_top_CLOCK_SKEW_TARGET = clk 0.6
cdm_top_CLOCK_SKEW_REACH = 300
# Clocks whose SRAM clock pins the routed ECO's second round holds no more
# than 0.02 ns before the top's earliest register of the clock, by a buffer
# beside an earlier pin
cdm_top_SRAM_CLOCK_FLOOR = clk
# Hold margin of the ECO's second round (ns). It repairs on the first
# round's extracted wires, where only its own new nets and the clock nets
# that its moves change are estimated. With 0.03 ns, the moved clock nets
# of run r41's first trial came out of routing up to 0.053 ns later at
# capture than estimated, and ten scan paths between the geometry word
# registers missed hold at the fast corner by up to 0.022 ns, so the round
# takes the first round's margin.
cdm_top_ECO2_HOLD_MARGIN = 0.08
# repair margins over the sign-off uncertainty (ns)
cdm_top_SETUP_MARGIN = 0.05
cdm_top_HOLD_MARGIN = 0.08
# Repair is not limited by area here, because the tool counts the tiles and
# SRAMs into the top's utilization, which the specification does not.
cdm_top_REPAIR_UTILIZATION = 100

# global route: unused share of each layer's tracks
# The band's channels are full of logic, so these shares decide the
# overflow, and the top leaves little of its tracks unused (see Top
# floorplan in the physical notes).
cdm_top_GRT_ADJUSTMENTS = Metal2 0.15 Metal3 0.05 Metal4 0.0 Metal5 0.0
# The top goes on to detailed routing with whatever overflow is left, so
# that its layout reaches sign-off and every miss shows there.
cdm_top_GRT_ALLOW_CONGESTION = 1

# detailed route: most passes of the router
# Bounded, so that a run that does not converge ends with its violations in
# a known time.
cdm_top_DRT_ITERATIONS = 24
# The detailed route stage's antenna pass is off at the top, where its
# second route stalled. The routed ECO runs the same pass on its own result
# (see Detailed route in the physical notes).
cdm_top_ANTENNA_PASS = 0

# time bounds (s)
# Three times the stage's time in run r38 on a machine of 15 cores (see
# flow/cdm_tile.mk). The first ECO round's antenna pass spends most of its
# time in one slow router iteration (see Run time in the physical notes).
cdm_top_BOUND_11_route = 7200
cdm_top_BOUND_12_eco = 19200
cdm_top_BOUND_13_eco = 2400
cdm_top_BOUND_antenna = 18000

# OpenROAD threads
# The top runs alone once the tile is built, and 12 threads leave three
# cores to the checks that run beside it.
cdm_top_THREADS = 12
# longest clock wire left by the tree's repair (um)
# A shorter bound put a chain of repeaters on the trunk from the port to
# the root (see Clock tree in the physical notes).
cdm_top_CLOCK_MAX_WIRE = 800
# clock gates moved up their trees to the free registers' arrival
cdm_top_BALANCE_GATES = 1
# A clock gate whose registers spread wider than this (um) is cloned, one
# copy for each such width.
cdm_top_GATE_SPAN = 600
# setup repair in the functional mode, test controls held low
cdm_top_REPAIR_FUNCTIONAL_SETUP = 1

# Metal fill below TopMetal1, since TopMetal2 over the block belongs to the
# chip and fill between the TopMetal1 straps would stand where the abstract
# shows the chip's router free space.
cdm_top_FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
