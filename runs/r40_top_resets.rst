Top laid out again with the reset repairs
=========================================

Run r40 lays the top out again from the repaired RTL of commit 051a11c,
on the tile of run r36, on a machine of 15 cores and 48 GB with the tile at
6 threads and the top at 12. The repairs change four modules' resets and
crossings (design review, Changes after RTL freeze):

- the active-bank bits of both sides take no reset, and a side takes them
  from the other only when that side is ready,
- the readback's issued flag clears when a fabric reset withdraws its
  request,
- the compute side's readback and count hold registers take no reset and
  load on a finish only,
- the fabric side ends a transfer in its wait states with ERROR when it
  takes ``hresetn``, and its copies, staged registers and FAULT_SEEN take
  the clocked reset.

Each fault has a directed test in the top bench that fails on the RTL
before the repair (commit 01a7037) and passes after it:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Bench run
     - Case
     - On commit 01a7037
   * - ``test=reset_both``
     - Six orders of overlapping resets, then a registers-only commit and a servo cycle
     - ``both resets, hresetn released first: STATUS 00000802, expected ready 1 configured 0 pending 0 banks 11 fault 1000`` (five of six orders fail)
   * - ``test=reset_fabric``
     - hresetn 2 to 4 cycles into a word 0 read, then another word 0 read
     - ``word 0 read of capsule 28 hung, 0 cycles after hresetn fell 3 cycles into a word 0 read``
   * - ``test=reset_compute``
     - rst_n swept over the wait states of a word 0 and a CYCLE_COUNT read
     - ``word 0 read, rst_n falling 143.0 ns into 10 data cycles: OKAY with 00000000, expected ERROR or OKAY with fe1cf803``
   * - ``test=reset_fabric``
     - hresetn swept in 3 ns steps over a BASE_SLOW read, a CYCLE_COUNT read, a geometry write and a word 0 read
     - ``BASE_SLOW read, hresetn falling 1.5 ns after the edge before its address phase: OKAY with 00000000, expected ERROR or OKAY with 0000a5c3``

The order "rst_n first, released while hresetn is still low" passes on the
old RTL too, and the sweep of a geometry write cannot tell a write that was
made from one that was not, which the interface allows. The twelve bench
runs take 35 s together (23.8 s before the new tests).

Build
-----

The tile was built from synthesis on a clean checkout of commit 01a7037
with an empty build folder. Its databases are those of run r36 by MD5
(6_global c9366600, 9_cts c819822d, 10_groute 15bfa554, 11_route 72cd47fd,
12_eco d13a3aed, final dfaaae1a), and its hand-off LEF, Liberty, netlists
and SDC equal release 1.1's; its GDS and SPEF differ only in their dates.
The top was then built from synthesis in the same folder with the RTL of
commit 051a11c; the commits up to 88090f9 change only documents and the
bench, which no flow stage reads.

.. code-block:: text

   cdm_tile  1_synth 41  6_global 185  8_placed 29  9_cts 227  10_groute 740  11_route 2275  12_eco 999  12_final 75
   cdm_top   1_synth 27  6_global 186  8_placed 29  9_cts 133  10_groute 483  11_route 1793  12_eco 1946  13_eco 605  12_final 78
   cdm_top   13_eco 563  12_final 74 (second time, below)

The repaired logic is slightly larger, so the core, which is sized from the
scan netlist's cell area, came out one 0.48 um step wider (die 4313.76 x
2158.38 um against 4313.28 x 2158.38 um), and the link SRAM ``u_link3``
moved 0.48 um east. The top's first route ended at 0 violations. The first
ECO round's antenna pass took 123 antenna nets to 5 in 1,556 s, and the
second round's pass took the last 5 to 0, with 0 router violations in every
route. The layout check passes at 51.9% utilization (cells 737,975 um2,
SRAMs 636,512 um2, core less tiles 2,646,366 um2), with channels of 19.68 to
20.16 um west of the tiles, the shift simulation passes all 96 chains of
the top and all 20 of the tile, and the four-state runs of both levels
find no output unknown after reset (14 of the top's outputs known, with
the bank bits and hold registers now without reset).

Port skew of the scan chains' end registers
-------------------------------------------

The top's first sign-off run on this layout, started before the tile's own
run had passed, failed one item and could not judge another:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 592 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.53852 ns (at most 0.5), u_min_tree.result_clear[0][6]$_DFF_P_/CLK at 4.535, mean 3.996; 1 of 350 port registers over
   ERROR lvs          13 of 14 items passed, 986 s
           error inside/cdm_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The late register is the head of scan chain 80, which sign-off counts as a
port register of ``scan_in[80]`` in the functional mode. The ECO's second
round held only the functional ports' registers to its window (333 of them
for ``clk``), so it never saw that one. From commit f3af40a it counts the
scan ports' registers too. The round was run again on the same first-round
database (``make final-top``, with the tile's and the top's earlier stages
left as they were, since the change runs only where a port skew target is
set, which is the top's second round alone). It found 350 ``clk`` port
registers, moved the branch of the chain head by 0.397 ns in its own
estimate and routed 25 nets again:

.. code-block:: text

   eco: clk port registers 350, mean 4.026 ns, latest 4.761 ns (u_min_tree.result_clear[0][6]$_DFF_P_), skew 0.735 ns
   eco: clk leaf clock_split22322 (registers up to 4.761 ns): clkbuf_6_22__f_clk_regs moved from clknet_5_11_0_clk_regs to clknet_3_2_0_clk_regs (driven by clkbuf_3_2_0_clk_regs, 612 um away), -0.397 ns estimated
   eco: clk port registers 350, mean 4.025 ns, latest 4.316 ns (u_joint.write_data[18]$_DFF_P_), skew 0.291 ns

The hand-off set and manifest were then written by ``make handoff
RUN=r40`` at commit f3af40a, and the top's sign-off ran again after the
tile's had passed.

Sign-off
--------

The tile's run, ``signoff run signoff/cdm_tile.toml -j 4`` on the rebuilt
tile, took 1,878 s and gives r36's figures:

.. code-block:: text

   SIGNOFF PASS cdm_tile: 30 passed; not applicable: frozen, macros, levels, faults

The top's whole run after the ECO fix, ``signoff run signoff/cdm_top.toml
-j 8``, took 3,991 s, most of it in the kit's extra DRC rules. Every check
but one passed, port skew included (clk 0.205 ns, hclk 0.419 ns at the slow
corner), and LVS with the tile as the black box of its passed run:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 1524, recorded as 1522 (within 0.02)
           fail timed_endpoints: 30152, recorded as 31081 (within 622)
   figures: bench_current_flags_cycles=1557 bench_all_flags_cycles=10624 bench_cycles=42529 synth_cells=23460 die_area_um2=9.3107e+06 core_area_um2=9.1719e+06 cell_area_um2=7.3811e+05 wire_length_um=3.7948e+06 power_mw=250.6 period_ns=7.3529 setup_slack_ns=0.14835 hold_slack_ns=0.023115 timed_endpoints=30152 exceptions=14 excepted_endpoints=1524 max_delays_ns=7.3529
   SIGNOFF FAIL cdm_top (not signed off): 31 passed; failed: record; not applicable: frozen, faults

The record check compares the figures with runs/signoff.csv, which still
held r36's. The new layout times 929 fewer endpoints, and two more are
excepted. r40's figures were then written by the command itself in two
runs of the checks that give them, each in a folder of its own
(``--only design,bench,size,routing,power,slack,exceptions,parasitics,record
--record`` and ``--only constrained,placement,corners,record --record``).
A release run started before the second of these failed only on
``timed_endpoints`` (31 passed, 1,645 s). Once they were recorded, ``signoff run signoff/cdm_top.toml --release -j 12`` in a folder of its own, on the same build, took 1,111 s:

.. code-block:: text

   SIGNOFF PASS cdm_top: 32 passed; not applicable: frozen, faults

The release bars leave out the kit's extra DRC rules on a level of over
10,000 cells, which the whole run above passed on the same GDS.

The mutant checks catch 29 of 30 and 17 of 20, with the four survivors of
signoff/pending (29, 97, 102 and 103). Power is 250.6 mW in the workload,
and the static drop of the top's grid is 1.47 mV (VDD) and 1.44 mV (VSS),
so ``make ir-sum`` gives 0.287% and 0.256% over both levels and passes.

Flat timing over both levels
----------------------------

``make flat-timing`` and ``make clock-tree`` on the sign-off netlists and
parasitics of both levels fail on the clock tree, while setup and hold pass
in every corner and mode:

.. code-block:: text

   flat slow func: setup 0.148, hold 0.211, insertion 4.865 skew 1.179, sram skew 1.179: FAIL (insertion, skew, sram_skew)
   flat typ func: setup 2.015, hold 0.095, insertion 3.200 skew 0.832, sram skew 0.832: FAIL (skew, sram_skew)
   flat fast func: setup 2.592, hold 0.029, insertion 2.241 skew 0.625, sram skew 0.625: PASS

.. list-table:: ``clk`` arrival after the pin at the slow corner (ns)
   :header-rows: 1

   * - Registers
     - r36
     - r40
   * - Top's own (5,360)
     - 3.809 to 4.450
     - 3.686 to 4.865
   * - Tiles' (4 x 6,679)
     - 3.814 to 4.306
     - 3.770 to 4.236
   * - Skew with the SRAM pins
     - 0.646
     - 1.179

The tiles' registers and the trunk to the tiles are as before. The top's
own tree is not: its latest registers are the kinematics' geometry word
registers (``u_kin.g_geometry_word[5].word_q[*]`` and others), whose clock
gates hang behind a chain of four delay buffers that the tree stage put in
to balance the gates (``delaybuf_21``, ``_19``, ``_20`` and ``_17``, about
1.0 ns together at the slow corner), while each gate's own subtree adds
about 0.76 ns more. The earliest top registers, 3.686 ns, are also about
0.12 ns earlier than r36's. So the tree stage balanced these gates against
the wrong arrival on this netlist, and the insertion (4.865 ns against
4.6 ns) and the skew over both levels (1.179 ns against 0.7 ns) are missed.
The second ECO round does not reach this, because it moves only branches of
port registers and never across a clock gate. Not tried: taking the gates'
clock inputs from before some of the delay buffers in the routed ECO, or
building the tree again with the gates balanced to their subtrees' delay.

``make check-liberty`` passes at every corner on the hand-off views of this
build (tile 336 and top 813 arcs, 0 off), and the views follow these
arrivals.

Not run
-------

``make signoff`` was not run as one target. Its steps ran one by one on the
same build, as above, in folders of their own where they were partial.
