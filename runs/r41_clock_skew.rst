Late clock branches moved in the top's routed ECO
==================================================

Run r41 takes the top of run r40 from its first ECO round on and runs the
second round, the final stage, the hand-off and the top's sign-off again,
with a new step in the second round that moves the branches of late
``clk`` registers to earlier nets of their tree (commits e644992 and
8b9c3d1). The tile, the top's RTL and every stage of the top up to its
first ECO round are r40's: the build folder of r40 was copied, and the
top's 12_eco database is r40's by MD5 (614d20f9). The machine has 15 cores
and 48 GB, and the top's stages ran at 12 threads.

The miss
--------

Flat timing over both levels of r40 put ``clk`` at the top's registers
3.686 to 4.865 ns after the pin at the slow corner, and at the tiles'
registers 3.770 to 4.236 ns: an insertion of 4.865 ns against 4.6 ns and a
skew of 1.179 ns against 0.7 ns. In the flow's own timing of r40's final
database, 270 of the top's registers are clocked after 4.6 ns, and the
latest sit behind kinematics gates that the tree stage hung on a chain of
four delay buffers. The lines below come from a scratch OpenROAD session on
r40's final database and slow-corner parasitics that walks the drivers
above each clock gate; it is not part of the flow:

.. code-block:: text

   GATE u_kin.g_geometry_word[5].u_word_gate.u_gate n=18 clk_in 4.414 regs min 5.065 max 5.108 | delaybuf_17_clk <- delaybuf_20_clk <- delaybuf_19_clk <- delaybuf_21_clk <- wire19064 ...
   GATE u_kin.g_set[0].g_row[0].u_rotation_gate.u_gate n=48 clk_in 4.261 regs min 4.892 max 4.909 | clkbuf_leaf_8_clk <- delaybuf_20_clk <- delaybuf_19_clk <- delaybuf_21_clk ...
   GATE u_kin.g_geometry_word[1].u_word_gate.u_gate n=32 clk_in 3.982 regs min 4.629 max 4.651 | delaybuf_20_clk <- delaybuf_19_clk <- delaybuf_21_clk ...

(flow timing reads about 0.2 ns later than flat timing, since its inputs
carry the SDC's driving cell). The tree stage's balancing had stopped
moving these gates up because the nets above them had no room for another
load (``registers 0.337 ns after the free median, next step 0.256 ns, 7
loads above`` in the tree stage's log).

The step
--------

The second ECO round now holds every register of ``clk`` to a window of
0.6 ns after the level's earliest register at the slow corner
(``cdm_top_CLOCK_SKEW_TARGET``). For each later register, the leaf, a tree
buffer, the clock gate or a tree buffer above the gate moves to an ungated
tree net that drives only tree buffers and gates, has fewer than 8 loads
and whose driver lies within ``cdm_top_CLOCK_SKEW_REACH``, landing its
registers nearest the middle between the clock's mean arrival and 0.05 ns
inside the window.

Three layouts of the round were made on r40's first-round database. Each
was judged by ``make clock-tree FLAT_FROM=flow``, flat timing over both
levels on the flow's final netlists and parasitics:

.. list-table:: Second ECO round on r40's first-round database (slow corner)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Round
     - Moves
     - Round's estimate, latest register
     - Flat insertion
     - Flat skew
   * - r40 (no step)
     - 0
     - 5.101 ns (before the moves)
     - 4.865 ns
     - 1.179 ns
   * - Reach 650 um, changed nets left on their extracted wires (not committed)
     - 9
     - 4.460 ns
     - 4.557 ns
     - 0.870 ns
   * - Reach 300 um, changed nets estimated after each pass (commit e644992)
     - 16 in 3 passes
     - 4.459 ns
     - 4.318 ns
     - 0.631 ns
   * - The same with the hold margin of 0.08 ns (commit 8b9c3d1)
     - 16 in 3 passes
     - 4.459 ns
     - 4.320 ns
     - 0.632 ns

In the first layout the step joined branches to trunk nets of the register
tree up to 645 um away. ``delaybuf_17_clk``, moved onto
``clknet_2_1_0_clk_regs``, made that net 0.43 pF with 0.37 pF of wire, and
its input came 0.3 ns later than the round's estimate; the SRAM clock pins
of ``u_link1`` and ``u_obs2`` below the same trunk came 0.28 ns later than
in r40. The round's own estimate had read 4.460 ns because a net that
keeps its name keeps its extracted wires in the estimate, and those have no
wire to the new load. From commit e644992 the nets that a move changes are
taken out of the extracted files and estimated after each pass, and the
reach is 300 um. Its moves:

.. code-block:: text

   eco: pass 0, clk registers 5360, earliest 3.871 ns, mean 4.193 ns, latest 5.101 ns (u_kin.g_geometry_word[5].word_q[16]$_DFF_P_/CLK), skew 1.231 ns
   eco: clk register u_kin.g_geometry_word[5].word_q[16]$_DFF_P_/CLK at 5.101 ns: u_kin.g_geometry_word\[5\].u_word_gate.u_gate (registers 5.060 to 5.101 ns) moved from delaynet_17_clk to clknet_3_3_1_clk_regs (driven by clkbuf_3_3_1_clk_regs, 260 um away), -0.810 ns estimated
   ... 12 more moves in pass 0: the gates of geometry words 0 to 4 and their copies, the capsule gate's first copy, the origin gate of set 0 row 0, two leaves of the register tree and the CORDIC step gate
   eco: pass 1, clk registers 5360, earliest 3.871 ns, mean 4.149 ns, latest 4.659 ns (u_kin.g_set[0].g_row[0].rotation_q[32]$_SDFF_PP0_/CLK), skew 0.788 ns
   ... 2 moves in pass 1: the rotation gate of set 0 row 0 and the leaf clkbuf_leaf_8_clk over the rotation gate of set 1 row 2
   eco: pass 2, clk registers 5360, earliest 3.871 ns, mean 4.141 ns, latest 4.459 ns (u_kin.g_multiplier[1].u_multiplier.rows_q[48]$_DFF_P_/CLK), skew 0.588 ns
   eco: 16 clock tree branches of late registers moved

The second layout met the clock targets but missed hold at sign-off. Its
sign-off run was stopped once its timing had been judged (26 of 32 checks
reported, 25 passed):

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 247 s
           fail hold/func/fast_1p32V_m40C: -0.021534 ns (at least 0), u_kin.g_geometry_word[0].word_q[15]$_DFF_P_/Q to u_kin.g_geometry_word[1].word_q[26]$_DFF_P_/SCD; 10 of 12807 endpoints miss, by 0.1293 ns in all

The ten endpoints are scan paths between geometry word registers, and the
flow's final timing found the same ten. The round had repaired hold to
+0.031 ns on its estimate with its margin of 0.03 ns; the capture
register's clock came out of routing 0.276 ns after the launch register's
at the fast corner. The margin of the second round is now the first
round's, 0.08 ns: the round put in 82 hold buffers (33 before) and routed
185 nets again (90 before), in 664 s, with 0 router violations and its
antenna pass taking 5 nets to 0.

Build
-----

.. code-block:: text

   cdm_top   13_eco 680  12_final 71   (reach 650 um, changed nets on their extracted wires)
   cdm_top   13_eco 776  12_final 89   (reach 300 um, hold margin 0.03 ns)
   cdm_top   13_eco 664  12_final 78   (hold margin 0.08 ns, the layout below)

Before the runs, the copied build's outputs were touched by ``make -t`` in
stage order, since the checkout was new and the content of every input up
to the first ECO round was r40's. The final database (13_eco 9b9878b7,
final 59544a0b) passes the layout check at 52.0% utilization (cells
739,314 um2, SRAMs 636,512 um2), with the channels and macro places of r40.
The shift simulation passes all 96 chains of the top, the four-state run
finds no output unknown after reset (14 known), and ``make check-liberty``
passes on the hand-off views of commit 8b9c3d1 (tile 336 and top 813 arcs
at every corner, 0 off). The abstract of the top is r40's byte for byte.

Sign-off
--------

``signoff run signoff/cdm_top.toml -j 8`` on this build, the kit's extra
DRC rules included, took 2,812 s, with the tile's passed run of r40 as the
black box of LVS:

.. code-block:: text

   figures: bench_current_flags_cycles=1557 bench_all_flags_cycles=10624 bench_cycles=42529 synth_cells=23460 die_area_um2=9.3107e+06 core_area_um2=9.1719e+06 cell_area_um2=7.3931e+05 wire_length_um=3.7991e+06 power_mw=250.63 period_ns=7.3529 setup_slack_ns=0.1193 hold_slack_ns=0.000304 timed_endpoints=30152 exceptions=14 excepted_endpoints=1524 max_delays_ns=7.3529
   SIGNOFF PASS cdm_top: 32 passed; not applicable: frozen, faults

Its record check passed on r40's figures in runs/signoff.csv, which lie
within 2% of these. r41's figures were then written by the command itself
in two runs of the checks that give them, each in a folder of its own
(``--only design,bench,size,routing,power,slack,exceptions,parasitics,record
--record`` and ``--only constrained,placement,corners,record --record``,
556 and 172 s). Port skew at the slow corner is 0.227 ns for ``clk``
(limit 0.5 ns, ``u_joint.write_data[18]`` at 4.202 ns against a mean of
3.974 ns) and 0.389 ns for ``hclk`` (limit 0.6 ns). The mutant checks catch
29 of 30 and 17 of 20 with the four survivors of signoff/pending. The
static drop of the top's grid is 1.47 mV (VDD) and 1.44 mV (VSS), as in
r40, so ``make ir-sum`` gives 0.287% and 0.256% and passes.

The fast corner's hold slack, +0.0003 ns, is the scan path from
``u_kin.g_geometry_word[0].word_q[16]`` to ``u_bridge.kind[1]``, whose
launch and capture branches both moved (the capture register's clock
0.293 ns after the launch register's in flat timing). The round's estimate
had put it at or above its margin of 0.08 ns, so the moved clock nets read
up to about 0.08 ns off their routed delay there. It passes with no margin.
A third round on the second round's extracted wires was not tried.

Flat timing over both levels
----------------------------

``make flat-timing`` and ``make clock-tree`` on the sign-off netlists and
parasitics of both levels pass:

.. code-block:: text

   flat slow func: setup 0.119, hold 0.164, insertion 4.320 skew 0.632, sram skew 0.632: PASS
   flat typ func: setup 2.015, hold 0.070, insertion 2.792 skew 0.423, sram skew 0.423: PASS
   flat fast func: setup 2.592, hold 0.000, insertion 1.922 skew 0.306, sram skew 0.306: PASS

and the shift mode passes at every corner (hold as in the functional mode,
setup 5.202, 6.104 and 6.607 ns).

.. list-table:: ``clk`` arrival after the pin at the slow corner (ns)
   :header-rows: 1

   * - Registers
     - r36
     - r40
     - r41
   * - Top's own (5,360)
     - 3.809 to 4.450
     - 3.686 to 4.865
     - 3.688 to 4.320
   * - Tiles' (4 x 6,679)
     - 3.814 to 4.306
     - 3.770 to 4.236
     - 3.770 to 4.236
   * - SRAM clock pins
     - not listed
     - 3.757 to 3.978
     - 3.758 to 3.987
   * - Skew with the SRAM pins
     - 0.646
     - 1.179
     - 0.632

From an ideal edge at the pin (``FLAT_FROM=flow FLAT_NO_DRIVER=1``) the
insertion is 3.778, 2.498 and 1.768 ns at the slow, typical and fast
corners, 0.542, 0.294 and 0.154 ns less than with the constraints'
``sg13g2_buf_2``.

Rebuild with the reworked script
--------------------------------

Commit 0609e14 only puts the branch move of both steps of the second round
into one procedure. The round run again at that commit on a copy of the
same build (``make build/cdm_top/13_eco.odb``, 667 s) gave the database of
the layout above byte for byte (13_eco 9b9878b7), so the final stage and
every figure above stand for that commit too.

Bench
-----

Commit 0dcd53b puts the opening lines of the top bench's two reset sweeps
into one task and changes nothing else. The sign-off command's function
checks on it (``--only lock,design,bench,coverage,mutants``, 555 s) pass
with the figures of the whole run above: bench 16 of 16 (1,557 and 10,624
cycles), mutants 29 of 30 and 17 of 20 with the same four survivors. The
whole run above used the bench of commit 8b9c3d1.

Not run
-------

``make signoff`` was not run as one target: the top's stages from its
second ECO round on, the hand-off and every sign-off step ran one by one on
the same build, and the tile's steps were not run again, since its
databases are r40's.
