Sign-off's corner capacitance in the flow, a routed ECO on both levels
======================================================================

Run r31 rebuilt both levels from the flow of commit 14e7c2c: the tile at
6 threads from its tree stage on (synthesis to detailed placement equal
to r30's, whose inputs did not change), the top at 12 threads from
synthesis, on the tile of r31. A second build of the tile from the same
flow, in a folder of its own, gave the same ECO database, netlist, DEF and
views byte for byte. The whole sign-off command ran on each level with
``--record``, then the project's own checks.

Why the flow and sign-off disagreed
-----------------------------------

Sign-off extracts the routed wires once and times the slow corner with
1.12 times their capacitance and the fast corner with 0.88 times (the
unit lines of its corner parasitics). The flow timed both corners at
nominal capacitance: r30's routed tile read -0.163 ns in the flow's own
final report and -0.689 ns at sign-off, and its repairs stopped short of
the paths that sign-off failed. The tile's worst path, from the link read
``g_read[0]`` into ``g_mul[4]``'s operand register, is short in logic (3.9
ns with ideal wires after synthesis, whatever ABC's delay target between
6.0 and 7.353 ns) and long in wire: size-1 gates drove 40 to 113 fF.

The estimates of the tree and global-route stages, the extracted
parasitics of the routed ECO and the final report now take sign-off's
scale per corner. On r30's routed tile the ECO's first report read
-0.689 ns and -3.273 ns in all, sign-off's figures.

Routed ECO trials on run r30's databases
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Tile, repairs with no setup margin, sliced registers free
     - 12 sliced registers upsized in place overlapped their neighbours (DPL-0033)
   * - Tile, sliced registers marked dont_touch
     - repair stopped: a buffer before a dont_touch input (RSZ-3006)
   * - Tile, sliced registers given their own cells back after the repairs, whole global route
     - the global route stopped on congestion (GRT-0116)
   * - Tile, incremental global route, changed nets with no estimate
     - 870 nets routed again, 0 violations, 1 antenna net (mended by the antenna pass)
   * - Tile, changed nets estimated from placement, no setup margin
     - repair ended at +0.033 ns; the routed result read -0.342 ns in the flow's final report and at sign-off (``--only slack``: 2 of 13,390 endpoints), the operand path's new buffer and nets being longer once placed and routed
   * - Top, whole global route, slew, hold and setup repair
     - 2,307 nets routed again; 300 violations (260 Metal4 shorts) after ten passes
   * - Top, incremental global route, slew, hold and setup repair
     - 2,280 nets; 50,812, 10,596, 8,410, 2,248, 1,531, 1,222, 1,016 and 973 violations in eight passes; stopped

The flow keeps the last two lessons: setup is repaired with the level's
margin, and the top's ECO repairs timing only (its sign-off electrical
item passes without slew repair).

Tile
----

.. list-table::
   :header-rows: 1

   * - Tile
     - r30
     - r31
   * - Global route, slow corner, estimated (test controls free)
     - -0.019 ns (nominal capacitance)
     - -0.447 ns (sign-off's capacitance)
   * - Routed ECO
     - none
     - before: -0.590 ns (test controls free), -0.028 ns functional; 154 slew repairs (78 resized, 69 buffers), 11 hold buffers, 47 resized and 12 buffers for setup (+0.075 ns estimated), 6 of 987 sliced registers given their cells back, 561 nets routed again with no violation, 1 antenna net mended by the pass; 9.3 minutes
   * - Setup, slow corner (sign-off)
     - -0.689 ns, 28 endpoints
     - +0.156 ns
   * - Hold (sign-off)
     - +0.058 ns
     - +0.075 ns
   * - Routed utilization
     - 58.1%
     - 59.1%
   * - Power, workload
     - 54.3 mW
     - 54.8 mW
   * - Sign-off verdict
     - 25 passed; slack open
     - SIGNOFF PASS, 29 passed

The first whole run of r31's tile failed rebuilt, since the hand-off
views had not been built yet, and record, whose figures were r30's; the
second, with the views rebuilt and ``--record``, ended SIGNOFF PASS.
Cells 46,200, die 1003.68 x 1625.40 um, as in r30.

Top
---

The top's first build of r31 (r31a) showed that the clock wire estimate,
set without a corner after the layer values had become per corner, took
the technology file's Metal5: the tree stage estimated the tiles' pins
1.28 ns after the port, where each corner's values give 2.11 ns, and the
routed top clocked its registers at a median 0.65 ns later than estimated
and its kinematics multipliers at up to 4.719 ns. The clock wire is now
set per corner. r31b is that top with a routed ECO that repairs timing
only, and r31c, the result, adds the antenna pass to the ECO; both levels
were built again in the main checkout by make from commit 14e7c2c, the
tile's ECO, netlist, DEF and views equal to the first build byte for byte.

.. list-table::
   :header-rows: 1

   * - Top
     - r30
     - r31a
     - r31b and r31c
   * - Die
     - 4282.08 x 2139.48 um (9,161,268 um2)
     - 4313.28 x 2158.38 um (9,309,804 um2, goal 9,418,000)
     - same
   * - Antenna nets at global route, after detailed route
     - 178, 217
     - 0, 100
     - 0, 112; 121 after the ECO's route, 2 after its antenna pass (r31c)
   * - Router violations
     - 0
     - 0
     - 0 after the first route and after the ECO's
   * - Routed ECO
     - none
     - none
     - 25 clock buffers beside distant clock pins, 173 hold buffers, 1 resized for setup, 648 nets routed again, 3.3 minutes; the antenna pass (r31c) 5 minutes
   * - Setup, slow corner
     - -0.571 ns (18 endpoints)
     - -0.091 ns (flow)
     - passes (sign-off)
   * - Hold, fast corner
     - -0.156 ns (58 endpoints)
     - -0.018 ns (flow)
     - -0.011 ns on 1 endpoint (r31b), -0.013 ns on 3 (r31c), sign-off
   * - Clock slew, typical
     - 271.89 ps on 21 pins
     -
     - passes
   * - hclk port skew
     - passes
     -
     - 0.6015 ns (r31b) and 0.6085 ns (r31c) against 0.6, 6 and 7 of 524 port registers
   * - Routed utilization
     - 54.2%
     - 
     - 52.3%

A trial after r31c (r31d, not kept) gave the top's ECO a second round and
a step that clocks late port registers from one level higher in their
tree. It moved 13 registers in the first round and 25 in the second, and
the second round's antenna pass left no antenna net, but the routed result
read hold -0.138 ns and setup -0.021 ns in the flow's report, and its
latest register came at 4.892 ns. The paths of that hold miss were not
read. The flow stays at one round, without the step.

Sign-off and the project's own checks
-------------------------------------

The tile's whole run of the main checkout's build ends ``SIGNOFF PASS``
(29 passed). The top's first whole run of r31c passed 25 checks and left
slack, clocks and antenna open; its drc deck was ended by the machine
(klayout exit -9) while both levels' decks ran side by side, and its lvs,
levels and power items looked for the tile's run before that had ended.
The top was run whole again once the tile's run had passed, and ended
``SIGNOFF OPEN`` with 28 checks passed, drc (27 minutes), lvs, levels and
power (251.55 mW, the tiles counted by their own run) among them; slack,
clocks and antenna stay open. ``make ir-sum`` adds 0.287% on VDD and
0.256% on VSS over the levels.

.. code-block:: text

   flat slow func: setup 0.072, hold 0.124, insertion 4.516 skew 1.116, sram skew 1.116: FAIL (skew, sram_skew)
   flat typ func: setup 1.897, hold 0.039, insertion 3.009 skew 0.827, sram skew 0.827: FAIL (skew, sram_skew)
   flat fast func: setup 2.521, hold -0.013, insertion 2.122 skew 0.616, sram skew 0.620: FAIL (hold)
   flat fast shift: setup 6.538, hold -0.013: FAIL (hold)

Scan shift passes on every chain (tile 20 of 20, top 96 of 96), the
four-state run finds every control output known after reset (6 of 6 and
14 of 14), and the layout check passes on both levels (tile 59.1%, top
52.3% routed, channels 19.68 to 20.16 um, 0 of 980 sliced registers off
their sites). ``make check-liberty`` passes on the tile's three views and
fails on the top's: 19 arcs of 10 tile scan inputs are missing from the
written Liberty, and rst_n's recovery arc reads 0.209 ns low at the slow
corner.

Not run or not checked
----------------------

The tile's placement and everything before it were not run again, since
their inputs did not change. The r31b top's sign-off run was stopped
during its drc. The paths of r31d's hold miss were not read. The hold
miss of 13 ps and the hclk port skew of 8.5 ps were not mended.
