Release 1.1 rebuilt: clock-tree arcs, clock entry and run time
==============================================================

Run r38 is ``make signoff RUN=r38`` on a fresh clone of commit 5402107
(release 1.1 and two document commits) with an empty build folder, on a
machine of 15 cores and 48 GB, with the tile at 6 threads and the top at
12. It serves as the reference for the flow rework, and the views, the
Liberty check and the clock entry of the main line were measured on its
databases. The run built both levels to their final databases and flow
views in 5 h 2 min, and it was stopped in its hand-off step to free the
machine, so its own hand-off and sign-off steps were not run. The hand-off
views below were written from its final databases with the main line's
generator.

Databases
---------

Every database of r38 that run r36 recorded is the same (first eight hex
digits of the MD5): the tile's 6_global c9366600, 9_cts c819822d, 12_eco
d13a3aed and final dfaaae1a, and the top's 6_global 2815a544, 9_cts
3f18e561, 11_route b7e28102, 12_eco 5cd4fb92, 13_eco 4c0bac4d and final
ceda640d.

Flow rework
-----------

The stages below were run again from r38's databases in work trees of the
main line, with the reworked scripts at the same thread counts, and each
gave its database byte for byte (MD5). The tile's final stage also gave the
same netlist (``cmp``) and GDS (``strmcmp``, exit 0).

.. list-table::
   :header-rows: 1

   * - Level
     - Stages run again
     - Scripts read
   * - ``cdm_tile``
     - 6_global, 7_stitched, 8_placed, 9_cts, 10_groute, 11_route with its antenna pass, 11_extract, 12_eco with its antenna pass, 12_final
     - every script of the tile's stages, platform.tcl and rc.tcl among them
   * - ``cdm_top``
     - 9_cts, 10_groute; and from r38's 11_route, 12_eco with its antenna pass, 12_extract, 13_eco with its antenna pass, 12_final
     - cts.tcl (gate balancing and cloning, clock layers), global_route.tcl (functional setup repair, clock layers), eco.tcl (SRAM clock floor, earliest register, port skew), detail_route.tcl, final.tcl

The tile's flow views written by the new flow/views.tcl, which rewrites the
clock-tree arcs, equal r38's byte for byte, so the top's flow reads the
same tile. The top's stages from its first ECO round on were run again
from r38's routed top (11_route b7e28102) with the scripts of commit
4ee7348, at 12 threads: 12_eco 5cd4fb92, 13_eco 4c0bac4d, final
ceda640d, and the final netlist and DEF, all as in r38, and the GDS
equal under ``strmcmp`` (exit 0). Not run again with the reworked scripts: the
top's synthesis to placement (comments only) and its detailed route
(started, stopped to free the machine). The release's clean run covers
them.

Clock-tree arcs
---------------

On r38's final top the hand-off views were written with the new
generator and held to flat timing through both levels, beside release
1.1's committed views, which come from the same database (r36's). The same
was done first on r38's routed top before its ECO, there with both
generators, with the same outcome. The new generator's latency report names the sinks that set each
arc at the slow corner:

.. code-block:: text

   rise -> rise   3.21876 min  network latency u_link3.u_sram/A_CLK
                  3.94175 max  network latency u_kin.g_set[0].g_row[2].rotation_q[29]$_SDFF_PP0_/CLK
   fall -> fall   1.52658 min  network latency u_tile3/clk
                  1.76491      internal clock latency
                  3.29149 min  latency

The falling edge's earliest sink is the pin of ``u_tile3``, chosen for its
whole latency of 3.291 ns, and release 1.1's writer wrote its pin arrival of
1.527 ns. At the fast corner the same happens on both edges (0.70541 ns
network and 0.76198 ns internal for the rising edge).

.. list-table:: ``make check-liberty`` on r38's final top (813 arcs a corner), earliest falling-edge sink (ns)
   :header-rows: 1

   * - Corner
     - Flat timing, earliest fall
     - Release 1.1's views
     - New generator
   * - Slow
     - 3.2910
     - 1.5267, off by 1.7643, FAIL
     - 3.2916, PASS
   * - Typical
     - 2.1573
     - 1.0265, off by 1.1308, FAIL
     - 2.1577, PASS
   * - Fast
     - 1.4635
     - 0.7059, off by 0.7576, FAIL, and the rising edge's 0.7054 against 1.4672
     - 1.4637, PASS

Every other clock-tree arc of both clocks equals flat timing in both views,
and the new views' largest difference is 0.6 ps, where the earliest sink is
a tile register read through the tile's table. The tile's views of r38 pass
at every corner (336 arcs), and ``make check-liberty-case
LIBERTY_CASE=tests/cases/liberty_clock_tree_arc.sed`` fails as it must. Two
faults of the first form of the check were found on these runs and mended:
the clock's falling edge time came in seconds, and an obstacle SRAM
clocked by ``clk`` brought its ``hclk`` pin into ``clk``'s sinks.

Clock entry
-----------

Flat timing over the routed tile and r38's final top (``make clock-tree
FLAT_FROM=flow``), once with the constraints' ``sg13g2_buf_2`` on the pins
and once with an ideal edge (``FLAT_NO_DRIVER=1``):

.. code-block:: text

   slow func: clk pin transition 0.613 ns
   slow func: clk entry 1: tile_clock_trunk_0/A      sg13g2_buf_16  in 0.432 ns (transition 0.620), out 0.747 ns
   slow func: clk entry 1: clock_root_delay18983/A   sg13g2_buf_16  in 0.458 ns (transition 0.629), out 0.742 ns
   slow func: clk at all registers 32076 pins, min 3.809, mean 4.054, max 4.450, skew 0.641 ns
   slow func: clk pin transition 0.000 ns
   slow func: clk entry 1: tile_clock_trunk_0/A      sg13g2_buf_16  in 0.037 ns (transition 0.075), out 0.178 ns
   slow func: clk entry 1: clock_root_delay18983/A   sg13g2_buf_16  in 0.056 ns (transition 0.112), out 0.195 ns
   slow func: clk at all registers 32076 pins, min 3.240, mean 3.482, max 3.887, skew 0.647 ns

The driving cell and the slow edge that it gives the 1.1 mm net take
0.563, 0.303 and 0.158 ns of the insertion at the slow, typical and fast corners
(integration notes, Clocks). The routed top before its ECO gave the same
entry figures.

Run time
--------

Stage times of r38 (logs/times.txt of each level, wall seconds and peak
memory):

.. code-block:: text

   cdm_tile  6_global 289  9_cts 420  10_groute 931  11_route 3321  12_eco 1757  12_final 122
   cdm_top   6_global 382  9_cts 178  10_groute 559  11_route 2356  11_extract 32  12_eco 6374  12_extract 27  13_eco 743  12_final 132

The tile's antenna passes took about 666 s (route stage) and 602 s (ECO),
from the passes' input databases to their logs' last lines. The top's first
ECO round took 6,374 s. Its antenna pass ran from 16:18 to 17:58 with 131
nets to route again, 118 with a new diode and the 13 SRAM clock nets, and
left 3 of 118 antenna nets with 0 router violations, as in r36. Its second
route ran iterations 0 to 2, which rip up and route whole regions, in 77,
58 and 21 s, down to 95 violations, and then stood in iteration 3, the
router's first pass over guide tiles, for 93 of its 96 minutes, ending at 0
violations:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 100% with 95 violations.
       elapsed time = 00:00:20, memory = 3963.89 (MB).
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:53:34, elapsed time = 01:35:40, memory = 4402.14 (MB), peak = 10201.37 (MB)

Thread samples every 30 s (``gdb``, backtraces of all 13 threads) showed
one thread in ``FlexGCWorker::Impl::init``, in
``initNet_pins_polygonCorners_helper``, under ``FlexDR::guideTilesFlow``,
and every other thread waiting, in every sample from 16:25 to the end. The
router writes its log late, so while it stood the log still ended at
iteration 2's first line. The round's database is r36's all the same
(12_eco 5cd4fb92).

Copies of that pass on its own input database (12 threads each), whose
logs also stopped at iteration 2's first line while one thread stood in
the same function:

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Result
   * - 1
     - none
     - stood for 11 min, until stopped
   * - 2
     - a DRC report after every iteration
     - stood for 3 min, until stopped
   * - 3
     - the 13 SRAM clock nets left as routed (118 nets)
     - stood for 10 min, until stopped
   * - 4
     - route ends after iteration 2, DRC report after every iteration
     - iteration 2 in 16 s, route ends with 95 violations against the ECO route's 0
   * - 5
     - router verbosity 2
     - iteration 2 in 18 s, then stood in iteration 3 (``guideTilesFlow`` in the stack) until stopped

So the stand is the first guide-tiles iteration's, not the SRAM clock
nets', and ending the route before it leaves 95 violations, which the pass
must not. The worker's region and net were not found: at verbosity 2 the
router lists each worker's box as it starts, but that part of its log was
still unwritten when the thread stood, and the binary has no debug
information to read the net from the stack. The bounds of the top's first
round (19,200 s) and of the antenna pass (18,000 s) are three times these
times.

The worker of the slow iteration
--------------------------------

The first ECO round, run again from r38's routed top with the reworked
scripts (see Flow rework), stood in the same iteration of its antenna
pass, and its log, once written, shows where the time went:

.. code-block:: text

   [INFO DRT-0195] Start 3rd guides tiles iteration.
       Completing 50% with 95 violations.
       elapsed time = 00:00:21, memory = 9111.84 (MB).
       Completing 60% with 14 violations.
       elapsed time = 00:54:33, memory = 4147.83 (MB).
       Completing 90% with 14 violations.
       elapsed time = 00:54:33, memory = 4147.83 (MB).
       Completing 100% with 0 violations.
       elapsed time = 01:10:04, memory = 4147.83 (MB).

While it stood, ``gdb`` was attached to the router for a moment at a
time, about a dozen times from 20:28 to 20:36, and read the busy thread's stack and,
from the router's memory, the worker's box and the name of the net that it
was routing (the binary has no debug information, so both were found as a
box of four coordinates and a string behind the worker's registers). Every
sample had the thread in ``FlexDRWorker::main``, routing one net by maze
search (``FlexGridGraph::search`` under ``routeNet``), in the same worker:

.. code-block:: text

   route box   727.2 1742.4 2980.8 1800.0 um   (2,253.6 x 57.6 um)
   ext box     725.2 1740.4 2982.8 1802.0 um
   nets seen   net9305 net21345 net11897 net20736 net21397 net21494 net11032

The box lies in channel 2, between the tiles' north edge (y = 1636.7 um)
and the link SRAMs (y = 1893.8 um), under ``u_link0`` to ``u_link2``. The
nets are long east-west nets of the channel, repeater chains such as
``net9305`` from ``place9305`` at x = 1154 um to ``_31689_`` at 798 um
and ``place9304`` at 2107 um, several of them with the pass's new diodes.
The pass over guide tiles builds its workers from the global-route guides
of the nets in each violation (``FlexDR::guideTilesFlow`` in OpenROAD's
detailed router), so a long net's guide gives a worker 2.25 mm long, which
then routes every net inside it again, one after another, on one thread,
while the other workers are long done. The iteration stood twice (54 and 15
minutes), so there were two such workers; only the first was sampled.
r38's samples, with the thread in ``FlexGCWorker::Impl::init`` under the
same pass, fit a worker of that size setting up its design-rule checker
over the nets in its box, but its box was not read then. Fewer violations before that
iteration, or shorter guides in channel 2, might avoid such workers; either
changes the database and was not tried.
