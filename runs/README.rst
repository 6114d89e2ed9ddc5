Runs
====

Each row is one run of the flow or of a check that decided something. Figures are at the slow corner with estimated parasitics unless a record says otherwise. Overflow and DRC stay empty until routing is run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - both
     - synthesis
     -
     -
     -
     -
     -
     - tile 974,752, top 1,056,830 with SRAMs
   * - r02
     - ``cdm_tile``
     - detailed placement
     - -6.611
     - -3845.6
     - +0.089
     -
     -
     - 1,266,966
   * - r02
     - ``cdm_top``
     - detailed placement
     - -1.465
     - -593.0
     - -0.638
     -
     -
     - 586,940 and 636,512 of SRAMs
   * - r06
     - ``cdm_tile``
     - detailed placement
     - -3.767
     - -374.6
     - +0.078
     -
     -
     - 829,966
   * - r06
     - ``cdm_top``
     - detailed placement
     - -1.824
     - -1120.2
     - -0.596
     -
     -
     - 568,802 and 636,512 of SRAMs

   * - r07
     - ``cdm_tile``
     - detailed placement (CI run on a clean clone)
     - -3.771
     - -334.8
     - +0.064
     -
     -
     - 827,626

   * - r08
     - ``cdm_tile``
     - clock tree (flow's timing)
     - -0.112
     - -0.39
     - -0.094
     -
     -
     - 971,257
   * - r09
     - ``cdm_tile``
     - routed, sign-off
     - -0.785
     - -8.94
     - -0.094
     - 0
     - 0
     - 940,210
   * - r10
     - ``cdm_tile``
     - routed, sign-off
     - -0.366
     - -1.08
     - -0.027
     - 0
     - 0
     - 946,794
   * - r12
     - ``cdm_tile``
     - routed, sign-off
     - -0.450
     - -2.35
     - -0.016
     - 0
     - 0
     - 954,284
   * - r11
     - ``cdm_top``
     - global route (stopped)
     - -1.638 (flow, after the tree)
     - -1115.3
     - +0.044
     - 195,703
     -
     - placed cells and SRAMs not recorded
   * - r13
     - ``cdm_top``
     - global route (two SRAM rows)
     - -0.105 (placed, functional)
     -
     -
     - 4,286 / 37,015 / 4,836 on Metal2 to Metal4
     -
     - 601,947 and 636,512 of SRAMs
   * - r14
     - ``cdm_top``
     - global route
     -
     -
     -
     - 2,896 / 28,083 / 3,735 on Metal2 to Metal4
     -
     -
   * - r16
     - ``cdm_top``
     - global route
     - +0.679 (placed, functional)
     -
     -
     - 0
     -
     - 595,103 and 636,512 of SRAMs (placed)
   * - r16
     - ``cdm_top``
     - routed, sign-off checks without lvs and drc
     - -0.675
     -
     - -0.334
     - 0
     - 7 (router)
     - 701,841 and 636,512 of SRAMs
   * - r17
     - ``cdm_top``
     - routed, sign-off checks without drc (lvs run apart)
     - -1.175
     -
     - -0.857
     - 0 at the first route; the reroutes after repair left congested edges (reports/10_congestion_final.rpt)
     - 34 (router)
     - 699,667 and 636,512 of SRAMs
   * - r18
     - ``cdm_top``
     - global route; detailed route stopped
     - +0.090 (flow, functional, after repair)
     -
     - -0.317 (flow, one endpoint)
     - 668
     - 183 (router, pass 17), stopped
     - 1,067,490 synthesized, with SRAMs
   * - r19
     - ``cdm_tile``
     - routed, sign-off
     - -0.819
     - -6.30
     - -0.072
     - 0
     - 0
     - 955,646
   * - r20
     - ``cdm_top``
     - global route (tile of r19)
     - +0.187 (flow, functional, after repair)
     -
     - +0.080 (flow, after repair)
     - 71
     -
     - 1,067,490 synthesized, with SRAMs
   * - r21
     - ``cdm_tile``
     - routed, sign-off (growth 1.066)
     - -0.201
     - -1.94
     - -0.033
     - 0
     - 0
     - 955,777
   * - r22
     - ``cdm_top``
     - global route (tile of r21)
     - +0.090 (flow, functional, after repair)
     -
     - -0.317 (flow, one endpoint after repair)
     - 668
     -
     -
   * - r23
     - ``cdm_tile``
     - routed, sign-off (scan ports above their chains)
     - -0.330
     - -0.42
     - -0.051 (-0.072 at the slow corner)
     - 0
     - 0
     - 952,872
   * - r24
     - ``cdm_top``
     - global route (row B spread)
     - no violation (flow, functional, after repair)
     -
     - +0.023 (flow, after repair)
     - 0 (10 after the last reroute)
     -
     -
   * - r25
     - ``cdm_top``
     - routed, sign-off (tile of r23)
     - -0.690
     - -11.55
     - -0.284 (-0.753 at the slow corner)
     - 0
     - 6 router violations; drc see the record
     - 699,137 standard cells (layout check), with 636,512 of SRAMs
   * - r26
     - ``cdm_top``
     - global route (calibrated layer capacitance, synthesis without table registers)
     - +0.139 (flow, functional, after repair)
     -
     - +0.080 (flow, after repair)
     - 0 (2 after the last reroute)
     -
     -
   * - r28
     - ``cdm_tile``
     - routed, sign-off (gates open in reset, scan input delay cells)
     - -0.199
     - -0.304
     - +0.051
     - 0
     - 0 router violations; drc passes
     - 955,527
   * - r28
     - ``cdm_top``
     - routed (first detailed route, antenna pass stopped), sign-off (tile of r28)
     - -0.230
     - -0.860
     - -0.137 (passes at the slow corner)
     - 0 (127 cells after the last reroute)
     - 24 router violations; drc passes
     - 687,884 standard cells (layout check), with 636,512 of SRAMs
   * - r29
     - ``cdm_tile``
     - routed, sign-off (registers kept, link bit copies, core for the routed cells)
     - -0.398
     - -3.945
     -
     - 0
     - 0 router violations
     -
   * - r29
     - ``cdm_top``
     - first detailed route (tile of r29; the stage ended in an error)
     -
     -
     -
     - 0 at the first route, 1 or 2 after repair
     - 0 router violations at the first route
     -
   * - r30
     - ``cdm_tile``
     - routed, sign-off (ABC on the period, phase copies)
     - -0.689
     - -3.27
     - +0.058
     - 0
     - 0 router violations; drc passes
     - 930,381
   * - r30
     - ``cdm_top``
     - routed (antenna pass off), sign-off (tile of r30)
     - -0.571
     - -4.892
     - -0.156
     - 0
     - 0 router violations; drc passes
     - 717,648 standard cells (layout check), with 636,512 of SRAMs
   * - r31
     - ``cdm_tile``
     - routed with a routed ECO, sign-off (corner capacitance in the flow): ``SIGNOFF PASS``
     - +0.156
     - 0
     - +0.075
     - 0
     - 0 router violations; drc passes
     - 945,994
   * - r31a
     - ``cdm_top``
     - routed (flow report; the clock wire estimate took the technology file's Metal5)
     - -0.091
     - -0.091
     - -0.018
     - 0
     - 0 router violations, 100 antenna nets
     -
   * - r31b
     - ``cdm_top``
     - routed with a routed ECO (timing only), sign-off stopped before drc ended (setup from the flow's report)
     - +0.064
     - 0
     - -0.011
     - 0
     - 0 router violations, 121 antenna nets
     -
   * - r31c
     - ``cdm_top``
     - as r31b with the ECO's antenna pass, sign-off (tile of r31)
     - +0.070
     - 0
     - -0.013
     - 0
     - 0 router violations, 2 antenna nets
     - 748,159 standard cells (layout check), with 636,512 of SRAMs
   * - r32
     - ``cdm_top``
     - r31c with a second routed ECO round on its extracted wires, sign-off (tile of r31, whose sign-off ran again: ``SIGNOFF PASS``)
     - +0.071
     - 0
     - +0.030
     - 0
     - 0 router violations, 0 antenna nets; drc passes; hclk port skew 0.6068 ns open
     - 748,420 standard cells (layout check), with 636,512 of SRAMs
   * - r32b
     - ``cdm_top``
     - trial: r32's second round with a late leaf's loads beyond 150 um on buffers of their own, sign-off slack, clocks and antenna only
     - +0.071
     - 0
     - +0.030
     - 0
     - 0 antenna nets; hclk port skew 0.6073 ns
     -
   * - r32c
     - ``cdm_top``
     - trial: as r32b with loads beyond 100 um
     - +0.071
     - -0.001
     - -0.001
     - 0
     - 0 antenna nets; hclk port skew 0.6552 ns
     -
   * - r33
     - both
     - ``make signoff`` on a clean checkout of commit f02fd92: the databases, netlists, views and sign-off figures of r32, byte for byte
     - +0.071
     - 0
     - +0.030
     - 0
     - tile ``SIGNOFF PASS``; top open on the hclk port skew
     - as r32
   * - r34
     - ``cdm_top``
     - r32 with the second ECO round's port skew step moving the AHB read-back registers' hclk branch one level up (tile of r31)
     - +0.071
     - 0
     - +0.030
     - 0
     - ``SIGNOFF PASS`` (31 passed); hclk port skew 0.446 ns; 0 router violations, 0 antenna nets
     - 748,304 standard cells (layout check), with 636,512 of SRAMs
   * - r34a
     - ``cdm_top``
     - trial: r34's second round with late branches of clk's tree moved too, window 0.62 ns; flat timing with the flow's parasitics
     -
     -
     - -0.088 (flow)
     - 0
     - clock skew over both levels 0.775 ns
     -
   * - r34b
     - ``cdm_top``
     - trial: as r34a, window 0.50 ns
     -
     -
     - -0.058 (flow)
     - 0
     - clock skew over both levels 0.859 ns
     -
   * - r34c
     - ``cdm_top``
     - trial: as r34a, window 0.55 ns, each moved branch's earliest register held at the clock's earliest
     -
     -
     - -0.091 (flow)
     - 0
     - clock skew over both levels 0.832 ns
     -
   * - r34d
     - ``cdm_top``
     - trial: as r34c, window 0.62 ns, clock gates movable too
     -
     -
     - -0.087 (flow)
     - 0
     - clock skew over both levels 0.780 ns
     -
   * - r34e
     - ``cdm_top``
     - trial: tree stage with clock gates wider than 600 um cloned (14 copies), routed with both ECO rounds; flat timing with the flow's parasitics
     - +0.354 (flow)
     -
     - +0.047 (flow)
     - 0
     - clock skew over both levels 1.111 ns, insertion 4.891 ns (miss)
     -
   * - r35
     - both
     - ``make signoff`` on a clean checkout of commit 3670b24 (release 1.0): the databases, netlists, views and sign-off figures of r34, byte for byte; ``signoff run --release`` on each level
     - +0.071
     - 0
     - +0.030
     - 0
     - tile and top ``SIGNOFF PASS``; flat clock skew 1.116 ns open
     - as r34
   * - r36a
     - ``cdm_top``
     - trial: soft blockages above row B, first route at 7 threads (tile of r31); flat timing of the routed netlist
     -
     -
     -
     -
     - clock skew over both levels 0.910 ns, 0.999 ns with the SRAM clock pins
     -
   * - r36b
     - ``cdm_top``
     - trial: r36's second ECO round with early SRAM clock pins moved to later tree nets (stopped in its antenna pass, not kept)
     -
     -
     -
     -
     - ``u_link1``'s clock pin 0.038 ns earlier than before
     -
   * - r36
     - ``cdm_top``
     - soft blockages above row B and clock gates wider than 600 um cloned, from global placement; SRAM clock floor in the second ECO round; sign-off (tile of r31, whose r32 run stands)
     - +0.080
     - 0
     - +0.044
     - 0
     - ``SIGNOFF PASS`` (31 passed); flat clock skew 0.641 ns, 0.646 ns with the SRAM clock pins, insertion 4.450 ns; 0 router violations, 0 antenna nets
     - 730,459 standard cells (layout check), with 636,512 of SRAMs
   * - r37
     - both
     - ``make signoff`` on a clean checkout of commit c84c60f (release 1.1): the databases, netlists, views and sign-off figures of r36, byte for byte
     - +0.080
     - 0
     - +0.044
     - 0
     - tile and top ``SIGNOFF PASS``; every project check passes, ``make signoff`` with no step failed
     - as r36
   * - r38
     - both
     - ``make signoff`` on a clean checkout of commit 5402107 on a slower machine of 15 cores, stopped in its hand-off step after 5 h 2 min: the databases that r36 recorded, byte for byte; the reworked flow gave the same databases stage by stage (the tile to its final stage, the top's tree and global route, and the top from its first ECO round to its final stage, GDS by ``strmcmp``); the antenna pass's slow worker found (a 2.25 mm guide strip in channel 2); clock-tree arcs, clock entry and stage times measured, both levels' Liberty views written again
     - 
     - 
     - 
     - 0
     - ``make check-liberty`` with the new views: tile 336 and top 813 arcs pass at every corner; release 1.1's top views fail on the minimum arcs
     - as r36
   * - r39
     - both
     - ``make signoff`` on a clean checkout of commit 4ee7348 (release 1.2's flow): both levels and the hand-off set in 3 h 50 min, every database of r36 byte for byte from synthesis on with the reworked scripts; both levels pass the release bars; stopped in its sign-off steps, and its build folder was lost before they could run again
     -
     -
     -
     - 0
     - tile and top ``SIGNOFF PASS`` under the release bars (30 and 32 passed)
     - as r36
   * - r40
     - ``cdm_top``
     - the top laid out again from synthesis with the reset repairs of commit 051a11c, on the tile of r36 built again byte for byte; the second ECO round run again with the scan chains' end registers in its port skew window (commit f3af40a)
     - +0.148
     - 0
     - +0.023
     - 0
     - release bars ``SIGNOFF PASS`` (32 passed); the whole run 31 passed, record of r36's figures failed; flat setup and hold pass, flat clock insertion 4.865 ns and skew 1.179 ns miss; 0 router violations, 0 antenna nets
     - 737,975 standard cells (layout check), with 636,512 of SRAMs
   * - r41
     - ``cdm_top``
     - r40's top from its first ECO round on, the second round run again with the moves of late ``clk`` branches (commit e644992) and a hold margin of 0.08 ns (commit 8b9c3d1); trials with a reach of 650 um (flat skew 0.870 ns) and with the margin of 0.03 ns (fast hold -0.022 ns at sign-off) not kept
     - +0.119
     - 0
     - +0.0003
     - 0
     - whole run ``SIGNOFF PASS`` (32 passed); flat setup and hold pass, flat clock insertion 4.320 ns and skew 0.632 ns pass; 0 router violations, 0 antenna nets
     - 739,314 standard cells (layout check), with 636,512 of SRAMs

Records: r01_first_synthesis, r02_first_placement, r03_tile_throughput, r04_first_mutants, r05_floorplan_check, r06_placement, r08_adders, r09_first_routed_tile, r10_tile_margin, r11_top_route, r12_tile_transition, r13_top_two_rows for runs r13 to r16, r17_top_reset_fill_eco, r18_top_clock_wires, r19_tile_read_copies (with r21), r20_top_on_new_tile, r22_top_row_b (with r24), r23_tile_scan_ports, r25_top_routed, r26_top_layer_cap, r28_clock_tree, r30_closure (with r29), r31_corner_capacitance, r32_second_eco_round (with r32b and r32c), r33_clean_checkout, r34_hclk_branch (with r34a to r34e), r35_clean_checkout, r36_row_b_clock (with r36a and r36b), r37_clean_checkout, r38_views_and_run_time, r39_release_1_2, r40_top_resets and r41_clock_skew (all .rst in this folder). From r09 on, WNS, TNS and hold are the sign-off command's, on extracted parasitics (hold at the fast corner), and DRC is the kit deck's count in that run. The pictures cdm_tile_placed.png and cdm_tile_routed.png are the placed tile of r30 (which r31 kept) and the routed tile of r31, cdm_top_placed.png the placed top of r40 and cdm_top_routed.png the routed top of r41 (r40's routed top is in commit 942fce0, r36's are in commit c84c60f, r34's placed top of r31 and routed top are in commit 8476a57, r32's routed top is in commit 15bda61, r31's in commit e648ff0; r30's are in commit b2efdab, r28's are in commit 4ca3e6f, r23's routed tile and r25's top are in the commits that record them, r21's tile in 81323a7, r12's in 8b94a01; r16's placed top was committed in 3e50bb2, r17's routed top in the commit that records r17). Run r07 is the tile's placement by .ci/run on a clean clone of commit c98f402, with the corrected growth: utilization 57.8% and 0 failures of the floorplan check, and all 7 CI steps passed in 24 minutes.
