# cdm_top settings

# synthesis
cdm_top_RTL = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/kin/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
cdm_top_KEEP_MODULES =
cdm_top_BLACKBOX = cdm_tile
# Registers stay out of the tables that synthesis infers (see flow/synth.tcl)
cdm_top_SYNTH_ARGS = -nordff
cdm_top_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# constraints
cdm_top_SDC = constraints/cdm_top_func.sdc

# scan: scan_in[79:0] go straight to the tiles
cdm_top_SCAN_CHAINS = clk 80 93 hclk 94 95

# floorplan
# The core is sized for the routed cells. In run r28 they grew from 510,882
# um2 in the scan netlist to 687,884 um2: tie cells 39,561, clock tree
# 68,245, repair 38,364, hold 20,762, the rest sizing. With one tie cell for
# eight pins and the SRAM pin registers at their own SRAMs, the growth was
# taken as 1.25, and in run r30 it was 1.35 (532,791 to 717,648 um2, with
# 1,492 hold buffers at the tree stage), for 54.2% routed. The repairs now
# see sign-off's corner capacitance (flow/rc.tcl), and a routed ECO on
# r30's top added 282 slew and 404 hold buffers and 17 clock buffers, so
# the growth is taken as 1.38. The die must stay within the outline goal
# of 9,418,000 um2.
cdm_top_UTILIZATION = 52
cdm_top_PLACE_GROWTH = 1.38
cdm_top_CORE_MARGIN = 9.60 11.34
cdm_top_TILE_CHANNEL = 20
cdm_top_MACRO_SPACING = 20
cdm_top_MACRO_HALO = 5
# least free space in row B (um), at its ends and between its SRAMs,
# which spread evenly over the core
cdm_top_ROW_GAP = 150
# Channel 1, between SRAM rows A and B, holds only the obstacle SRAMs'
# capture and write registers, so it is kept low: at 60 um the placer
# filled it with logic whose nets then crowded the gap in row B (run r13).
# At 30 um, with row B's spaces spread (run r24), the last global route
# after repair kept 10 cells of overflow 1 or 2, all horizontal and all in
# channel 1, where the obstacle read data runs to the spaces; 38 um give
# it about 19 more tracks on Metal3 and on Metal5. With each obstacle SRAM's
# pin registers and their hold delay cells of its own (run r29), the global
# route stage's repair left overflow of 1 or 2 in channel 1 over u_link1 and
# at its west end, and the antenna repair stopped on it (GRT-0232), so the
# channel is 50 um high.
# Channel 2, between row B and the tiles, takes the rest of the band and
# must keep at least MIN_CHANNEL (um).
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
# corner, without a driving cell on the pin, as make tile-clock-latency
# measures it on the routed tile (2.065 ns for the tile of run r31, with
# sign-off's capacitance at the slow corner; 1.991 ns for the tile of run
# r30 at nominal capacitance).
cdm_top_TILE_CLOCK_LATENCY = 2.07
cdm_top_CTS_DISTANCE = 200

# Capacitance of the estimates on the top's clock and long signal layers
# (pF/um), against the platform's 1.66E-04 on Metal4 and 0.86E-04 on
# Metal5 (see flow/rc.tcl)
cdm_top_LAYER_CAP = Metal4 2.0E-04 Metal5 2.0E-04
# repair margins over the sign-off uncertainty (ns)
# largest data transition that repair leaves (ns)
cdm_top_MAX_TRANSITION = 1.0
# Routed ECO: a register clock pin slower than this at the slow corner gets
# a clock buffer beside it. The typical corner's bound is 150 ps, and the
# slow corner's transitions ran about 1.3 times the typical ones in run r16.
cdm_top_CLOCK_SLEW_SLOW = 0.18
# The routed ECO repairs timing only (flow/eco.tcl).
cdm_top_ECO_REPAIR_DESIGN = 0
# Window after the mean clock arrival of each clock's port registers that
# the routed ECO's second round aims at (ns), against sign-off's port skew limits of 0.6 ns
# (hclk) and 0.5 ns (clk). The flow's arrivals carry the clock ports'
# driving cells of the SDC and read about 0.04 ns more skew than sign-off's
# (run r31: 0.650 against 0.6085 ns for hclk).
cdm_top_PORT_SKEW_TARGET = hclk 0.5 clk 0.4
# Distance (um) within which a late port register's branch of the tree may
# take its clock from another tree net. The hclk tree's east half, where
# the AHB read-back registers lie, runs about 600 um from the west half's
# branch that serves them.
cdm_top_PORT_SKEW_REACH = 650
# Clocks whose SRAM clock pins the routed ECO's second round holds no more
# than 0.02 ns before the top's earliest register of the clock, by a buffer
# beside an earlier pin (flow/eco.tcl)
cdm_top_SRAM_CLOCK_FLOOR = clk
# The top's ECO runs twice. On run r31 the first round left hold -0.013 ns
# at the fast corner, where its estimate read +0.080 ns: a clock buffer that
# it put beside distant clock pins came out 0.08 ns later once routed. The
# second round repairs on the first round's extracted wires, where the
# estimate is needed only for its own few new nets, so its margin is small.
cdm_top_ECO2_HOLD_MARGIN = 0.03
cdm_top_SETUP_MARGIN = 0.05
cdm_top_HOLD_MARGIN = 0.08
# Repair is not limited by area here: the tool counts the tiles and SRAMs
# into the top's utilization, which the specification does not.
cdm_top_REPAIR_UTILIZATION = 100

# global route: unused share of each layer's tracks
# The band's channels hold logic at about 60% density with about 1,000
# nets across the middle of the band. With the tile's shares, or with 0.30
# on Metal2 and Metal3 and 0.10 above, global routing kept an overflow of
# about 38,000. With 0.20, 0.15, 0.05 and 0.05 it fell to about 1,200,
# and with 0.15, 0.10, 0 and 0 to 17, in channel 1, which the incremental
# routes of repair refused (GRT-0232). Metal3 then got 5% more (run r16).
cdm_top_GRT_ADJUSTMENTS = Metal2 0.15 Metal3 0.05 Metal4 0.0 Metal5 0.0
# The top goes on to detailed routing with whatever overflow is left, so
# that its layout reaches sign-off and every miss shows there.
cdm_top_GRT_ALLOW_CONGESTION = 1

# detailed route: most passes of the router
# Bounded, so that a run that does not converge ends with its violations
# in a known time.
cdm_top_DRT_ITERATIONS = 24
# The antenna pass of the detailed route stage is off at the top. On run
# r30 its second route stalled at 141 violations in its seventh pass, six
# minutes a pass, after a first route of 1 violation and 217 antenna nets,
# and was stopped. The routed ECO runs the same pass on its own result
# (flow/eco.tcl), where on run r31 it left 2 of 121 antenna nets.
cdm_top_ANTENNA_PASS = 0

# OpenROAD threads: the top runs alone once the tile is built, and its
# detailed route is most of its run time; 12 leave three cores to the
# checks that run beside it
cdm_top_THREADS = 12
# clock wires: longest clock wire left by the tree's repair (um)
# At 400 um the trunk from the port to the root took seven repeaters and
# 1.56 ns (run r25); at 800 um the tree stage clocked the top's registers
# 0.4 ns earlier, and the hclk registers within 0.62 ns against 0.95 ns.
cdm_top_CLOCK_MAX_WIRE = 800
# clock gates moved up their trees to the free registers' arrival
cdm_top_BALANCE_GATES = 1
# A clock gate whose registers spread wider than this (um) is cloned, one
# copy for each such width (flow/cts.tcl)
cdm_top_GATE_SPAN = 600
# setup repair in the functional mode, test controls held low
cdm_top_REPAIR_FUNCTIONAL_SETUP = 1

# metal fill below TopMetal1: TopMetal2 over the block belongs to the chip,
# and fill between the TopMetal1 straps would stand where the abstract shows
# the chip's router free space
cdm_top_FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
