Placement after the area rework
===============================

Runs ``make place-top`` (tile first, then its views, then the top) on commit c13777c, 6 threads. The tile is the reworked RTL with 20 scan chains, the kinematics multipliers use the tile's Booth multiplier, and synthesis maps carry chains as Sklansky trees. Timing is at the slow corner with estimated parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cdm_tile`` r02
     - ``cdm_tile`` r06
     - ``cdm_top`` r02
     - ``cdm_top`` r06
   * - Cells at synthesis
     - 69,286
     - 44,648
     - 23,796
     - 22,344
   * - Die (um)
     - 1178.88 x 1908.90
     - 970.56 x 1572.48
     - 4808.64 x 2404.08
     - 4067.52 x 2033.64
   * - Utilization (target)
     - 57.2% (58%)
     - 55.5% (58%)
     - 50.9% (52%)
     - 52.5% (52%)
   * - WNS (ns)
     - -6.611
     - -3.767
     - -1.465
     - -1.824
   * - TNS (ns)
     - -3845.6
     - -374.6
     - -593.0
     - -1120.2
   * - Worst hold (ns)
     - +0.089
     - +0.078
     - -0.638
     - -0.596
   * - Longest scan chain
     - 911
     - 312
     - 332
     - 336

The tile's worst path now starts at the step-3 sums and runs through the p normalizer into its delay chain (-3.767 ns), and its reset recovery misses by 0.686 ns. At the top the kinematics multipliers pass, and the worst register path is the CORDIC step from ``u_kin.u_sequencer.step[0]`` to ``u_kin.u_cordic.y[19]`` (-1.882 ns). The top's worst path overall is ``scan_en`` into the functional logic (-1.824 ns), which only the flow times, because it leaves the test controls free.

The floorplan check passes at the top with no failure (tiles on the south edge, channels of 19.68 to 20.16 um, rows A, B and C in their orientations, 16 chains of at most 336 flip-flops). At the tile it fails on utilization alone, 55.5% against 58% within 2 points, because the reworked tile grew by 1.11 in placement where the flow assumed 1.16. The flow now takes 1.11 (commit 61e28c2). The tile placed by .ci/run on a clean clone of commit c98f402 with that setting (run r07) reads 57.8%, WNS -3.771 ns and TNS -334.8 ns, and the floorplan check passes with 0 failures.

Not run: clock trees, global and detailed routing, extraction and every sign-off check after placement. The tile's and the CORDIC step's paths need RTL pipelining, and the reset tree of the tile needs a larger recovery budget or a pipelined reset.
