Magdalena-CDM specification
===========================

Magdalena-CDM is the capsule distance monitor of a collaborative-robot safety controller. Once in every 8 kHz servo cycle it turns the seven joint angles of the arm into world-frame capsules for its eight links, for the current pose and for seven predicted braking poses. Four solver tiles then compute the clearance between every link capsule and up to 128 obstacle capsules. A min tree keeps the smallest clearance of each link and raises slow and stop flags for the lockstep safety MCU to the east.

The block is hardened in IHP SG13G2 at 136 MHz. It has two levels: the solver tile ``cdm_tile``, hardened once and placed four times, and the top ``cdm_top``, which holds the nine SRAMs, the kinematics, the feeder, the min tree and the interfaces. The ports, registers and the outcome of every collision of requests are specified in the Magdalena-CDM interface document. This document gives the function, the arithmetic, the floorplan and the clocking.

Servo cycle
-----------

A servo cycle starts at ``joint_tick``. In normal operation the cycle runs as follows.

#. Before the tick the MCU sends the joint set over the joint interface: seven words of angle and rate, and four words of link speeds. The tick copies the set into shadow registers in the cycle after it. A configuration that was committed over AHB before the tick takes effect at the same edge.
#. The kinematics computes sine and cosine of each angle and walks the chain of joints. It writes the eight link capsules of pose 0 into the link capsule buffer first, because the current-pose flags are due early.
#. It then computes the seven braking poses. Pose k uses each angle advanced by its joint rate times a programmed coefficient C_k.
#. For each pose the feeder loads the eight link capsules into the tiles (tile i takes links 2i and 2i+1) and then streams the active obstacles to all four tiles at once.
#. Each tile computes two pairs per obstacle and returns one clearance per pair, tagged with its link and pose.
#. The min tree keeps, for each link, the running minimum over pose 0 and over all poses, and compares both against its slow and stop thresholds.
#. The east registers update after pose 0 (current pose) and after pose 7 (all poses), and hold their values until the next update.

The servo period is 17,000 cycles of ``clk``. The tiles are idle for the rest of the period, and their clocks are gated off.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The budget below is for ``MULTIPLIERS`` = 6 and 128 obstacles. A tile retires one pair every 5 cycles, so one obstacle (two pairs) every 10 cycles and a pose every 1,280 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles of ``clk``
   * - Pose 0 kinematics, tick to last capsule written
     - 180 at most
   * - Link load into the tiles
     - about 40
   * - Obstacle stream, 128 obstacles
     - 1,280
   * - Tile drain, min tree and east registers
     - about 100
   * - Current-pose flags after the tick (limit 1,800)
     - 1,556 in the workload run
   * - Poses 1 to 7, kinematics overlapped with solving
     - 7 x 1,290
   * - All-pose flags after the tick (limit 16,000)
     - 10,625 in the workload run

The kinematics of each joint frame waits on the frame before it, so pipelining cannot shorten pose 0. At 5 multipliers the stream takes 1,536 cycles, and with the measured tile latency of about 105 cycles the current-pose flags would come about 1,830 cycles after the tick, over the limit. So ``MULTIPLIERS`` is 6. At 8 multipliers the stream takes 1,024 cycles. The measured figures are in the README with their runs.

Arithmetic
----------

Positions are signed 16-bit numbers with an LSB of 0.25 mm, so the reach is about plus or minus 8.2 m. Angles are unsigned 16-bit fractions of a turn. Rotation terms are signed Q2.14, and the clamp parameters s and t of the solver carry 12 fraction bits. Every product is rounded to nearest with ties away from zero into its destination format. The Python model in model/ is bit-exact with the RTL, and the testbenches compare the two.

.. include:: spec/kinematics.rst

.. include:: spec/tile.rst

.. include:: spec/top.rst

Clocking and resets
-------------------

``clk`` (136 MHz, 7.3529 ns) drives the compute logic of the top, the compute ports of all nine SRAMs and the four tiles. ``hclk`` (50 MHz, 20 ns) drives only the AHB side and port A of the four obstacle SRAMs. The two clocks are asynchronous. In the shift mode both run at 50 ns and every scan chain stays within one clock.

The insertion delay of ``clk`` must stay within 4.6 ns through both levels, to match the safety MCU and the encoder interface, and its skew within 0.7 ns over the registers of both levels. The routed tile clocks its registers about 2.0 ns after its pin at the slow corner (median 1.991 ns without a driving cell, run r30), well above the 1.5 ns first planned for it, so the top must reach the tile pins within about 1.9 ns. A balanced trunk of its own on Metal4 and Metal5 takes the clock from the port to the four tile pins, which it reaches together at about 1.4 ns. The tree builder clocks the top's own registers, and buffers at the root of that tree, or at the root of the trunk where the top is the later one, bring the two medians together. Each clock gate is moved up its tree until its registers come no later than the free registers. The SRAM clock pins are joined to the tree one buffer above the registers near them, so they are clocked early inside the skew window, because their inputs need 0.70 to 0.99 ns of hold at the slow corner, which is more than a flip-flop's clock-to-output, and their reads take up to 5.6 ns. Delay cells cover the rest of the hold.

Each reset is asserted asynchronously and released through a two-flop synchronizer in the top. The tiles take the top's synchronized compute reset. Registers that drive SRAM pins take no asynchronous reset. They are cleared by a copy of the reset that is asserted and released on the port's own clock, so a write that has been issued completes whole.

Clock gates are explicit in the RTL, and the scan chains are stitched after placement. Both are described with the test ports in the interface document.

Floorplan
---------

The outline is a rectangle twice as wide as it is high. The four tiles sit in a row along the south edge, west to east, with channels of at most 25 um between them. The band north of the tiles holds the SRAMs and the top's logic. Tiles route signals on Metal1 to Metal4 and use Metal5 for power. The top routes signals on Metal1 to Metal5 and builds its grid on Metal5 and TopMetal1. TopMetal2 belongs to the chip.

The SRAMs have their pins on Metal2 along their south edge and block Metal1 to Metal4 over their area, so they stand in rows whose pin edges face logic channels, all with pins south. Row A runs along the core's north edge from its west end: ``u_geom``, then ``u_obs0`` to ``u_obs3``. Channel 1 lies under row A and holds the obstacle SRAMs' capture registers and their port A write registers, with the write bus from the AHB slave and the read data towards the feeder. Row B lies under channel 1: ``u_link0`` to ``u_link3``, spread over the core's width with equal free spaces of at least 150 um at both ends of the row and between its SRAMs. Channel 2, between row B and the tiles, faces the link SRAMs' pins and the tiles' pins, and holds the AHB slave, the joint interface, the kinematics, the feeder, the min tree and the east registers. The two channels also meet at both ends of the band, west of row B and east of it, where the logic uses the full height of the band.

The spaces in row B carry the obstacle read data (128 signals) from channel 1 to the feeder and the obstacle SRAMs' write bus from the AHB slave, with their clocks and controls, on Metal2 and Metal4: each space of at least 150 um gives over 300 tracks a layer, and one lies within half an SRAM's width of each obstacle SRAM. The three spaces between the SRAMs hold no cells. The link SRAMs are written by the kinematics and read by the feeder, both in channel 2, so none of their about 550 signal pins needs a way across a row. The AHB, joint, reset and test pins are on the west edge and the east outputs on the east edge, all below row A, which covers the north end of the west edge. The scan ports of each tile's 20 chains are on the edge nearer that tile (tiles 0 and 1 west, tiles 2 and 3 east), so that no scan net runs along the whole band.

This arrangement replaces a first one with three rows, two of them back to back at the band's west end (run r11 in runs/). There the channel under the rows was 47 um high and had to carry every net from the west pins to the logic east of the rows and to the tiles; global routing did not converge.

Channel 1 is 50 um high, enough for the obstacle SRAMs' registers and their hold delay cells and for the horizontal wires from their pins to the spaces in row B, and low enough that the placer cannot fill it with logic that would then need the spaces; soft blockages keep global placement out of it and out of the space above row B's SRAMs, so that no clock or signal net runs round a link SRAM. Channel 2 takes the rest of the band, about 240 um. The registers on the SRAM pins (the capture flip-flop of every DOUT bit and the register that drives each input pin, where it serves one SRAM) are fixed in the rows under their pins before global placement, so that the SRAM pins' nets stay short and no wrapper's nets cross the band.

The feeder's broadcast register drives a second register stage for each half of the row. Each of those drives the same bit of two tiles, whose pins lie about 1,000 um apart, so the longest wire in a cycle runs about 1,000 um, which the slow corner allows with repeaters.

The static IR drop limit of 3% a rail is split evenly: 1.5% inside the tile and 1.5% in the top's grid down to the tile's pins.

In each tile the operand registers and the multiplier pipeline registers are placed by a script in bit-ordered slices before global placement, and the rest of the logic is placed around them. These registers must stay within 2 um of their sites after routing.

Main sizes
~~~~~~~~~~

The plan started from about 3,000 scan flip-flops a tile at 63.5 um2 and about 10 um2 for every other cell, or about 20 um2 a cell. At 58% that gives a tile core of 16,000 x 20 / 0.58 = 552,000 um2 (about 690 x 800 um). The utilization of the tile is its standard-cell area over its core. The utilization of the top is its standard-cell area plus the SRAM area over the core less the tile footprints, with a target of 52%. The first synthesis gave 69,286 cells for the tile and 23,796 for the top's own logic. After a rework of the tile's storage and pipelining the tile is 44,648 cells (657,761 um2, 6,235 flip-flops) and the top 22,344 cells, Mapping the adders as prefix trees, which the tile's sums need at this clock, took the tile to 50,565 cells (706,000 um2) and the top to about 23,500. The planned sizes are therefore corrected to about 51,000 cells a tile and 23,500 for the top. The one-hot read copies of run r19 took the tile to 49,361 cells. Synthesis then mapped every module for its own least delay, because the delay target never reached ABC; mapped to the clock period, the tile is 46,200 cells (45,700 without buffers and ties, run r30), within the sign-off bar of 48,000 and above the locked ceiling of 32,000. Each core is sized for its routed cells at its utilization target (58% for the tile, 52% for the top), within the outline goals of 1,681,000 um2 for the tile die and 9,418,000 um2 for the top die. The derived outlines are given in the physical design notes.

RTL freeze
----------

The RTL is frozen at commit 1ba5283, after the changes that the placed and routed runs called for (the tile's p normalizer and reset retiming, and the pipelining of the top's kinematics, joint interface, min tree and east clear). A later change to rtl/ needs a reason from a report, a review or a failing test, given in its commit and in the design review table. Seven changes have been made since. The geometry range fault is now masked in the cycle of a bank swap, because the gate-level runs of the routed top failed on a one-cycle fault pulse at the first commit. The tile's chain elements read the link registers and the ring through their own one-hot copies of the select and ring index, because the placed tile missed setup by 1.112 ns on the operand selection. The clock gates inside the kinematics take the free clock with the kinematics enable folded in, because two gates in series clocked the top's registers 1 ns late. Every clock gate in front of registers with an asynchronous clear is also open during that reset, because a reset asserted from power-up has no edge in simulation and the tile kept stray job bits from a random start. The kinematics registers its own start from the control's launch, because the shared start reached the enables of its inner gates 0.230 ns late. The kinematics busy output is read as STATUS bit 6, because it was left open and a mutant that kept the unit busy longer survived. The tile's operand selects take their own registered copies of the link bit and of the window phase, because the shared bits set the tile's worst setup paths. All seven are listed in the design review under Changes after RTL freeze.
