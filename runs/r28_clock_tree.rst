Clock tree without nested gates, gates open in reset, and both levels rebuilt
=============================================================================

Run r28 rebuilt both levels from the RTL of commit 1e0cb40: the tile at 6
threads with the flow of commit e2187c6, then the top at 12 threads on the
tile's new views with the flow of commit af1d196, each to GDS. The whole
sign-off command ran on each (``--record``), followed by the project's own
checks.

Tree-stage trials
-----------------

The trials ran the top's tree stage alone (about a minute at one thread)
on the placement of run r26 and read the clock arrival at the slow corner
with estimated wires. Inner gates on the free clock were emulated by
reconnecting the clock pins of the kinematics' 22 inner gates to the
port's net.

.. list-table::
   :header-rows: 1

   * - Trial
     - Top registers (clk): min, median, max
     - hclk registers: spread
     - Tiles' pins
   * - r26 as built (400 um wire bound)
     - 4.847, 5.216, 5.755 ns
     - 0.948 ns
     - 1.807 ns
   * - 800 um bound
     - 4.547, 4.828, 5.262 ns
     - 0.623 ns
     - 2.016 ns
   * - inner gates on the free clock
     - 3.911, 4.153, 4.678 ns
     - 0.948 ns
     - 1.715 ns
   * - both, before root buffers
     - median 3.559 ns, spread 0.626 ns
     - 0.623 ns
     - 1.781 ns
   * - ``-balance_levels``
     - unchanged from r26
     -
     -
   * - both, with each gate moved to its sinks' centre
     - 3.833, 4.241, 4.582 ns
     - 0.605 ns
     - 1.803 ns

The latest path of r26's tree ran through 16 delay buffers (1.9 ns) that
the builder put at the root of the register tree to match the branch
behind the kinematics gate and a second gate inside it. With the inner
gates on the free clock the whole top moves about 1.1 ns earlier, and the
800 um bound takes another 0.4 ns off the trunk. Moving each gate to the
centre of its sinks made the spread worse and was left out. The root
buffers that the tree stage adds aimed at 2.46 ns after the tiles' pins,
the tile's own median, which counts the 0.53 ns of the driving cell that
the tile's constraints put on its clock port; flat timing of r25 gives
1.72 ns from the pin, which ``cdm_top_TILE_CLOCK_LATENCY`` now holds.

Tile
----

The tile's RTL changed only in its gate enables, which now include the
retimed reset. Its scan inputs enter through ``sg13g2_dlygate4sd3_1`` in
place of the port buffer (``cdm_tile_SCAN_INPUT_CELL``). The first build
of r28 showed two flow defects, and each cost a rebuild:

- setup repair sized the delay cells down to ``sg13g2_buf_1``, so the
  first flip-flops missed hold by 0.083 ns at the fast corner again. The
  cells are now kept from repair, and the scan inputs' functional budget
  is 5.5 ns (the tile keeps 1.85 ns), since with the cell kept the 6.0 ns
  budget would have left about -0.1 ns of setup;
- ``global_connect`` passes over cells that are kept from repair, and
  ``check_flow`` found the 20 cells' supplies unconnected (40 failures).
  The cells now get their supplies when they are made.

A third build lost its detailed route, because the stage's script was
edited while the stage ran: OpenROAD reads its script as it goes, and
stopped on a half-written line. The route was run again from the same
database.

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r28
   * - Cells after synthesis (sign-off count)
     - 49,361
     - 49,197
   * - Placed, functional mode, slow corner
     - -0.082 ns (reg2reg)
     - -0.247 ns (reg2reg, ``p_shift[1]`` into the p chain); scan paths
       +0.324 ns and more
   * - Clock arrival after the pin, routed, slow corner (flow report,
       with the port's driving cell)
     - 2.139 to 2.660 ns
     - 2.161 to 2.548 ns
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0
   * - Sign-off setup, slow corner
     - -0.330 ns (2 endpoints)
     - -0.199 ns (3 endpoints, ``ctrl_link[17]`` into
       ``g_mul[0].u_mul/op_b_reg[8]``)
   * - Sign-off hold
     - -0.072 ns slow, -0.051 ns fast (first scan flip-flops)
     - +0.051 ns, passes at every corner
   * - Routed utilization (``make check-layout-tile``)
     - 64.3%
     - 64.5%
   * - Power, workload
     - 55.54 mW
     - 55.66 mW

The whole sign-off run (``signoff run signoff/cdm_tile.toml -j 3
--record``) ended ``SIGNOFF FAIL cdm_tile (not signed off): 23 passed;
failed: clocks, sdc; open: size, slack``. gatesim passed 24 of 24, and
mutants passed with survivor 107 listed. clocks failed on one clock pin,
``phase[0]$_DFF_PN0_/CLK``, at 175.14 ps against 150 ps at the typical
corner. sdc failed because the configuration still gave the scan inputs
a 6.0 ns budget; with the configuration at 5.5 ns, ``--only sdc`` passes
20 of 20. The project's own checks on the routed tile: scan shift 20 of
20 chains, four-state run 6 of 6 outputs known, layout check 1 failure
(utilization 64.5%).

Top
---

The top was built from synthesis on the tile's views at 12 threads, with
the settings of the tree stage above. Its flow, stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement
     - functional mode, slow corner, estimated wires: -0.249 ns (reg2reg,
       ``u_kin.u_sequencer.read_set`` into a multiplier operand; in2reg
       +2.125 ns, reg2out +1.232 ns); utilization 51.8%; the floorplan
       check passes (0 failures)
   * - Clock tree
     - the CORDIC step clock's root buffer split over two buffers; top
       registers (clk) at 3.264 to 3.750 ns, the tiles' pins at 1.812 ns,
       the SRAM clock pins at 3.265 to 3.312 ns (slow corner, estimated);
       no root buffer added (median 3.498 ns against 3.542 ns at the
       tiles' registers); 900 hold buffers against 1,883 in r25
   * - Global route
     - overflow 0 at the first route; after repair_design (933 buffers)
       and the last whole route, 127 cells of overflow 1 to 3 remain in
       channel 1 and the row B spaces at x = 1,000 to 1,900 um, so the
       stage's antenna repair stopped (GRT-0232) with 165 nets over the
       rule; setup repair found no violation in the functional mode, hold
       repair added 210 buffers; the stage took 1,448 s (357 s in r26)
   * - Detailed route, first pass
     - 29,340 violations after the first iteration, 24 after the 24th
       (34 minutes); 205 nets over the antenna rule
   * - Antenna pass
     - 423 diodes on 205 nets, 217 nets routed again (the SRAM clock nets
       among them); the incremental global route passed, but the router
       then had 22,186 violations after its first iteration and 755 after
       its eighth, 33 minutes in, as the diodes' legalization moved the
       cells of many more nets. It was stopped there, and the first
       pass's database, which the stage writes as ``11_route_first.odb``,
       was taken as the stage's result by hand, so that the top reached
       sign-off in the time left. The flow as committed does not do
       this.

The final report of the flow (test controls free, nominal parasitics)
gave setup +0.218 ns and hold -0.248 ns.

Sign-off of the top
-------------------

``signoff run signoff/cdm_top.toml -j 12 --record`` ended ``SIGNOFF OPEN
cdm_top (not signed off): 22 passed; open: rtl, routing, antenna, lvs,
slack, clocks, electrical, levels``, every miss under a row of
signoff/pending. r25's run had failed on rtl and drc.

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r28
   * - gatesim
     - 72 of 96 runs pass (seed1 fails)
     - 24 of 24 items pass
   * - Setup, slow corner
     - -0.690 ns (40 endpoints)
     - -0.230 ns (6 endpoints, ``u_control.start`` into a word gate's
       enable)
   * - Hold, slow / typical / fast corner
     - -0.753 / -0.467 / -0.284 ns
     - passes / -0.079 ns (16) / -0.137 ns (109, obstacle SRAM address
       pins)
   * - Port skew, clk / hclk
     - 0.663 / 0.849 ns
     - passes / 0.752 ns (limit 0.6)
   * - Clock slew, typical corner
     - 215 ps on 10 pins
     - 442 ps on 10 pins (``u_kin.capsule_radius``)
   * - Pins over slew / capacitance, slow corner
     - 15 / 19
     - 21 / 8
   * - rtl
     - CORDIC z register (17 table registers)
     - 9 registers not proved (``u_feeder.broadcast_data[112:117]`` and
       three more), 412 RTL registers merged away
   * - drc
     - failed
     - passes (density not checked)
   * - Router violations in the check / antenna nets / lvs shorts
     - 9 / 52 / 2
     - 32 (shorts on Metal4 over ``u_link1``) / 205 / 1
   * - Power, workload
     - 252.96 mW
     - 252.59 mW

The gate-level runs now pass from every initial state, so the pending
row that blamed the command (``cdm_top:gatesim``, tool:) is removed: with
the gates open during the reset, the clears no longer depend on a reset
edge that a random start can hide.

Own checks
----------

Flat timing over both routed levels with the sign-off runs' netlists and
corner parasitics (``make flat-timing``), slow corner:

.. code-block:: text

   slow func: clk at registers of top       5076 pins, min 3.266, mean 3.636, max 4.190, skew 0.924 ns
   slow func: clk at registers of u_tile0   6641 pins, min 3.499, mean 3.697, max 3.874, skew 0.375 ns
   slow func: clk enters u_tile0 at 1.977 ns
   slow func: clk at all registers       31640 pins, min 3.266, mean 3.652, max 4.190, skew 0.924 ns, OCV derates off
   flat slow func: setup -0.230, hold 0.012, insertion 4.190 skew 0.924, sram skew 0.924: FAIL (setup, skew, sram_skew)
   flat typ func: setup 1.868, hold -0.147, insertion 2.745 skew 0.640, sram skew 0.640: FAIL (hold)
   flat fast func: setup 2.429, hold -0.206, insertion 1.909 skew 0.471, sram skew 0.471: FAIL (hold)

The insertion delay through both levels now meets its limit (4.190 ns
against 4.6 ns; 6.276 ns in r25), and the skew over both levels fell from
2.882 ns to 0.924 ns (limit 0.7 ns). The SRAM clock pins lie at 3.411 to
3.694 ns, inside the registers' window. The tiles' registers span 0.375 ns
and their pins are reached at 1.879 to 1.988 ns; the top's own registers
span 0.924 ns after routing, against 0.487 ns estimated at the tree stage,
so the top's routed tree is where the skew is left.

The other own checks on the routed levels: scan shift 20 of 20 chains on
the tile and 96 of 96 on the top; four-state run 6 of 6 and 14 of 14
outputs known after reset; layout checks with one failure each
(utilization, tile 64.5% and top 55.9%); IR sum 0.291% on VDD and 0.260%
on VSS (limit 3%).

Not done
--------

The detailed route stage as committed was not run to its end on the top,
so its incremental antenna pass has not yet produced a routed top; the
``make final-top`` of this commit would rerun it. No routed ECO was run.
The top's routed skew and hold misses, the router's shorts over
``u_link1``, the tile's clock slew pin and the rtl comparison's new
unproved registers are open.

Trials on r25's routed top
--------------------------

Two trials on r25's routed database preceded the change of the detailed
route stage, each in a scratch folder:

- the incremental antenna pass alone (8 threads) found 64 nets to route
  again with the SRAM clock nets, took about 45 minutes, one iteration of
  21 minutes among them, and ended with 0 antenna nets (52 before) and the
  same 6 router violations that r25 had;
- the routed ECO (``flow/route_eco.tcl``, 3 threads) with Metal4 blocked
  over the link SRAMs and the SRAM clock nets routed again went from the
  6 violations to 134 after its first and second iterations and 75 after
  its third,
  and was stopped to free the cores for r28.
