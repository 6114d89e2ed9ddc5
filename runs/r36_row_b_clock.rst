Clock skew over both levels: nets round row B, clock gates cloned, SRAM clock floor
===================================================================================

Run r36 is the top rebuilt from global placement with three changes to
the flow (commits 8987bdc, 74d8bb2 and 0d68828), on the tile of run r31.
The whole sign-off command ran on the top with ``--record``, then the
project's own checks on both levels. The tile's sign-off run of r32 stands,
since the tile's databases, GDS and views are the same files (below).

Cause
-----

The top's registers spread over 1.116 ns of clock arrival in r34's flat
timing, against 0.7 ns over both levels. Two causes were read on r34's
databases, with the flow's timing at the slow corner: each register's
arrival in the tree stage's estimate (``9_cts.odb``, placement parasitics),
after the first route (``11_route.odb`` and its extracted wires) and after
the ECO rounds.

1. **Clock nets round row B.** Global routing has no Metal4 over an SRAM
   (flow/sram_routing.tcl) and Metal5 runs along the row, so a net from a
   cell above a link SRAM to the band below runs round the SRAM's end.
   r34's placer had put 308 registers above the link SRAMs: the 174 SRAM
   pin registers of the obstacle and geometry SRAMs, and 134 others
   (``u_kin`` 74, ``u_bridge`` 35, ``u_feeder`` 17, ``u_min_tree`` 8).
   Registers with a clock net on their path that has sinks on both sides
   of the row came 0.387 ns earlier to 0.531 ns later after routing than
   the tree stage had estimated; all others came 0.118 to 0.464 ns earlier.
   The kinematics multipliers' net ``clknet_5_15_0`` has its five pins
   within 73 by 230 um (half perimeter 304 um), and its global route and
   its wires run 976 um, 743 um of them on Metal5; its registers came
   0.53 ns later than estimated.
2. **Clock gates over wide spans.** The tree stage's own estimate already
   spread the top's registers over 0.827 ns: the registers behind the
   kinematics' gate lay from x = 395 to 3327 um and its capsule gate's
   over 2,639 um (in r36's placement ``u_control``'s two gates span 996
   and 1,033 um), and the builder put deep trees with long wires behind
   each.

The first ECO round then added buffers beside distant clock pins (25 in
r31), most of them on such nets.

Changes
-------

- Soft blockages over each link SRAM's width, from its top edge to the
  core's, keep global placement out of the space above row B; the SRAM
  pin registers are placed before it (flow/sram_registers.tcl), and
  legalization and repair, which do not read soft blockages, may still
  use the space (flow/global_place.tcl). After it, the only registers
  there are the 174 SRAM pin registers.
- Clock gates whose registers spread wider than 600 um are cloned before
  the tree (``cdm_top_GATE_SPAN``, flow/cts.tcl): 11 copies, the
  kinematics' gate and its capsule gate five each, ``u_control``'s two
  gates and the thresholds' shift gate two each.
- In the ECO's second round, an SRAM clock pin of clk that comes more than
  0.02 ns before the top's earliest register of clk gets a buffer of its
  own beside it (``cdm_top_SRAM_CLOCK_FLOOR``, flow/eco.tcl): the pins of
  ``u_link3`` and ``u_obs3``, 0.106 and 0.104 ns later in the flow's timing.

Trials and results
------------------

Skew over both levels is the project's flat timing (``make clock-tree``)
at the slow corner; "with SRAM pins" also counts the nine SRAM clock pins
of clk, as the target does. Before the final stage it times the netlist
written from the stage's database with its extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Registers
     - With SRAM pins
     - Insertion
   * - r34, first route
     - as committed before r36
     - 1.026 ns (top 3.396 to 4.422 ns)
     - 1.026 ns
     - 4.422 ns
   * - r36a, first route (trial, 7 threads)
     - soft blockages only
     - 0.910 ns (top 3.537 to 4.435 ns)
     - 0.999 ns
     - 4.435 ns
   * - r36, first route
     - soft blockages and cloned gates
     - 0.646 ns (top 3.804 to 4.450 ns, tiles 3.814 to 4.301 ns)
     - 0.713 ns (``u_link3`` 3.737 ns)
     - 4.450 ns
   * - r36, first ECO round
     - same
     - 0.641 ns
     - 0.717 ns
     - 4.447 ns
   * - r36, final, before the SRAM clock floor (flow's parasitics)
     - same, commit 8987bdc
     - 0.641 ns
     - 0.718 ns
     - 4.450 ns
   * - r36, final (flow's parasitics)
     - with the SRAM clock floor
     - 0.641 ns (typical 0.450, fast 0.324)
     - 0.646 ns (typical 0.456, fast 0.329)
     - 4.450 ns

With the blockages alone (r36a) only 615 registers had a clock net across
the row on their path, but the tree stage's spread stayed (0.509 ns in its
estimate, the latest the kinematics behind its wide gates). With both
changes the estimate read 0.504 ns, and routing kept the spread. The trial
r36a ran at 7 threads from the same global placement input; the same flow
at 7 and at 12 threads gave the same first route, figure for figure.

A first form of the SRAM step (commit 74d8bb2, not kept) moved an early
SRAM clock pin to the tree net with room for a load whose estimated
arrival came next after the earliest register. It found no free leaf net
near ``u_link3`` and ``u_link1`` and took nets 445 and 631 um away;
``u_link1``'s pin came 0.038 ns earlier than before. The run was stopped
in its antenna pass, and the step now puts a buffer beside the pin.

The read paths of the two SRAMs kept more than 1.0 ns of setup slack and
their inputs more than 0.2 ns of hold slack before the buffers.

Rerun stages
------------

The changed scripts are read by both levels. The tile's global placement,
tree and ECO stages were run again on their unchanged inputs with the new
scripts and gave their databases byte for byte (6_global.odb c9366600,
9_cts.odb c819822d, 12_eco.odb d13a3aed), so its later stages, GDS, views
and hand-off files stand (the hand-off manifest's tile rows are unchanged).
The top's first ECO round, which the second round's new step does not
touch, was run again with the new script in a folder of its own at 12
threads and gave the same database (12_eco.odb 5cd4fb92), and both levels'
global placement stages gave theirs again after a comment in the script
changed (top 6_global.odb 2815a544).

Sign-off and the project's own checks
-------------------------------------

The top's whole sign-off run (``signoff run signoff/cdm_top.toml -j 8
--record``) ends ``SIGNOFF PASS`` with 31 checks passed in 26 minutes at
8 cores, with the tile's run of r32, whose files it reads.

.. list-table::
   :header-rows: 1

   * - Top
     - r34
     - r36
   * - Setup, slow corner (sign-off)
     - +0.071 ns
     - +0.080 ns
   * - Hold (sign-off)
     - +0.030 ns
     - +0.044 ns
   * - hclk port skew, slow corner
     - 0.446 ns
     - 0.401 ns (clk 0.319 ns)
   * - Clock slew, typical corner
     - 117.29 ps
     - 104.19 ps
   * - Standard cell area (layout check), routed utilization
     - 748,304 um2, 52.3%
     - 730,459 um2, 51.7%
   * - Wire length
     - 3.96 m
     - 3.83 m
   * - Power, workload
     - 251.53 mW
     - 250.47 mW
   * - IR drop, VDD and VSS
     - 0.122% and 0.120%
     - 0.151% and 0.120%
   * - Buffers beside distant clock pins (first round, second round)
     - 25, 0
     - 9, 2

The first ECO round added 221 hold buffers; the second added the 2 SRAM
clock buffers and found no hold or setup miss after them. Both routes
ended with 0 router violations, and the antenna passes took 118 nets over
the ratio to 3 and then to 0.

The project's own checks on both routed levels, with the sign-off runs'
netlists and parasitics:

.. code-block:: text

   flat slow func: setup 0.080, hold 0.206, insertion 4.450 skew 0.641, sram skew 0.646: PASS
   flat slow shift: setup 5.475, hold 0.206: PASS
   flat typ func: setup 1.963, hold 0.138, insertion 2.886 skew 0.450, sram skew 0.456: PASS
   flat typ shift: setup 6.246, hold 0.138: PASS
   flat fast func: setup 2.562, hold 0.047, insertion 1.990 skew 0.324, sram skew 0.329: PASS
   flat fast shift: setup 6.675, hold 0.047: PASS

At the slow corner the top's registers are clocked at 3.809 to 4.450 ns,
the tiles' at 3.814 to 4.306 ns (pins reached at 2.041 to 2.088 ns), and
the SRAM clock pins at 3.803 to 4.011 ns. ``make clock-tree`` passes at
every corner. Scan shift passes on every chain (tile 20 of 20, top 96 of
96), the four-state run finds every control output known after reset (6
of 6 and 14 of 14), the layout check passes on both levels (top 51.7%
routed, channels 19.68 to 20.16 um; tile as in r31), ``make ir-sum`` adds
0.316% on VDD and 0.256% on VSS over the levels, and ``make check-liberty``
passes on every view of both levels (332 and 805 arcs at each corner).

Not run
-------

Under the release bars (``signoff run signoff/cdm_top.toml --release``,
in a folder of its own, on the same build) the top ends ``SIGNOFF PASS``
with 32 checks passed; the kit's extra DRC rules are not run on a release
of more than 10,000 cells. The tile's release-bar run of r35 stands for
the same tile files.

``make signoff`` on a clean checkout of this flow had not been run when
this record was written; the figures here come from the main checkout's
build, stage by stage with make.
