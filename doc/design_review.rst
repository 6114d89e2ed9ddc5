Design review
=============

The plan was reviewed before any design work by engineers who had no part in it. They were given the requirements and the plan only, and reported the faults that they could show with a concrete failing case. A second reading of the plan later added the cases R2-1 to R2-5, and a review of the top's second floorplan (two SRAM rows, after run r11) the cases R3-1 to R3-11, again from the requirements and the plan only. A review of the routed top of run r28 added the cases R4-1 to R4-4, each shown by that run's reports, and the reports of run r30 the cases R5-1 to R5-3. The later cases come from the runs that they name, and R8-1 to R8-5 from the hand-off and flow of release 1.1, and R9-1 from the top of run r40. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. A bench run is named as it appears in the sign-off report (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The reported clearance can exceed the true one. A link (3,-100,0)-(3,100,0) crossing an obstacle (0,0,0)-(30000,0,0) read 20 LSB with one shared 13-bit shift, and exact arithmetic with 12-bit s and t still overshoots by up to L/8192.
     - high
     - Each second-level product normalizes its own operands, and a per-pair margin from the two segment lengths covers the worst overestimate. The tile specification derives it.
     - Tile bench ``test=random``, ``parallel``, ``near_parallel``, ``crossing``, ``touching``, ``full_range`` and ``margin``, bit-exact with the model. The generator checks reported <= exact and >= exact - margin - 2 LSB on every pair.
   * - 2
     - A tick loads configuration that was never committed, or a mix of old and new bits of one register.
     - high
     - One commit for registers, geometry and obstacles. Writes to those windows get ERROR from commit until acknowledge.
     - Top bench ``test=commit`` (two seeds): writes in every phase from commit to acknowledge, commits from -6 to +24 cycles around a tick.
   * - 3
     - Geometry rewritten during a servo cycle gives poses built from old, mixed and new capsules.
     - high
     - The geometry SRAM holds two banks. AHB writes the inactive one and the banks swap at the committed tick.
     - Top bench ``test=traffic``.
   * - 4
     - Links reloaded while the last pairs of a pose are in flight mix two poses in one minimum.
     - high
     - Two link register sets in the tile, a set bit with each pair, and ``res_pose`` on every result.
     - Tile bench ``test=poses`` and ``test=workload``, pair by pair. The top bench sees only per-link minima (``test=workload``).
   * - 5
     - A link readback that spans a tick returns halves of one capsule from two servo cycles.
     - medium
     - Reading word 0 captures all 128 bits. A servo-cycle count lets software detect a tick during a set.
     - Top bench ``test=traffic`` and ``test=workload``.
   * - 6
     - A reset of one side alone fires or hangs a handshake (a cleared commit toggle looks like a commit).
     - high
     - Receivers load their edge detectors from the synchronized remote toggle on release, senders realign from the acknowledge, and a synchronized "compute in reset" level ends compute-window accesses with ERROR.
     - Top bench ``test=reset_compute``, ``reset_fabric`` and ``reset_both`` (two seeds each).
   * - 7
     - An asynchronous reset can clear the bank bit of an SRAM address while the enables are still set, writing into the active bank.
     - high
     - Registers that drive SRAM pins have no asynchronous reset. They are cleared by a reset asserted and released on the port's clock.
     - Top bench ``test=reset_fabric`` and ``test=reset_compute``. The crossings and structure checks on the netlist are not run yet.
   * - 8
     - About 460 signals must cross the back-to-back SRAM rows on Metal2 and Metal4. Two 40 um gaps give 138% of the raw capacity.
     - high
     - Gaps of at least 150 um in total, sized from the final count, holding only repeaters and pipeline flip-flops.
     - Global route of the top. With three rows it did not converge (run r11, overflow 195,703). The second floorplan (two rows, one 150 um gap carrying the obstacle read data, SRAM pin registers fixed by their pins) routes globally with no overflow and in detail with 7 violations left (run r16).
   * - 9
     - The sign-off tool's utilization counts the tiles as full macros, so the top reads about 75% at the planned outline.
     - medium
     - No change to the target. The specification defines both utilizations, and a project script measures them.
     - scripts/check_floorplan.tcl on each placed level (runs r05 and r06).
   * - 10
     - 14 um2 a cell is too small, because a scan flip-flop alone takes 63.5 um2.
     - high
     - Sizes from about 20 um2 a cell, then from the first synthesis. A second broadcast register stage for each half of the tile row.
     - Runs r01 and r06.
   * - 11
     - At 5 multipliers the current-pose deadline is missed (1,916 cycles).
     - high
     - Pose 0 kinematics in at most 180 cycles. MULTIPLIERS = 5 only if the bench shows the flags within 1,800 cycles.
     - ``FIGURE current_flags_cycles`` of the top bench ``test=workload`` (1,556 at 6 multipliers), held by the locked goal.
   * - 12
     - The SRAM read path leaves about 0.92 ns, and about 550 SRAM input pins need 0.70 to 0.99 ns of hold at the slow corner.
     - high
     - DOUT goes straight into a flip-flop beside the pins. SRAM clock pins are clocked early inside the skew window and delay cells cover the rest.
     - Placed and routed timing at both corners. The SRAM clock pins now join the tree one buffer above their registers (run r11), and the placed top's worst functional path, the geometry SRAM's read, has +0.066 ns. Routed timing of the top is not available, since it does not route.
   * - R2-1
     - After an obstacle-only commit the kinematics switches to a geometry bank that was never written.
     - high
     - The commit carries one select bit per memory, and only selected banks swap.
     - Top bench ``test=workload`` and ``test=commit``.
   * - R2-2
     - A fabric reset while a commit waits for the tick realigns the sender's toggle and causes a second commit of cleared registers.
     - high
     - A fabric reset never creates a commit. See the top specification.
     - Top bench ``test=reset_fabric``.
   * - R2-3
     - A compute reset while a commit waits for the tick leaves every configuration write refused forever.
     - high
     - The fabric side cancels the pending commit on "compute in reset", reports it as lost, and accepts writes again once the toggles are realigned.
     - Top bench ``test=reset_compute``.
   * - R2-4
     - A compute reset between obstacle writes resets the active-bank bits, so a new set is split across both banks.
     - high
     - The bank selection is kept on the fabric side and reloaded into the compute side before any write or commit is accepted.
     - Top bench ``test=reset_compute``.
   * - R2-5
     - An asynchronous clear upstream of the SRAM pin registers can still send a write to the active bank.
     - high
     - Every register that feeds an SRAM pin register uses the same clocked reset.
     - Top bench ``test=reset_fabric``. The structure check of the netlist is not run yet.
   * - R3-1
     - The top's registers are clocked about 3.9 ns after the port, so an east output launched at 4.4 ns misses a 3.7 ns output budget that counts from the port's clock edge, and the joint inputs would fail hold by about 1 ns.
     - high
     - None needed. The constraints refer every port budget to the mean clock arrival at the registers (interface document, Top-level ports), as the sign-off command does.
     - The top's port timing in its whole sign-off run.
   * - R3-2
     - Tiles 1 and 2 stand off the 0.48 um track grid, so their pins are off track for the top's router.
     - medium
     - None needed. The floorplan script rounds every macro to the site grid from the core's west edge (9.60 um, 20 pitches), and the tiles stand at x = 9.60, 1009.92, 2009.76 and 3010.08 um.
     - Floorplan of runs r13 to r16.
   * - R3-3
     - Delay cells on about 560 SRAM inputs and the clock tree push the top's utilization past its target.
     - medium
     - The target is held within 2 points after routing by the layout check.
     - ``check-layout-top`` on the routed top.
   * - R3-4
     - ``clk`` enters beside tile 0, so the clock runs about 560 um up the die's margin before it reaches the band.
     - medium
     - None. The plan fixes ``clk`` at the middle of the west edge. The trunk's first buffer sits in the band, and the tile pins are reached at about 1.5 ns.
     - Clock reports of runs r13 to r16.
   * - R3-5
     - The 3% IR drop limit is not divided between the levels.
     - medium
     - The specification splits it 1.5% for the tile and 1.5% for the top, as the locked limits do.
     - ``ir-sum`` over both sign-off runs.
   * - R3-6
     - With only horizontal Metal5 straps in the tile, three of every four rails would float.
     - medium
     - None needed. The tile also has Metal4 straps at a 96 um pitch (physical design notes), which join every rail.
     - The tile's grid and ir checks in run r12.
   * - R3-7
     - The plan gives neither the channel heights nor where the logic sits in them.
     - low
     - Channel 1 is 30 um and channel 2 takes the rest, and the SRAM pin registers are fixed under their pins (specification, Floorplan).
     - Floorplan check of runs r14 to r16.
   * - R3-8
     - The claim that no wire runs more than about 700 um in a cycle does not hold for the feed's second stage, whose nets reach two tiles 1,000 um apart.
     - low
     - The specification now gives about 1,000 um.
     - Placed timing of the feed paths.
   * - R3-9
     - The outline is 1.9985 to 1, not 2 to 1.
     - low
     - None. The core is rounded to whole sites and rows, and the floorplan check allows 1%.
     - Floorplan check.
   * - R3-10
     - The bit-mask and BIST inputs of the SRAMs add about 800 pins that need ties.
     - low
     - The wrappers tie them as the plan says, with tie cells that the placer puts beside the pins.
     - The top's lvs and drc in its whole sign-off run.
   * - R3-11
     - The tile trunk and the top's tree share only the port, so 5% OCV on both 3.9 ns paths adds about 0.39 ns of skew to every path between the levels.
     - low
     - None. The tile pins must be reached about 2.4 ns before the top's registers, so the two paths cannot share more. Hold repair works with the derated paths.
     - Flat timing across both levels.
   * - R4-1
     - Synthesis merged registers with equal inputs: one set of pin registers drove all four obstacle SRAMs across the band, the feed registers of the four tiles became one set, and 412 registers of the RTL had no partner in the netlist. The merged registers gave the hold miss from ``u_obs3.write_address_pin[7]`` into ``u_obs0.u_sram/A_ADDR[7]``, the 1.4 ns slew at ``u_link1.u_sram/A_DIN[42]`` and part of the overflow in channel 1 (run r28).
     - high
     - Synthesis keeps every register apart: arrays of registers are mapped to flip-flops before the memory passes, and every flip-flop is split to single bits and kept until it is a library cell (physical design notes, Synthesis). The top's netlist has 5,945 flip-flops against 5,539.
     - The top's ``rtl`` item of run r29, with every register matched and proved.
   * - R4-2
     - The antenna pass of the top's detailed route ran away: after the first route (24 violations, 205 antenna nets) it stood at 755 violations at its eighth pass after 33 minutes, and the first route was taken by hand (run r28).
     - high
     - The diode repair in the first route's session dropped the wires of 2,454 nets without a diode. The pass now runs in a session of its own, holds placed cells, and fails the stage when it moves cells, drops other wires or ends worse than the first route (physical design notes, Detailed route).
     - A replay on r28's first route (17 violations and 9 antenna nets after the pass, in 9 minutes), and the top's route stage of run r30, where the pass stalled at 141 violations and the stage failed as it must. The top's pass is off since, and its 217 antenna nets are open in the pending list.
   * - R4-3
     - Signal and clock wires crossed ``u_link1`` on Metal4 and shorted to its VSS stripes. An SRAM's Metal4 is its supply stripes and obstructions, closed by a horizontal strip of obstruction, so no wire can cross it there, but the global router counted the tracks over the stripes as free (run r28, 20 shorts).
     - high
     - The global router gets no Metal4 capacity over any SRAM.
     - The top's routing and lvs items of run r29.
   * - R4-4
     - Folding the kinematics enable into its inner gates put the shared ``start`` on every inner gate's enable, which is due before the gate's early clock: setup missed by 0.230 ns on the word gates (run r28).
     - medium
     - The kinematics registers its own copy of ``start`` from the control's ``launch`` (Changes after RTL freeze).
     - The top's slack item of run r29.
   * - R5-1
     - The flow timed every corner at nominal capacitance, while sign-off times the slow corner with 1.12 times the extracted capacitance and the fast corner with 0.88 times. The routed tile of run r30 read -0.163 ns of setup in the flow's own final report and -0.689 ns at sign-off, and the flow's repairs had stopped short of it.
     - high
     - The tree and global-route estimates, the routed ECO's parasitics and the final report take sign-off's scale per corner, and the tile's final stage reads a routed ECO that repairs on the extracted wires with the level's setup margin (physical design notes, Timing repair). On r30's routed tile the ECO's first report read -0.689 ns and -3.273 ns in all, as sign-off did.
     - The tile's slack item of run r31 (+0.156 ns setup, +0.075 ns hold).
   * - R5-2
     - The top's global route stage routed the whole level again after its antenna repair had finished, which dropped the repair's jumpers: the repair ended at 0 violations on r30, 178 nets broke the ratio after the reroute and 217 after detailed routing.
     - medium
     - The level is routed whole again only after a stopped repair, and the routed ECO gives the nets that detailed routing leaves over the ratio the antenna pass of the detailed route stage (physical design notes, Timing repair).
     - The top's global route stage of run r31 (0 antenna nets at global route, 112 after detailed routing) and its antenna item (2 nets after the ECO's pass, listed in the pending list).
   * - R5-3
     - Set without a corner after the estimates had become per corner, the clock wire estimate took the technology file's Metal5: the top's first tree stage of run r31 estimated the tiles' pins 1.28 ns after the port where each corner's values give 2.11 ns, and the routed top clocked its kinematics registers up to 4.719 ns after the port.
     - high
     - The clock wire is set per corner at the tree and global-route stages.
     - The top's tree stage and flat timing of run r31.
   * - R6-1
     - The routed ECO put a buffer beside distant clock pins of the kinematics and repaired hold on the estimate of its new wire. Once routed, the wire clocked ``u_kin.u_round_a.whole[9]`` 0.08 ns later, and hold missed by 13 ps at the fast corner on its scan data input (run r31).
     - medium
     - The top's ECO runs a second round on the first round's extracted wires, with a hold margin of its own (physical design notes, Timing repair; 0.03 ns until run r41, 0.08 ns since, see R9-1).
     - The top's slack item of run r32 (hold +0.030 ns in the flow's final report).
   * - R6-2
     - Seven AHB read-back registers of the top's hclk port paths were clocked 0.6085 ns after the mean of the 524 port registers, against 0.6 ns, at the end of a branch of four long-wire stages (run r31).
     - medium
     - The tree builder had hung the registers on the west half of hclk's tree, 700 um of wire and a repeater from their branch point. The ECO's second round now moves the branch of a late port register to an earlier net of its own tree, here one level up (physical design notes, Timing repair). Stronger leaf drivers (run r32), buffers of their own for a late leaf's distant loads (trials r32b and r32c) and clocking the registers from higher up their tree (a trial on r31, hold -0.138 ns) had not helped.
     - The top's clocks item of run r34 (0.44604 ns, none of 524 over; 0.6068 ns in r32).
   * - R6-3
     - The top's hand-off Liberty and SDC were written without the SRAMs' and the tile's Liberty, because the hand-off rules expanded the library list before the Makefile had defined it. The top's view lost the 240 arcs that pass through the tiles, and the recovery arcs of ``rst_n`` and ``test_mode`` read 0.209 ns low at the slow corner, since the reset buffer in front of ``u_tile2/rst_n`` saw no pin load (run r31).
     - high
     - The hand-off rules are read after the library list, and the Liberty session stops on a macro without Liberty.
     - ``make check-liberty`` on the views of run r32 (805 of 805 arcs within 1% or 5 ps at every corner).
   * - R7-1
     - The top's registers spread over 1.116 ns of clock arrival in flat timing, against 0.7 ns over both levels (runs r31 to r35). Clock nets with sinks above and below row B ran round the link SRAMs, 2 to 3 times their estimated length, since the placer had put 134 registers besides the SRAM pin registers above the link SRAMs; and the kinematics' and ``u_control``'s gates clocked registers spread over 1 to 3 mm, behind deep trees that the tree stage itself estimated 0.827 ns apart.
     - high
     - Soft blockages keep global placement out of the space above row B, clock gates whose registers spread wider than 600 um are cloned before the tree, and the ECO's second round puts a buffer beside an SRAM clock pin that comes before the earliest register (physical design notes, Clock tree).
     - ``make clock-tree`` on run r36 (0.641 ns over the registers and 0.646 ns with the SRAM clock pins at the slow corner, with the flow's parasitics) and the top's clocks item of run r36.
   * - R8-1
     - The top's hand-off Liberty of release 1.1 gave ``clk`` a minimum clock-tree arc far below its registers' arrival: 1.527 ns for the falling edge at the slow corner against 3.283 ns for the rising edge, and 0.705 ns for both edges at the fast corner, where flat timing puts every register 1.67 to 1.99 ns after the pin. A chip's tree and hold analysis would have taken the block's registers up to 1.7 ns earlier than they are. ``make check-liberty`` compared setup, hold and clock-to-output arcs only.
     - high
     - OpenSTA's ``write_timing_model`` picks the earliest and latest sink of a clock by its whole latency, a tile's own clock-tree arc included, but writes only the delay up to the sink's pin, so a tile pin chosen as the earliest sink gives the tile pin's arrival alone. The hand-off and flow views now rewrite each clock pin's arcs with the latency that ``report_clock_latency -include_internal_latency`` gives for the same sinks in the same session (flow/clock_tree_arcs.tcl). The hand-off arcs are also tables over the pin's transition, because the tile's latency grows by about half the transition at its pin. ``make check-liberty`` now holds both arcs of every clock, edge and corner to flat timing through both levels (integration notes, Views).
     - The tile's views of run r38 (336 arcs at each corner, the four clock-tree arcs equal to flat timing), ``make check-liberty-case LIBERTY_CASE=tests/cases/liberty_clock_tree_arc.sed`` (fails as it must), and the top's views of run r38, whose databases are r36's (813 arcs pass at every corner, where release 1.1's views miss the falling edge's minimum by 1.764 ns at the slow corner and both edges' by 0.76 ns at the fast).
   * - R8-2
     - The 4.450 ns insertion of ``clk`` through both levels counts the ``sg13g2_buf_2`` that the constraints put on the pin, driving the pin's load of 0.193 pF at the slow corner, but the share of that driving cell and of the wire from the pin was never measured, so the chip could not tell which insertion the 4.6 ns limit assumes.
     - medium
     - ``make clock-tree`` reports the clock entry (the pin's transition and the arrivals at the first two levels of cells behind it), and ``FLAT_NO_DRIVER=1`` times the inputs as the views do. The integration notes give the pin's load, the driver and transition that the 4.6 ns figure assumes, and the insertion from the pin without a driving cell (section Clocks).
     - Flat timing of run r38's final top over the routed tile, with and without the driving cell (0.563 ns of the 4.450 ns at the slow corner). A buffer at the pin is not added yet (integration notes, Open items).
   * - R8-3
     - The routed ECO (flow/eco.tcl, 611 lines) and the tree stage (flow/cts.tcl, 525 lines) held most of the closure logic, with about 690 comment lines of run history across flow/, the same driver walk twice (``tree_driver``, ``net_driver``), two walks of the ungated clock nets for SRAM clock pins in one step, and near twins of the earliest-register loop.
     - low
     - Comments give the action and its reason, the history stands in the physical design notes and run records, and each repeated walk is one procedure in flow/platform.tcl or flow/rc.tcl. The hand-off SDC session stops on a macro without Liberty, as the Liberty session does.
     - Each stage run again with the reworked scripts gave its database byte for byte: every stage of the tile to its final database, netlist and GDS, and the top's tree and global-route stages, and the top's two ECO rounds and final stage from r38's routed top (run r38 record). The top's detailed route with the reworked scripts is covered by the release's clean run only. CI on commits 7397161 and b697618 (7 of 7 steps each).
   * - R8-4
     - No stage had a time bound and no record gave stage times, so a stalled detailed route or antenna pass and a slow machine looked the same from outside. A clean ``make signoff`` of commit 5402107 took 7 h 26 min on another machine of this kind, against 1 h 59 min for run r37, and its first ECO round's antenna pass spent 1 h 19 min in one router iteration.
     - medium
     - Every stage writes its time to logs/times.txt, ``make signoff`` prints each step's time, each detailed route and antenna pass prints its own, and the antenna pass lists the nets that it routes again. The detailed routes, the routed ECO rounds and the antenna passes of both levels have time bounds, three times their time in run r38, which stop and fail the stage with a message (physical design notes, Run time). The slow iteration is the route's first pass over guide tiles (iteration 3): a worker built from a long net's global-route guide, a strip of 2,253.6 x 57.6 um in the top's channel 2, routes the channel's long east-west nets again one after another on one thread (run r38 record). It costs time only, and it is kept, since avoiding it changes the database.
     - A 10 s bound on the tile's global placement stopped it with ``stage 6_global of cdm_tile FAILED: stopped at its time bound of 10 s``, and a 2 s bound on a test session stopped the antenna pass's runner with ``antenna pass FAILED ... stopped at its time bound of 2 s``. Stage times of run r38 (run r38 record).
   * - R8-5
     - ``make -n -j3 signoff`` on a clean checkout stopped with ``No rule to make target 'build/cdm_tile/final.v'``: the final stage writes the GDS and netlist beside final.odb, and only the tile's GDS had a rule, so a parallel make could not tell where the hand-off's inputs come from. A sequential ``make signoff`` passed only because the final stage had run by the time the hand-off was reached.
     - low
     - Rules with an empty recipe tie both levels' final.gds and final.v to their final.odb (Makefile).
     - ``make -n -j3 signoff`` on a clean checkout of commit 4ee7348 lists every step; the same on commit 109634e stops as above.
   * - R9-1
     - The top of run r40, laid out again with the reset repairs, clocked its latest registers 4.865 ns after the ``clk`` pin at the slow corner, against 4.6 ns through both levels, and spread its registers and SRAM pins over 1.179 ns, against 0.7 ns. The tree stage had hung the kinematics' geometry word, capsule and row gates behind a chain of four of its delay buffers, and its gate balancing stopped where the nets above them had no room for another load.
     - high
     - The routed ECO's second round holds every ``clk`` register to a window of 0.6 ns after the level's earliest register, by moving the late branches, clock gates among them, to earlier tree nets within 300 um; the nets that a move changes are estimated again without their extracted wires. The round's hold margin is 0.08 ns, since with 0.03 ns ten scan paths between the moved registers missed hold by up to 0.022 ns at the fast corner (physical design notes, Clock tree and Timing repair).
     - ``make clock-tree`` and ``make flat-timing`` on run r41 (insertion 4.320 ns and skew 0.632 ns at the slow corner; every corner and mode meets setup and hold) and the top's sign-off run of r41.

Changes after RTL freeze
------------------------

Each change to the RTL after its freeze is listed here with the failing test or report that called for it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - The range fault of the geometry check is masked while the checked bank differs from the active one (``u_bridge``), so a bank swap clears it in the cycle in which the new bank becomes active.
     - Every gate-level run of the routed top of run r17 failed: ``east_fault`` bit 2 pulsed for one cycle at the first commit, because the configured flag rose one cycle before the swap cleared a fault taken from the geometry SRAM's power-on content. The RTL failed the same way from a random initial state.
     - The bench runs with ``+seed=2``, which now start from a random initial state (``+verilator+rand+reset+2``) and fail on the RTL before the change, and the gate-level runs of the sign-off command: on the routed top of run r25 the pulse no longer shows and 72 of the 96 runs pass; the 24 from the initial state seed1 fail on another cause, listed in the sign-off pending list.
   * - Each element of the tile's job control chain reads the link registers and the ring through its own registered one-hot copies of its select and ring index (``cdm_tile``, ring and link reads).
     - The placed tile missed setup by 1.112 ns on paths from ``ctrl_ring`` to the multipliers' operand registers, where one index bit drove up to 490 mux selects through a chain of 18 buffers (run r19 record).
     - The tile and top benches with unchanged figures, the tile's mutants (30 of 30 and 20 of 20), and the tile's whole sign-off run of run r19.
   * - Every clock gate inside the kinematics takes the free clock, with the kinematics enable folded into its own enable, instead of the kinematics' gated clock (``cdm_kinematics``, ``cdm_kin_cordic``, ``cdm_kin_thresholds``).
     - The clock tree balances every register to its deepest branch. Behind two gates in series, the top's registers were clocked at up to 6.276 ns against the limit of 4.6 ns through both levels (flat timing of run r25), and the tree stage of run r26 put them at a median of 5.216 ns. With the inner gates on the free clock, the same tree stage put them at 4.153 ns (run r28 record).
     - The top bench with unchanged figures, the top's coverage and mutants, and the tree stage and sign-off runs of run r28.
   * - Every clock gate in front of registers with an asynchronous clear is also open while that reset is asserted (the tile's gates, the kinematics gate, and the gates of the applied configuration, the geometry bridge, the joint shadow and the east outputs).
     - A reset that is asserted from power-up has no edge in simulation. From the initial state seed1, the tile's retimed reset started low, so the job chain behind its closed gate kept stray valid bits and the tile stopped after the first tick (gate-level runs of run r25). The same start failed the mutants' reference run once the kinematics change above moved the random draw.
     - The mutants' reference runs from random starts at both levels, and the gate-level runs of run r28.
   * - The kinematics registers its own ``start`` from the control's ``launch`` (``cdm_kinematics``, ``cdm_top``).
     - The shared ``start`` reached the enables of the kinematics' inner gates 0.230 ns late at the slow corner (run r28, case R4-4).
     - The top bench with unchanged figures and the top's slack item of run r29.
   * - The kinematics busy output is read as STATUS bit 6, KINEMATICS_BUSY (``cdm_ahb_slave``, ``cdm_top``).
     - The output was left open at the top, and mutant 6 of the top (a sequencer compare that keeps the unit busy 128 cycles longer) survived because no port showed it.
     - The top bench ``test=traffic``, which reads STATUS without pause through a servo cycle and checks the length of KINEMATICS_BUSY (1,044 cycles within the synchronizer's lag).
   * - Slots 0 to 7 of the tile take their own registered copies of the link bit for their operand selects (``cdm_tile``, slot operands).
     - One bit drove the operand selects of eight slots through a tree of buffers and set the tile's worst setup path, -0.199 ns into ``g_mul[0].u_mul/op_b_reg[8]`` (run r28).
     - The tile bench (15 of 15) and the tile's slack item of run r30.
   * - Each multiplier of the tile selects its operands with its own one-hot copy of the window phase (``cdm_tile``, multiplier pool).
     - The phase counter's bits drove every operand select of the pool and set the tile's worst setup path, -0.398 ns from ``phase[0]`` into ``g_mul[2].u_mul/op_b_reg[4]`` (run r29).
     - The tile bench (15 of 15), the four-state run and the tile's slack item of run r30.
   * - The active-bank bits of both sides take no reset. After a compute reset the compute side loads them from the fabric side only while the fabric side is ready, and the fabric side loads its copy from the compute side when it realigns (``cdm_control``, ``cdm_ahb_slave``).
     - With both resets overlapping, each side reloaded the other side's cleared copy, so STATUS read banks 0/0 and the next servo cycle ran on the former inactive banks in five of six orders of the two resets.
     - Top bench ``test=reset_both`` (six orders, then a registers-only commit and a servo cycle checked against the set in use before the resets), which fails on the RTL before the change.
   * - The readback's issued flag clears when its request is withdrawn (``cdm_geom_bridge``).
     - A fabric reset between the readback grant and the finish left the flag set, so the next word 0 read was never issued and held the bus in wait states.
     - Top bench ``test=reset_fabric`` (hresetn 2 to 4 cycles into a word 0 read, then another word 0 read after 0 or 2,000 idle cycles), which fails on the RTL before the change.
   * - The compute side's readback and count hold registers take no reset and their gate opens on a finish only (``cdm_geom_bridge``).
     - A compute reset after the acknowledge cleared them before the fabric side copied them, so a word 0 or CYCLE_COUNT read ended OKAY with zeros.
     - Top bench ``test=reset_compute`` (rst_n swept over the wait states of both reads), which fails on the RTL before the change.
   * - The fabric side ends a transfer in its wait states with ERROR when it takes hresetn, and its readback and count copies, staged registers and FAULT_SEEN take the clocked reset (``cdm_ahb_slave``).
     - A fabric reset ended a waiting read OKAY with zeros and a waiting geometry write OKAY without the write, and cleared the copies and staged registers under a read in its last data cycle.
     - Top bench ``test=reset_fabric`` (hresetn swept in 3 ns steps over a BASE_SLOW read, a CYCLE_COUNT read, a geometry write and a word 0 read), which fails on the RTL before the change.
