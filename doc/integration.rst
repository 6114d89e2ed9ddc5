Magdalena-CDM integration notes
===============================

``cdm_top`` goes into the chip as a hard block. It contains the four solver
tiles, the nine SRAMs and the top's own logic, and it brings its own power
grid up to TopMetal1. The chip therefore sees an outline with signal pins on
its west and east edges and supply straps on TopMetal1, and TopMetal2 over
the block belongs to the chip. The function and the clocking are given in
the Magdalena-CDM specification, and every port and register in the
Magdalena-CDM interface document.

Run r40 is the top laid out again from synthesis with the reset repairs of
commit 051a11c, on the unchanged tile of run r31 and with the flow of run
r39 (runs/r40_top_resets.rst). The repaired logic is slightly
larger, and the core is sized from the cell area, so the outline is one
0.48 um step wider than in releases 1.0 and 1.1 and the link SRAM
``u_link3`` stands 0.48 um further east. The other macros, the tiles and the
supply straps are where they were in runs r32 to r39. Run r41 takes r40's
top from its first ECO round on and runs the second round again, which now
moves the branches of late ``clk`` registers to earlier nets of their tree
(runs/r41_clock_skew.rst). Its outline, macros, pins, straps and scan chains
are r40's, and its clock tree, hold buffers and wires are new. Figures
marked r40 describe that shared floorplan; figures marked r41 come from
r41's final database, its hand-off set (commit 8b9c3d1) and its sign-off
run, and the tile's are from run r31. The timing, clock, drop and power
figures come from the sign-off runs, from flat timing over both levels and
from our shift simulation, and each names its run.

Outline and placement
---------------------

The outline is 4313.76 x 2158.38 um (9.311 mm2, r40), a whole number of
0.48 um steps across and 0.42 um steps up, with its origin at the lower left
corner. The core lies 9.60 um inside the west and east edges and 11.34 um
inside the south and north edges. The block is built in orientation R0, with
the fabric and joint interfaces on the west edge and the results for the
safety MCU on the east edge. Its supply straps run north and south on
TopMetal1 and the chip's TopMetal2 runs east and west in the platform, so the
two cross in R0 and in any mirror or half turn. A quarter turn would lay the
straps parallel to the chip's TopMetal2. We have built and checked the
block in R0 only.

The abstract obstructs Metal1 to Metal5 over the outline (x = 0 to 4313.76
um, y = 10.71 to 2147.67 um, r40). On TopMetal1 it obstructs the whole
outline except each supply strap and its spacing, so the chip's router sees
only the straps there. TopMetal2 is free. The abstract carries no halo, so
the chip keeps its own spacing around hard blocks. The pins sit on Metal3 at
the die edge, so the chip must leave Metal3 access to the west edge at
y = 1079.40 um (``clk``) and between y = 1637 and 2017 um, and to the east
edge between y = 1637 and 1951 um (r40).

The block's own keep-outs matter only inside it. Every SRAM keeps at least
5 um free of rows (5.12 to 7.56 um to the nearest row in r32), and the three
spaces between the link SRAMs (231.20, 231.20 and 231.68 um in r40) are hard
placement blockages. The
tiles stand in a row along the south edge with channels of 19.68 to 20.16 um
between them. Channel 1, between the obstacle SRAMs of row A and the link
SRAMs of row B, is set to 50 um and measures 49.04 um between the SRAM edges
after the rows are snapped to the site grid. Channel 2, between row B and the
tiles, is 257.04 um high. The reasons are given in the physical design notes,
section Top floorplan.

.. list-table:: Hard macros of run r40, all in R0 and fixed
   :header-rows: 1

   * - Instances
     - Macro
     - Lower left x (um)
     - Lower left y (um)
     - Size (um)
   * - ``u_tile0`` to ``u_tile3``
     - ``cdm_tile``
     - 9.60, 1033.44, 2056.80, 3080.64
     - 11.34
     - 1003.68 x 1625.40
   * - ``u_link0.u_sram`` to ``u_link3.u_sram`` (row B)
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 240.96, 1256.64, 2272.32, 3288.48
     - 1893.78
     - 784.48 x 64.36
   * - ``u_geom.u_sram`` (row A)
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 9.60
     - 2026.08
     - 416.64 x 118.78
   * - ``u_obs0.u_sram`` to ``u_obs3.u_sram`` (row A)
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 446.40, 1169.28, 1891.68, 2614.56
     - 2007.18
     - 702.83 x 136.97

The tile's own outline is 1003.68 x 1625.40 um (1,631,381 um2, r31). Its
200 signal pins stand on Metal4 along its north edge between x = 27.36 and
1001.28 um, mostly 1.44 um apart, with ``clk`` at x = 502.08 um. Its supply
pins are horizontal Metal5 straps of 2 um across its core at a pitch of
30.24 um (VDD 53 straps from y = 30.24 um, VSS 54 from y = 15.12 um), which
the top's TopMetal1 straps land on.

Pins
----

Every signal pin is a Metal3 rectangle of 0.72 x 0.20 um (``clk`` 1.00 x
0.20 um) on the west or the east edge. The centres lie on a 0.84 um grid,
that is every second Metal3 track, except ``clk``, which sits on the track
at the middle of the west edge. Pins are at least 0.84 um apart, and the
groups that share a range interleave. There are no pins on the north and
south edges. The west pins stand between the tile row and the SRAM row at
the north end of the edge, except ``clk``. The scan ports of tiles 0 and 1
are on the west edge and those of tiles 2 and 3 on the east edge, next to
the tiles that they serve.

.. list-table:: Signal pins of run r40
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Pitch
     - Count
     - y (um)
   * - West
     - ``clk``
     - Metal3
     -
     - 1
     - 1079.40
   * - West
     - ``rst_n``, ``hresetn``
     - Metal3
     - 0.84 um grid
     - 2
     - 1890.84 to 1916.88
   * - West
     - ``test_mode``, ``scan_en``
     - Metal3
     - 0.84 um grid
     - 2
     - 1714.44 to 1717.80
   * - West
     - ``joint_valid``, ``joint_data[31:0]``, ``joint_tick``, ``joint_ready``
     - Metal3
     - 0.84 um grid
     - 35
     - 1665.72 to 1829.52
   * - West
     - ``ahb_*`` (63 inputs, 34 outputs)
     - Metal3
     - 0.84 um grid
     - 97
     - 1722.00 to 2013.48
   * - West
     - ``hclk``
     - Metal3
     -
     - 1
     - 2007.60
   * - West
     - ``scan_in[39:0]``, ``scan_out[39:0]`` (tiles 0 and 1)
     - Metal3
     - 0.84 um grid
     - 80
     - 1637.16 to 1716.12
   * - West
     - ``scan_in[95:80]``, ``scan_out[95:80]`` (the top's own chains)
     - Metal3
     - 0.84 um grid
     - 32
     - 1967.28 to 2016.00
   * - East
     - ``east_cur_*``
     - Metal3
     - 0.84 um grid
     - 145
     - 1641.36 to 1947.12
   * - East
     - ``east_all_*``
     - Metal3
     - 0.84 um grid
     - 145
     - 1637.16 to 1950.48
   * - East
     - ``east_fault[3:0]``
     - Metal3
     - 0.84 um grid
     - 4
     - 1795.92 to 1837.92
   * - East
     - ``scan_in[79:40]``, ``scan_out[79:40]`` (tiles 2 and 3)
     - Metal3
     - 0.84 um grid
     - 80
     - 1639.68 to 1947.96

That is 250 pins on the west edge and 374 on the east edge (r40).

Power
-----

The block's grid is Metal1 rails, Metal5 straps over each SRAM that reach
the SRAMs' Metal4 supply pins, and vertical TopMetal1 straps over the whole
outline (flow/pdn_top.tcl). The TopMetal1 straps are the block's supply
pins, and they also land directly on the tiles' Metal5 straps, which are the
tiles' supply pins (the physical design notes, section Tile floorplan).

.. list-table:: TopMetal1 supply straps of run r40
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Pitch
     - First strap, centre x
     - y extent
   * - VDD
     - 57
     - 2.2 um
     - 75.6 um
     - 61.0 um
     - 11.12 to 2147.67 um
   * - VSS
     - 57
     - 2.2 um
     - 75.6 um
     - 23.2 um
     - 10.71 to 2147.26 um

VDD and VSS straps alternate 37.8 um apart. The chip feeds them from its
own TopMetal2 straps, which cross the block from west to east, with TopVia2
wherever a TopMetal2 strap crosses a TopMetal1 strap of its own net. Every
TopMetal1 strap must be joined, because the block's drop figures below take
each strap as held at the supply over its whole length. The chip must not
route on TopMetal1 over the block, and the abstract obstructs it between the
straps.

The static drop limit is 3% a rail through both levels, split 1.5% for the
tile and 1.5% for the top's grid down to the tiles' pins (the
specification, section Floorplan). The sign-off command solves each level at
the workload's power at the typical corner, with ideal supplies on the
level's pins, and ``make ir-sum`` adds the two levels.

.. list-table:: Static drop, run r41
   :header-rows: 1

   * - Rail
     - Tile
     - Top
     - Sum
     - Limit
   * - VDD
     - 0.165%
     - 0.122%
     - 0.287%
     - 3%
   * - VSS
     - 0.136%
     - 0.120%
     - 0.256%
     - 3%

Each level's figure is its worst point, 1.98 mV (VDD) and 1.64 mV (VSS) in
the tile and 1.47 mV and 1.44 mV at the top, so the sums are 3.45 mV and
3.08 mV of the 1.2 V supply (run r41, as in r40). The top's run counts each tile with
the power of the tile's own run, 54.80 mW in the workload at the typical
corner, and the block takes 250.6 mW (run r41). The drop in the chip's grid
down to the straps, and along a strap between the chip's vias, is outside
these figures. On these figures a chip that holds the whole path from its
supply to the cells to 3% a rail could give its own grid up to 2.71% on VDD
and 2.74% on VSS (run r41).

The top fills only Metal1 to Metal5 (``cdm_top_FILL_LAYERS``), and takes its
fill off the tiles' outlines, where each tile brings its own. The final
database of r32 holds 169,166 fill shapes of the top (Metal1 7,679, Metal2
36,752, Metal3 28,308, Metal4 57,871, Metal5 38,556), none of them over a
tile, and none on TopMetal1 or TopMetal2. The top's GDS of r32 agrees. Its
fill datatype carries the top's shapes plus four times the tile's (Metal2 to
Metal5, the tile has no Metal1 fill), and it holds no fill on TopMetal1 and
no shape at all on TopMetal2. TopMetal1 between the straps and TopMetal2
over the block are therefore left empty for the chip, whose own fill must
bring both layers to their density. The fill of r40 and r41 was not counted; its
stage and settings are those of r32.

Clocks
------

``clk`` (136 MHz, 7.3529 ns) enters at the middle of the west edge. A
balanced trunk of ``sg13g2_buf_16`` on Metal4 and Metal5 takes it to the four
tiles' pins, which it reaches at 1.995 to 2.019 ns at the slow corner
(flat timing, run r41), and the top's own tree is balanced against the
tiles' registers (the physical design notes, section Clock tree). Inside the
tile of r31 the registers are clocked at a median of 2.065 ns after the
tile's pin at the slow corner, measured without a driving cell (``make
tile-clock-latency``).
Flat timing over both routed levels with the sign-off parasitics (``make
flat-timing``) gives the clock arrival after the pin below.

.. list-table:: Arrival of ``clk`` after the pin, flat timing of run r41 (ns)
   :header-rows: 1

   * - Corner
     - Top's registers (5,360)
     - Tiles' registers (4 x 6,679)
     - SRAM clock pins
     - Mean, all registers
     - Skew, registers and SRAM pins
   * - Slow
     - 3.688 to 4.320
     - 3.770 to 4.236
     - 3.758 to 3.987
     - 3.989
     - 0.632
   * - Typical
     - 2.369 to 2.792
     - 2.437 to 2.738
     - 2.414 to 2.570
     - 2.580
     - 0.423
   * - Fast
     - 1.616 to 1.922
     - 1.666 to 1.871
     - 1.657 to 1.771
     - 1.767
     - 0.306

The insertion through both levels is 4.320 ns at the slow corner (run
r41), within its limit of 4.6 ns, and the skew over both levels is
0.632 ns (run r41), within 0.7 ns. The top's latest registers are the
pin and read registers of the link SRAM ``u_link1`` and
``u_bridge.kind[1]`` (the flow's final timing of r41). The kinematics'
gates, which the tree stage had hung behind a chain of delay buffers, came
latest in run r40, which read 4.865 ns and 1.179 ns; the routed ECO's
second round now moves such branches to earlier nets of the tree (run r41
record). These figures include the ``sg13g2_buf_2`` that the
constraints put on every input, ``clk`` included, and the chip's own driver
at the pin takes its place.

The 4.6 ns limit therefore assumes an ``sg13g2_buf_2`` driving the ``clk``
pin, whose load is 0.184 pF at the slow corner, 0.168 pF at the typical
and 0.154 pF at the fast corner (the pin capacitance of the hand-off
views of r40 and r41). The pin feeds an unbuffered net of about 1.1 mm: up the west edge
from the pin at y = 1079 um to the trunk's first ``sg13g2_buf_16`` at
(11, 1648) um, and on to the ``sg13g2_buf_16`` at the root of the top's own
tree at (517, 1644) um in r36. Driving that load in r41, the
``sg13g2_buf_2`` gives the pin a transition of 0.582 ns at the slow corner,
and the clock edge reaches the inputs of the trunk's and the root's first
buffers 0.413 and 0.435 ns after it starts. From an ideal edge at the pin,
with no driving cell, the same inputs see it after 0.035 and 0.050 ns with
0.071 and 0.101 ns of transition. The table gives the insertion over both
levels both ways (flat timing of run r41's final top over the routed tile,
``make clock-tree FLAT_FROM=flow`` with and without ``FLAT_NO_DRIVER=1``).

.. list-table:: ``clk`` entry and insertion over both levels (ns)
   :header-rows: 1

   * - Corner
     - Pin transition with ``sg13g2_buf_2``
     - Insertion with ``sg13g2_buf_2``
     - Insertion from an ideal edge at the pin
     - Share of the driving cell
   * - Slow
     - 0.582
     - 4.320
     - 3.778
     - 0.542
   * - Typical
     - 0.349
     - 2.792
     - 2.498
     - 0.294
   * - Fast
     - 0.203
     - 1.922
     - 1.768
     - 0.154

A chip that drives ``clk`` harder than an ``sg13g2_buf_2`` gets a smaller
insertion than 4.320 ns, and the hand-off Liberty gives it as a function of
the transition at the pin (section Views). We think a buffer at the pin belongs in the block. It would hide the
1.1 mm net from the chip's driver, so that the insertion no longer depends
on that driver by up to 0.54 ns at the slow corner and the pin presents one
buffer's input instead of 0.19 pF. Against it stand one buffer's delay,
about 0.1 to 0.15 ns at the slow corner on top of the ideal-edge figure,
and the change to the tree: the top must be built again from the tree
stage and closed anew, with every target met again. That change is not
made yet (section Open items).

The port budgets count from the mean clock arrival at the block's
registers. The sign-off command takes that mean over the top's own
registers, and it is 3.974, 2.561 and 1.756 ns at the slow, typical and
fast corners (run r41). Every port register lies within 0.227 ns of it at
the slow corner (limit 0.5 ns, run r41), the scan chains' first and last
registers included. The hand-off SDC files write the
arrival at a register near that mean into their port delays. At the slow
corner of r41 that register is ``u_geom.data_pin[18]``,
clocked 3.822 ns early and 4.224 ns late after the ``clk`` pin with the
input's driving cell and the 5% derates. The limit of 4.6 ns is the insertion that the
safety MCU and the encoder interface are matched to (the specification,
section Clocking and resets). The chip balances the MCU against the block by
clocking the MCU's registers on the joint and east interfaces at the block's
mean arrival, that is the arrival at the ``clk`` pin plus the mean above. An
offset between the two moves into the budgets. An MCU clocked late takes it
from the joint inputs' 2.9 ns and from hold at the east outputs, which have
at least 0.082 ns of output hold slack at the fast corner against a smallest
external delay of 0 ns (``east_cur_dist[29]``, the flow's final timing of
run r36 in the functional mode, not measured again on r40 or r41, the block's worst output in that mode;
these notes gave 0.402 ns for r32, from a measurement whose setup was not
recorded, so the two are not compared). An MCU
clocked early takes it from the outputs' 3.7 ns and from hold at the joint
inputs.

The Liberty views carry the insertion in their arcs, so the chip's timing
with propagated clocks shows any offset directly. For example, in the slow
hand-off view of r41 ``joint_tick`` may arrive up to 2.138 ns after the
capturing edge at the ``clk`` pin and must be held 2.259 ns after it, and
``east_cur_valid`` switches 4.392 ns after the edge into 1 fF (2.151, 2.276
and 3.920 ns in r36), because the registers behind both pins are clocked
that much after the pin.

``hclk`` (50 MHz, 20 ns) enters on the west edge and clocks only the AHB
slave, the fabric side of the crossings and port A of the four obstacle
SRAMs. It is asynchronous to ``clk``, and every crossing is synchronized
inside the block, so the chip needs no phase relation between the two. Its
mean arrival at the block's port registers is 1.989, 1.288 and 0.890 ns at
the slow, typical and fast corners (run r41), and the AHB budgets count from
it, so the fabric's AHB master is balanced against that mean in the same
way. The slow hand-off SDC of r41 counts them from
``u_ahb.data_address[2]``, clocked 1.926 ns early and 2.129 ns late after
the ``hclk`` pin. Its port registers lie within 0.389 ns of that mean at
the slow corner (run r41, limit 0.6 ns). The farthest is
``u_ahb.ahb_hresp``, clocked at 2.379 ns; in run r32 the AHB
read-back registers came at 2.881 ns and missed the limit by 6.8 ps, until
the ECO's second round moved their branch of the tree one level up (run
r34).

In the shift mode both clocks run at 50 ns.

Resets
------

Both resets are asynchronous and active low. Each is asserted at once and
released through a two-flop synchronizer, so its side of the block leaves
reset on the second rising edge of its clock after the pin rises, and the
tiles one ``clk`` edge later. Both clocks must run during and after each
reset. Because the release is synchronized inside, the chip need not time
either reset against a clock. Inside the block the assertion is held to one
compute period (7.3529 ns) from the pin, with no hold check. While
``test_mode`` is high the synchronizers are bypassed, and the tester drives
``rst_n`` and ``hresetn`` like scan inputs of their clocks.

.. list-table::
   :header-rows: 1
   :widths: 12 8 22 58

   * - Reset
     - Clock
     - Minimum low time
     - Reset of this side alone
   * - ``rst_n``
     - ``clk``
     - 4 ``hclk`` cycles (80 ns)
     - ``joint_ready`` goes low, the east outputs clear with ``east_fault``
       at 1000 and the servo cycle stops. The fabric side sees READY clear
       within four ``hclk`` cycles, answers a waiting geometry write,
       CYCLE_COUNT read or word 0 read with ERROR, and cancels a pending
       commit with COMMIT_LOST set. The applied configuration is cleared,
       so software must commit again before a tick starts a servo cycle.
       The SRAM contents and the active-bank bits are kept
   * - ``hresetn``
     - ``hclk``
     - 2 ``hclk`` cycles (40 ns)
     - The staged registers, EVENTS, COMMIT_PENDING and the kept readback
       capsule take their reset values. The compute side keeps its applied
       configuration and keeps running. A commit that waits for its tick is
       cancelled unless the tick came first. The SRAM contents and the
       active-bank bits are kept. A transfer in its wait states ends with
       ERROR

After ``hresetn`` rises, a transfer sampled up to the third ``hclk`` edge
gets ERROR, and READY is set on the eighth edge if the compute side is
ready. After ``rst_n`` rises, ``joint_ready`` rises on the third ``clk``
edge, and a tick is accepted from the tenth. The behaviour at every port is
given in the interface document, section Resets.

Port budgets
------------

A budget is the largest external delay that a port allows, counted from the
mean clock arrival at the block's registers. The smallest external delay is
0 ns for every port. Inputs are driven by ``sg13g2_buf_2``. Both modes keep
the clock uncertainty at 0.25 ns for setup and 0.05 ns for hold on ``clk``
and 0.6 ns and 0.05 ns on ``hclk``, with 5% early and late derates on cells
and nets. Paths between the two clocks are held to 7.3529 ns with no hold
check in both modes. The constraints are constraints/cdm_top_func.sdc and
constraints/cdm_top_shift.sdc.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode, in / out (ns)
     - Shift mode, in / out (ns)
     - Load
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``, ``ahb_hburst``,
       ``ahb_hprot``
     - ``hclk``
     - 9.0
     - 9.0
     -
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``hclk``
     - 9.0
     - 9.0
     - 30 fF
   * - ``joint_valid``, ``joint_data``, ``joint_tick``
     - ``clk``
     - 2.9
     - 2.9
     -
   * - ``joint_ready``
     - ``clk``
     - 3.7
     - 3.7
     - 10 fF
   * - ``east_*``
     - ``clk``
     - 3.7
     - 3.7
     - 20 fF
   * - ``scan_in[93:0]`` / ``scan_out[93:0]``
     - ``clk``
     - 2.9 / 3.7
     - 10.0 / 10.0
     - 10 fF
   * - ``scan_in[95:94]`` / ``scan_out[95:94]``
     - ``hclk``
     - 9.0 / 9.0
     - 10.0 / 10.0
     - 10 fF
   * - ``test_mode``, ``scan_en``
     - ``clk``
     - 1.0, held low
     - 10.0, held high
     -
   * - ``rst_n``
     - ``clk``
     - assertion within 7.3529
     - 10.0
     -
   * - ``hresetn``
     - ``hclk``
     - assertion within 7.3529
     - 10.0
     -

In the functional mode the sign-off command holds ``test_mode`` and
``scan_en`` low, and only the flow times them, at the compute clock.

Scan and test
-------------

Every flip-flop is a scan flip-flop, and the block has 96 chains. Chains 0
to 79 pass straight through the top to the tiles (chain 20i + j is chain j
of ``u_tile`` i), and chains 80 to 95 are the top's own. In the shift mode
``test_mode`` and ``scan_en`` are high, both clocks run at 50 ns (20 MHz),
and the tester drives ``scan_in`` and samples ``scan_out`` 10 ns after the
edge of the chain's clock. In the functional mode both controls must be held
low.

.. list-table:: Scan chains of run r40
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flip-flops a chain
   * - 0 to 39 (tiles 0 and 1)
     - West
     - ``clk``
     - 333 to 334
   * - 40 to 79 (tiles 2 and 3)
     - East
     - ``clk``
     - 333 to 334
   * - 80 to 93
     - West
     - ``clk``
     - 382 to 383
   * - 94 and 95
     - West
     - ``hclk``
     - 292 to 293

The longest chain holds 383 flip-flops (r40), so a load takes 383 shift
cycles, or 19.2 us at 50 ns. The chains are stitched by location in every
build, so their order changes with the layout. build/cdm_top/scan_chains.csv
and build/cdm_tile/scan_chains.csv give each chain's clock, length and first
and last flip-flop, and the netlist gives the order. Our shift simulation
of the routed levels passes all 96 chains of the top (run r41) and all 20
chains of the tile (run r40).

A high ``test_mode`` also opens every clock gate and bypasses both reset
synchronizers, so that scan controls the resets (the interface document,
section Scan and clock gating). No constraint mode covers capture with
``test_mode`` high and ``scan_en`` low.

The SRAMs are not in the chains, but their pin and capture registers are.
In the wrappers every BIST input of the SRAMs (``A_BIST_EN``,
``A_BIST_CLK`` and the other ``A_BIST_*`` and ``B_BIST_*`` pins) is tied low,
the ``DLY`` inputs are tied high and the write ports' bit masks are tied
high. The chip has no BIST access to the arrays, which are reached only
through their functional ports.

Views
-----

``make handoff`` writes the hand-off set of both levels into build/handoff/
from their final databases, with OpenROAD at 4 threads
(``HANDOFF_THREADS``), and lists every file in handoff/MANIFEST.csv with its
size, SHA-256, run and commit. The run is named on the command line (``make
handoff RUN=r41``), and the commit is the checkout's. The tile's views serve
a chip flow that reads the top's netlist, which instantiates ``u_tile0`` to
``u_tile3`` and the SRAM macros. The SRAMs' views come from the PDK.

.. list-table:: Hand-off files in build/handoff/
   :header-rows: 1
   :widths: 30 52 18

   * - Files
     - Contents
     - Corners and modes
   * - cdm_top.gds, cdm_tile.gds
     - The routed layout of each level, a copy of its final.gds. The top's
       holds the tiles' and the SRAMs' layouts
     -
   * - cdm_top.lef, cdm_tile.lef
     - Abstract: outline, pins, supply pins on the grid layer (TopMetal1
       at the top, Metal5 in the tile) and obstructions on every layer up
       to the grid layer, which is obstructed except at the supply pins and
       their spacing. TopMetal2 is free at both levels, and TopMetal1 over
       the tile
     -
   * - cdm_top_CORNER.lib, cdm_tile_CORNER.lib
     - Timing model with the clock insertion in its arcs and the scan arcs
       kept
     - slow (1.08 V, 125 C), typ (1.20 V, 25 C), fast (1.32 V, -40 C)
   * - cdm_top_CORNER.spef, cdm_tile_CORNER.spef
     - Parasitics extracted at the corner, with the cut resistances
     - slow, typ, fast
   * - cdm_top.v, cdm_tile.v
     - Netlist of the routed level, a copy of its final.v
     -
   * - cdm_top_pg.v, cdm_tile_pg.v
     - Netlist with VDD and VSS on every cell and macro instance, for the
       chip's LVS. It is not written if any supply pin is left off the grid
     -
   * - cdm_top_MODE_CORNER.sdc, cdm_tile_MODE_CORNER.sdc
     - Constraints standing alone, with the port delays written as numbers
     - func and shift, each at slow, typ and fast
   * - slice.tcl
     - The tile's slice placement script, a copy of flow/slice.tcl
     -

That is 33 files. ``make handoff-views`` copies the two LEF files and the
six Liberty files into views/cdm_top and views/cdm_tile, which are
committed, so that a chip flow can read them without a build. A committed
view belongs to the run whose manifest row carries its SHA-256.

The project's SDC counts port delays from the clock arrival at a register
near the clock's mean arrival. A chip tool cannot resolve that reference, so
each hand-off SDC adds the arrival at that register, at its own corner and
with the hand-off SPEF, to the input delays and takes it off the output
delays. Its header names the register and gives the arrivals (section
Clocks).

The hand-off SPEF is extracted with the platform's rules, which hold one
nominal corner and serve for typ. For slow and fast, each value of those
rules is scaled by the PDK's mean ratio of its maximum or minimum RC tables
to its nominal ones, layer by layer (17% more resistance on Metal2 to Metal5
at slow). The Liberty files are written one OpenROAD session a corner, each
on its own corner's hand-off SPEF, because with several corners loaded every
view would carry the slow clock-to-output and hide hold misses at the chip.
They are written with propagated clocks, with the test controls free so that
the scan arcs stay, and with a 0.15 ns input transition in place of a
driving cell, which the model would otherwise add to every arc. The top's
sessions read the SRAMs' Liberty at the PDK's corners, whose fast corner is
1.32 V at -55 C, and the tile's hand-off Liberty of the same corner.
``make check-liberty`` holds each view to its level's flat timing at its
corner. It compares the setup, hold and clock-to-output arcs and both
clock-tree arcs of every clock pin at each edge. For the clock-tree arcs the
flat timing runs through both levels, with each tile read as its netlist
and its own hand-off SPEF. It starts at the clock pin with no driving cell
and an ideal edge, as the views' constraints give it, and takes the
earliest and latest arrival over every register clock pin of the level.
These include the tiles' registers and the SRAMs' clock pins, as the
specification counts the insertion.

OpenSTA's writer picks the earliest and the latest sink of a clock by its
whole latency, which for a tile pin includes the tile's own clock-tree arc,
but then writes only the delay up to that sink's pin. Release 1.1's top
views therefore carried the tile pins' arrival alone wherever a tile pin
was the earliest sink: 1.527 ns for the falling edge at the slow corner
against 3.283 ns for the rising edge, and 0.705 ns for both edges at the
fast corner, where flat timing with the constraints' driving cell clocks
every register of both levels 1.67 to 1.99 ns after the pin. The views are now written in two steps. The writer
writes the model, and the same session then rewrites each clock pin's arcs
with the latency that ``report_clock_latency -include_internal_latency``
gives for the same sinks (flow/clock_tree_arcs.tcl). For a level without
hardened blocks the two figures are the same, so the tile's arcs did not
change. In the hand-off views each arc is a table over the transition at
the clock pin, from an ideal edge to 0.4 ns, because a level's latency
grows with that transition. At the slow corner the tile's earliest
register comes 0.029 ns later with 0.05 ns at its pin, 0.057 ns later with
0.1 ns and 0.101 ns later with 0.2 ns (run r38). The top's view thus reads
the tile's latency at the transition that the top's tree gives each tile
pin, and a chip reads the top's latency at its own driver's transition.

.. list-table:: ``clk`` clock-tree arcs at an ideal edge, rising / falling edge, earliest to latest sink (ns): hand-off views of run r41 (the tile's are those of run r38, whose databases are run r36's)
   :header-rows: 1

   * - Corner
     - ``cdm_top``
     - ``cdm_tile``
   * - Slow
     - 3.196 / 3.243 to 3.833 / 3.924
     - 1.770 / 1.747 to 2.216 / 2.222
   * - Typical
     - 2.075 / 2.128 to 2.498 / 2.591
     - 1.128 / 1.121 to 1.402 / 1.429
   * - Fast
     - 1.428 / 1.451 to 1.726 / 1.778
     - 0.756 / 0.752 to 0.937 / 0.966

The clock-tree arcs are held to the same 1% or 5 ps as the other arcs. What
remains between a view and flat timing is the linear reading of each tile's
table between its points, at most 0.6 ps in run r38, so the rule leaves
room for rounding, while a sink counted without its own tree fails it by
far more. The views of run r41 pass at every corner, 336 arcs of the tile
and 813 of the top each, as run r38's and r40's did, while release 1.1's views fail on the falling edge's minimum by 1.764 ns at
the slow corner and 1.131 ns at the typical, and on both edges' minimum by
0.758 and 0.762 ns at the fast corner. The tile's views of run r38 pass
with every clock-tree arc equal to flat timing to 0.1 ps. The views leave
out the driving cell and use the hand-off extraction, so they differ from
the flat figures in section Clocks, which are the ones held to the 4.6 ns
limit. The block has no register on the falling edge. The tile's slow arcs
span its earliest to its latest register, so they bracket the 2.065 ns
median of ``make tile-clock-latency``.

Rebuilding
----------

Everything is built by make from the checkout, with the IHP SG13G2 PDK in
``$PDK_ROOT/ihp-sg13g2`` and the OpenROAD platform files in
``$FLOW_HOME/platforms/ihp-sg13g2``, both read where they lie. The tools are
Yosys with read_slang, OpenROAD with OpenSTA, KLayout, Python 3 and GNU
make. build/ may be a link to a folder outside the checkout.

.. code-block:: text

   make final-tile views-tile    # tile to GDS, then its LEF and Liberty
   make final-top views-top      # top to GDS on the tile's views
   make handoff RUN=r41          # hand-off set of both levels into build/handoff/
   make handoff-views            # LEF and Liberty into views/cdm_tile and views/cdm_top
   make signoff                  # both levels, the sign-off command and our own checks

``make final-top`` builds the tile first where its views are missing. Each
level runs at a fixed thread count (6 for the tile, 12 for the top),
because the results repeat exactly only at the same count. Every stage
writes a checkpoint under build/cdm_tile/ or build/cdm_top/, and a changed
setting reruns only the stages that read it (the physical design notes,
section Stages). The top's global and detailed route take most of its run
time. The route stage's own antenna pass stays off at the top
(``cdm_top_ANTENNA_PASS`` is 0), because on r30 its second route stalled
at 141 violations. The routed ECO runs that pass on its result instead
(flow/eco.tcl). The top's ECO runs twice, and in r32, r34, r36, r40 and r41 its second round left
no antenna net.
``make signoff`` takes hours, and its flow stages alone took 5 h 2 min on
run r38's machine of 15 cores. Every stage writes its time to logs/times.txt, and the stages
that run the detailed router stop and fail past their time bounds, which
``TIME_BOUND_SCALE`` stretches on a slower machine (the physical design
notes, section Run time). ``bash .ci/run`` runs the function checks of
both levels and the tile's flow through placement.

Open items
----------

The top of these notes is that of run r41: run r40's layout with the reset
repairs, whose second ECO round moved the branches of late ``clk``
registers. On its build the sign-off command ends ``SIGNOFF PASS`` with 32
checks passed in its whole run, the kit's extra DRC rules included, and the
tile, whose databases are those of release 1.1, ends ``SIGNOFF PASS`` with
30 checks passed. Flat timing over both levels meets setup and hold at
every corner and mode, and the insertion and skew through both levels are
4.320 ns and 0.632 ns at the slow corner, within 4.6 ns and 0.7 ns (section
Clocks). The top's hold slack at the fast corner is +0.0003 ns at
sign-off, on a scan path from ``u_kin.g_geometry_word[0].word_q[16]`` to
``u_bridge.kind[1]``, both of whose clock branches the second round moved;
it passes, with no margin left. The surviving mutants stay open within both
levels' mutant bars, each listed below and in signoff/pending, and the
buffer at the ``clk`` pin (section Clocks) is open as well.

.. list-table::
   :header-rows: 1
   :widths: 20 56 16 8

   * - Item
     - Figure
     - Limit
     - Run
   * - Top mutant (``mutant:top:29``)
     - The branch of an EVENTS write (offset 2) stuck at 1 survives
       (rtl/top/cdm_ahb_slave.sv line 154). It only loads BRIDGE_COUNT into
       ``u_ahb.bridge_kind``, which every bridge transfer loads anew before
       reading it
     - 26 of 30, 14 of 20
     - r36, r40, r41
   * - Top mutant (``mutant:top:97``)
     - The feeder's ``srst_n`` stuck at 1 survives in the control draw
       (rtl/top/cdm_feeder.sv line 202). The stale ``feed_valid`` can only
       come on the edge that releases the reset, while the tiles are still
       held in their own reset
     - 26 of 30, 14 of 20
     - r36, r40, r41
   * - Top mutant (``mutant:top:102``)
     - ``result_fire`` stuck at 0 for ``res_pose_q`` survives in the control
       draw (rtl/tile/cdm_tile.sv line 258). The top uses the pose index
       only to pick the current-pose minimum, which it takes before any
       later pose's result reaches the min tree
     - 26 of 30, 14 of 20
     - r36, r40, r41
   * - Top mutant (``mutant:top:103``)
     - A tile's ``busy`` stuck at 1 survives in the control draw
       (rtl/tile/cdm_tile.sv line 456). It only holds the datapath and phase
       clock gates open, and every step register is written before it is
       read
     - 26 of 30, 14 of 20
     - r36, r40, r41
   * - Tile mutant (``mutant:tile:108``)
     - ``ctrl_valid[3]`` without its reset survives in the control draw
       (rtl/tile/cdm_tile.sv line 431). The first clock edge in any reset
       loads it from the reset ``ctrl_valid[2]`` before an output can show
       it. The tile's run passes its mutants check with it
     - 26 of 30, 14 of 20
     - r32

The top's drc check passes in runs r32 to r36, r40 and r41 with density not
checked. The top of r32, and so of r34, carries no fill on TopMetal1 or
TopMetal2 (section Power), and the fill of r36, r40 and r41 comes from the same
stage and settings.
