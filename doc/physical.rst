Physical design notes
=====================

Magdalena-CDM is hardened in two levels. The solver tile ``cdm_tile`` is placed and routed once, and the top ``cdm_top`` places four copies of it beside its nine SRAMs and its own logic. The flow is our own Yosys and OpenROAD Tcl, one script per stage in flow/, driven by the Makefile. Each stage reads the checkpoint of the stage before and writes its own, so a changed setting reruns only the stages that read it (the settings of each stage go into a stamp file under build/).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Checkpoint
   * - Synthesis (slow Liberty, Booth multipliers, Brent-Kung carry trees, no generic ABC pass, every register kept apart, ABC mapping to the clock period without buffering)
     - flow/synth.tcl
     - build/LEVEL/synth.v
   * - Scan replacement, before the power grid
     - flow/scan.tcl
     - 2_scan.odb
   * - Outline, rows, tracks, pins and macros
     - flow/floorplan_tile.tcl, flow/floorplan_top.tcl, flow/pins_*.tcl
     - 3_floorplan.odb
   * - Power grid
     - flow/pdn_tile.tcl, flow/pdn_top.tcl
     - 4_pdn.odb
   * - Slice placement (tile only)
     - flow/slice.tcl
     - 5_slice.odb
   * - Global placement and design repair
     - flow/global_place.tcl
     - 6_global.odb
   * - Scan stitching by location
     - flow/scan_stitch.tcl
     - 7_stitched.odb
   * - Detailed placement, timing report and picture
     - flow/detail_place.tcl
     - 8_placed.odb
   * - Clock tree, setup and hold repair with propagated clocks
     - flow/cts.tcl
     - 9_cts.odb
   * - Global route, repair on routed parasitics, antenna diodes, filler cells
     - flow/global_route.tcl
     - 10_groute.odb
   * - Detailed route, with an antenna pass in a session of its own where needed
     - flow/detail_route.tcl
     - 11_route.odb
   * - Routed ECO on both levels (``make eco-tile``, ``make eco-top``; the top repairs timing only): extraction with the cut resistances in a session of its own, one file a corner with sign-off's capacitance scale, then slew, hold and setup repair on those parasitics, buffers beside clock pins that a leaf reaches over a long wire, the changed nets routed in the router's incremental mode, and the antenna pass of the detailed route stage, in a session of its own, where nets are left over the antenna ratio
     - flow/extract.tcl, flow/spef_corner.tcl, flow/eco.tcl
     - 11_route.spef, 11_route_slow.spef, 11_route_fast.spef, 12_eco.odb; at the top also 12_eco.spef and its corner files, 13_eco.odb
   * - Metal fill (the tile on Metal1 to Metal5 only, the top off the tiles), netlist, DEF, GDS, SPEF nominal and by corner, timing report and picture
     - flow/final.tcl
     - final.odb, final.v, final.def, final.gds, final.spef, final_CORNER.spef
   * - Hand-off views from the final database, one session a corner: the tile's for the top, the top's for the chip (first built on run r17)
     - flow/views.tcl
     - build/cdm_tile/views/, build/cdm_top/views/

The hand-off views are built by ``make handoff`` (flow/handoff.mk) and described in the integration notes. The flow extracts with the platform's rules, which hold a single nominal corner, and with the cut resistances that the sign-off extraction sets, and gives each corner the capacitance scale that sign-off gives it (1.12 at the slow corner, 0.88 at the fast); its estimates before routing take the same scale (see Timing repair). Flat timing reads the sign-off runs' corner parasitics. Synthesis keeps the RTL's state encoding (Yosys -nofsm): a state register recoded one-hot with a synchronous reset never left an all-zero power-on value (run r17 record). At the top, synthesis also keeps registers out of the tables that it infers (Yosys -nordff): otherwise it turned the CORDIC's arctangent case into a table with the step register merged into its read port, 17 registers that the sign-off command's rtl comparison could not match to the RTL (run r25 record). Registers with equal inputs are kept apart. Yosys otherwise merged them: one set of pin registers served all four obstacle SRAMs across the band and one set of feed registers all four tiles, and 412 registers of the RTL had no partner in the netlist (run r28). Arrays of registers are therefore mapped to flip-flops before the memory passes, which had widened the feeder's tag pipeline into one word, and every flip-flop is split to single bits and marked to keep until it is a library cell, because width reduction takes equal top bits of a register as a sign extension. ABC maps to the clock period: Yosys hands the delay target to a script of our own only where the script asks for it, and without it ABC had mapped each module for its own least delay, so the tile fell from 49,258 to 45,700 cells once it did (run r30 record). Yosys's own Booth recoding (``synth -booth``) is not used, because it made the kinematics products 7.5 ns slower when it was tried with the generic ABC pass still in. The tile's fill stays on its own layers, and the top takes its fill off the tiles and stops at Metal5, so TopMetal1 between the straps and TopMetal2 are left to the chip, because the top's TopMetal1 straps cross the tiles and the tile's abstract leaves Metal5 and the top metals open. ``make signoff`` builds both levels to GDS and then runs the sign-off command on each level and the project's own scripts, each in turn, and fails at the end if any of them failed.

Clock tree
----------

The clock tree is built by OpenROAD's tree builder from ``sg13g2_buf_8`` and ``sg13g2_buf_16`` only, with leaf clusters of at most 8 sinks, because the Liberty fanout limit of 8 holds on clock nets too. The builder balances each gated clock net on its own and the latency of the gated nets against the ungated ones. Its own latency report mixes the two corners when both are loaded, so the flow reports the clock arrival at the register pins per corner (flow/clock_report.tcl). Smaller buffers, 60 um leaf clusters and a buffer every 100 um clocked the tile's registers 2.70 to 3.06 ns after its pin at the slow corner, and the two largest buffers with 150 um clusters and 200 um spacing 2.19 to 2.59 ns.

At the top, the tree's repair of long clock wires is told to leave none longer than 800 um (``cdm_top_CLOCK_MAX_WIRE``). With the repair's own bound, run r17 kept a 0.917 pF hclk net whose far leaf buffer took 1.15 ns at the fast corner, so the AHB write data registers behind it were clocked 1.3 ns after the other hclk registers and missed hold at sign-off by 0.86 ns. At 400 um the trunk from the port at the middle of the west edge to the root at the middle of the die took seven repeaters and 1.56 ns (run r25); at 800 um the tree stage clocks the top's registers 0.4 ns earlier. A tree buffer that the builder leaves with more than 8 loads gets them split by x behind buffers of at most 8 (the CORDIC step clock's root buffer had 16).

The builder balances every register to the deepest branch of its clock, with delay buffers at the root of the shallower ones. In run r25 the kinematics had gates behind its own gate, so the whole top was clocked for two gates in series: its registers at up to 6.276 ns after routing, against the limit of 4.6 ns through both levels, and a skew of 2.882 ns over both levels. Every gate inside the kinematics now takes the free clock with the unit's enable folded into its own, so no gate stands behind another. The estimates that the tree and repair stages work with took the platform's layer capacitances, which are about half the extracted ones on the top's long clock wires (Metal5 0.086 fF/um; the extracted wire capacitance of the long clock nets was 1.6 to 2.6 times the global-route estimate), so the top's stages from the tree on use 0.200 fF/um on Metal4 and Metal5 (``cdm_top_LAYER_CAP``, flow/rc.tcl). With that, r25's global routes estimate the top's registers at a median of 4.968 ns against 5.055 ns routed.

The builder takes a clock gate's clock pin as one more sink and clocks it with the registers, so the registers behind a gate came one gate and one subtree after the free registers of their clock. At the top each gate is moved up its tree, past the delay buffers that the builder put above it, until its registers' median arrival is no later than the free registers' median (``cdm_top_BALANCE_GATES``). On the trial placement of the r29 netlist this took the tree stage's latest register from 4.145 to 4.052 ns and the hold buffers from 1,540 to 1,308.

The top's own tree is then moved later by buffers at its root until the median clock arrival of its registers meets that of the tiles' registers, which are clocked ``cdm_top_TILE_CLOCK_LATENCY`` after their pin. Where the top's tree is the later one, the trunk to the tiles is delayed at its root instead. The latency is measured on the routed tile without a driving cell on its pin (``make tile-clock-latency``, 2.065 ns for the tile of run r31 with sign-off's capacitance at the slow corner, 1.991 ns for the tile of run r30 at nominal capacitance), because the tile's own report counts the driving cell that its constraints put on the clock port. In run r28 the tree stage estimated the top's registers at 3.264 to 3.750 ns and the tiles' pins at 1.812 ns. After routing, flat timing over both levels puts the tiles' registers at 3.401 to 3.885 ns and the top's at 3.266 to 4.190 ns: an insertion of 4.190 ns, within the limit of 4.6 ns, and a skew of 0.924 ns, over the limit of 0.7 ns. The top's routed tree spreads its registers about twice as far as the estimate.

Two causes kept the top's routed tree spread over 1.116 ns until run r35 (run r36 record). Global routing has no Metal4 over an SRAM and Metal5 runs along the row, so a clock net with sinks above and below row B runs round a link SRAM's end: in r34 the placer had put 134 registers besides the SRAM pin registers above the link SRAMs, and the registers behind such nets came up to 0.53 ns later than the tree stage estimated, while all others came 0.12 to 0.46 ns earlier. Soft blockages over each link SRAM's width, from its top edge to the core's, now keep global placement out of that space; the SRAM pin registers stand there from the stage before, and legalization and repair, which do not read soft blockages, may still use it. And the gates of the kinematics, its capsules and ``u_control`` clocked registers spread over 1 to 3 mm of the band, behind deep trees that the tree stage itself estimated 0.827 ns apart. A gate whose registers spread wider than 600 um (``cdm_top_GATE_SPAN``) is cloned before the tree is built: its registers are split by x into groups of equal count, one for each 600 um of the span, and each group after the first gets a copy of the gate at its centre, on the same clock, enable and test enable (11 copies in r36). Cloning alone (trial r34e) had cut the tree stage's estimate of the spread to 0.411 ns, but the routed top read 1.111 ns behind the nets round row B; with both, the first route of r36 reads 0.646 ns over both levels' registers and an insertion of 4.450 ns.

The tree stage's gate balancing stops where the net above a gate has no room for another load, and the builder's delay buffers can then leave gates late. On the netlist of run r40 the kinematics' geometry word, capsule and row gates hung behind a chain of four delay buffers (``delaybuf_21``, ``_19``, ``_20`` and ``_17``, about 1.0 ns at the slow corner), and their registers came up to 1.18 ns after the top's earliest over both levels. The routed ECO's second round therefore holds every register of ``clk`` to a window of 0.6 ns after the level's earliest register at the slow corner (``cdm_top_CLOCK_SKEW_TARGET``), against the limit of 0.7 ns over both levels: the flow's arrivals read about 0.05 ns more skew than flat timing, and the tiles' registers lie inside the top's spread. The branch of each later register, which may be its leaf, a tree buffer above it, its clock gate or a tree buffer above the gate, moves to an ungated tree net that drives only tree buffers and gates, has fewer than 8 loads and whose driver stands within 300 um (``cdm_top_CLOCK_SKEW_REACH``), at the net that lands the branch's registers nearest the middle between the clock's mean arrival and 0.05 ns inside the window. Gated branches stay gated, and a tree buffer left without loads is removed. A longer reach joined long new wires to trunk nets of the register tree, which slowed those nets' other loads (two SRAM clock pins by 0.28 ns in a trial with 650 um). The nets that a move changes keep their names, and their extracted wires have no wire to the new load, so after each of up to four passes they are taken out of the extracted files and estimated (run r41 record).

The SRAM clock pins join the input net of the leaf buffer nearest to them, one buffer before the registers there, for the hold of their inputs. With the registers this close, two of them came first: ``u_link3`` and ``u_obs3`` 0.077 and 0.050 ns before the top's earliest register of r36, which made the skew with the SRAM pins 0.718 ns. In the ECO's second round an SRAM clock pin of clk that comes more than 0.02 ns before the top's earliest register of clk gets a buffer of its own beside it, fed from its net (``cdm_top_SRAM_CLOCK_FLOOR``); moving such a pin to a later net of its tree instead found no free leaf net near two of the pins. Their read paths kept more than 1.0 ns of setup slack and their inputs more than 0.2 ns of hold slack.

The builder also gathers registers that stand under distant SRAM pins into one leaf. In run r16 one hclk leaf spanned 1.4 mm, and 39 register clock pins had up to 604 ps of transition at the typical corner, where sign-off allows 150 ps. The routed ECO therefore gives such pins a buffer beside them, fed from the same net, one for the pins within 100 um of each other. The flow times this at the slow corner only, whose clock transitions ran about 1.3 times the typical ones in r16, so the bound there is 0.18 ns (``cdm_tile_CLOCK_SLEW_SLOW``, ``cdm_top_CLOCK_SLEW_SLOW``).

Timing repair
-------------

The flow leaves ``test_mode`` and ``scan_en`` free, so that hold repair also sees the shift paths. At the top, setup is repaired with both held low, as sign-off times the functional mode (``cdm_top_REPAIR_FUNCTIONAL_SETUP``). With them free, the worst setup paths at global route in run r17 started at ``scan_en`` at 136 MHz (-1.66 ns), paths that only the 50 ns shift mode uses, and took the repair's effort, while hold repair at the same stage stopped after 8 buffers (RSZ-0064).

Sign-off extracts the routed wires once and times the slow corner with 1.12 times their capacitance and the fast corner with 0.88 times. Until run r31 the flow timed both corners at nominal capacitance: the routed tile of run r30 read -0.163 ns of setup in the flow's own final report and -0.689 ns at sign-off. The estimates of the tree and global-route stages (flow/rc.tcl), the routed ECO's parasitics and the final report now take sign-off's scale per corner (``corner_capacitance_scale`` in flow/platform.tcl); on r30's routed tile the ECO's first report read -0.689 ns and -3.273 ns in all, as sign-off did.

The final stage of both levels reads the routed ECO (flow/eco.tcl). It repairs on the extracted wires, and the nets that a repair changes are estimated from placement, because without an estimate they counted as having no wire at all and two resized gates on r30's routed top seemed to mend 0.46 ns of setup. Setup is repaired with the level's margin (``cdm_tile_SETUP_MARGIN``, 0.4 ns), because legalization and routing lengthen the repaired paths: a first trial on r30's routed tile ended its repair at +0.033 ns with no margin, and the same database read -0.342 ns both in the flow's final report and at sign-off once routed. The top repairs timing only (``cdm_top_ECO_REPAIR_DESIGN = 0``): with slew repair too, a trial on r30's top routed 2,280 nets again and the detailed router still had 973 violations after eight passes, while the top's sign-off electrical item passes without it. Sliced registers keep their cells, since the legalizer does not move them: in that trial 12 of them were upsized in place and overlapped their neighbours. The changed nets are routed in the router's incremental mode, which counts the wires that stay: a whole global route of the routed tile stopped on congestion (GRT-0116), and one of the routed top gave guides that the detailed router could not meet (300 violations, 260 of them Metal4 shorts, after ten passes). Nets left over the antenna ratio get the antenna pass of flow/detail_route.tcl in a session of its own: on the tile the one or two nets that the ECO's route breaks, on the top also the first route's, since the route stage's own pass is off there. On r31's top the pass took 121 antenna nets to 2 in five minutes with no router violation, where on r30's first route it had stalled.

The top's ECO runs twice (``make eco-top``). Its first round left hold 13 ps short at the fast corner on run r31, where its own estimate had read +0.080 ns: a buffer that it put beside distant clock pins clocked a kinematics register 0.08 ns later once its wire was routed. The second round reads the first round's result, extracted in the same way, so only its own new nets and the clock nets that it changes are estimated. It repairs hold with the first round's margin of 0.08 ns (``cdm_top_ECO2_HOLD_MARGIN``), because with 0.03 ns the clock nets that its moves change (section Clock tree) came out of routing up to 0.053 ns off their estimate, and ten scan paths between the kinematics' geometry word registers missed hold at the fast corner by up to 0.022 ns at sign-off (run r41 record). It also holds the port registers of each clock, the scan chains' first and last registers among them, to a window after their mean clock arrival (``cdm_top_PORT_SKEW_TARGET``, 0.5 ns for hclk in the flow's timing, which reads about 0.04 ns more than sign-off, whose limit is 0.6 ns). The branch of a later port register takes its clock from an earlier net of its own tree: its leaf or one of the three tree buffers above it moves to a net of tree buffers with room for a load, within ``cdm_top_PORT_SKEW_REACH`` (650 um), by the smallest shift that brings it within the window and not before the mean; no branch leaves or joins a clock gate's subtree, and a tree buffer left without loads is removed. The tree builder had split hclk's sinks by count, so the AHB read-back registers at x = 2400 to 2800 um hung on the west half of the tree, 700 um of wire and a repeater from their branch point, 0.65 ns later than the east half's nets beside them. On r32's first-round database the step moved that branch one level up, and the top's hclk port skew at sign-off went from 0.6068 ns to 0.446 ns (run r34); stronger leaf buffers, the earlier form of the step, had gained 1.7 ps, since the delay sits in the wires. The round also left no antenna net, since its antenna pass took the first round's last two. The scan chains' end registers were left out of the window until run r40, where the head of chain 80 came 0.539 ns after the mean of the clk port registers at sign-off, over the limit of 0.5 ns; with them in the window the round moved its branch of the tree, by 0.397 ns in its own estimate.

Outlines
--------

The outlines are derived from the measured cell areas, not from the plan's estimate. Each core is sized for its routed cells: the growth from the scan netlist to the routed database is applied when the core is sized, so that the routed utilization lands on its target. In run r28 the tile grew from 804,617 to 955,527 um2 (clock tree 82,595, repair 56,384, hold 6,009, antenna diodes 408) and the top from 510,882 to 687,884 um2 (tie cells 39,561, clock tree 68,245, repair 38,364, hold 20,762). The top's tie cells were one for each reset pin of a register without reset; a tie cell now serves up to eight pins (``cdm_top_TIE_FANOUT``). The growth is 1.18 for the tile and 1.38 for the top. In run r30 the top grew 1.35 times (532,791 to 717,648 um2, with 1,492 hold buffers at the tree stage) and routed at 54.2%. Its growth was then raised to 1.38, because the repairs now see sign-off's corner capacitance and a routed ECO on r30's top added 282 slew, 404 hold and 17 clock buffers. With 1.38 the top routes at 52.3% in run r31, its routed ECO included. Both dies must stay within the specification's outline goals, 1,681,000 um2 for the tile and 9,418,000 um2 for the top. The utilization of the tile is its standard-cell area over its core (target 58%). The utilization of the top is its standard-cell area plus the SRAM area over the core less the four tile footprints (target 52%). ``scripts/check_floorplan.tcl`` measures both, and holds utilization to its target on the routed database.

The top's die is twice as wide as high. Four tiles and three channels of 20 um span its core, so the tile's width is fixed by the top's width, and the tile's height then follows from its area. With the top's own cells and SRAMs at 52% beside the tiles, the tile is 1.62 times as high as it is wide (``cdm_tile_ASPECT``). The tile of runs r30 and r31 is 1003.68 x 1625.40 um (1,631,381 um2), and the top's outline follows it (4313.28 x 2158.38 um in run r31). The band above the tiles is about 500 um high, far less than the plan's, because the tile is far larger than planned (see the first synthesis record in runs/). The band holds two SRAM rows and the top's logic at about 60% density in its channels.

Tile floorplan
--------------

Every signal pin of the tile is on its north edge, with ``clk`` at the middle, because the feeder and the min tree sit north of the tile row. Each chain's ``scan_in`` and ``scan_out`` stand 2.4 um either side of the middle of that chain's twentieth of the core's width, above the upright strip of flip-flops that the chain runs down and back up, and the other pins are spread by the pin placer. Left to the pin placer, all scan ports came to the east end of the edge, up to 930 um from their chains' ends, and the placed tile of run r21 missed the functional mode's 1.1 ns budget on ``scan_out`` by 0.590 ns; with the ports above their chains, run r23 has +0.326 ns there. Signals route on Metal1 to Metal4. The grid is Metal1 rails, Metal4 straps of 2 um at a pitch of 96 um, and Metal5 horizontal straps of 2 um at a pitch of 30.24 um, which are the tile's power pins.

The operand registers and the two pipeline stages of each pool multiplier (``g_mul[k].u_mul``) and of the squarer (``u_square``) are placed by ``flow/slice.tcl`` in bit-ordered columns, one column a multiplier, and fixed before global placement. The script finds them by name and writes their sites to build/cdm_tile/slice_sites.csv, so that the floorplan check can hold them within 2 um of their sites.

Top floorplan
-------------

The tiles sit in a row along the south edge, west to east, 20 um apart. The SRAMs are pins-down macros and stand in two rows, both with their pins south. Row A hangs from the core's north edge: ``u_geom`` at the west end, next to the kinematics, then ``u_obs0`` to ``u_obs3``. Channel 1 under it is 50 um high and takes the obstacle SRAMs' capture and write registers with their hold delay cells; global placement is kept out of it and out of the rest of the space above row B's SRAMs by soft blockages, since in run r34 it had put 134 other registers there, whose clock nets then ran round the link SRAMs (section Clock tree). At 38 um it kept overflow of 1 or 2 over ``u_link1`` once each obstacle SRAM had pin registers of its own (run r29). Row B (``u_link0`` to ``u_link3``) stands under channel 1, spread over the core's width with equal free spaces of at least 150 um at both ends and between its SRAMs (195 um with the tile of run r21). Its pins face channel 2 (about 219 um high), which also faces the tiles' pins and holds the rest of the logic. The two channels meet through the three spaces between row B's SRAMs, which hold no cells, and at both ends of row B, where the logic has the band's full height. With one space of 150 um over the middle of the tile row and 20 um between the other SRAMs, global routing of run r22 took the obstacle SRAMs' nets straight over ``u_link0`` and ``u_link1`` (860 of its 884 congestion markers lay in cells of no capacity there). ``flow/floorplan_top.tcl`` places every macro by name from these rules, and the floorplan check holds the rows, their orientation and each space of row B. The band's channels hold logic at about 60% density, so the global router's shares of unused tracks decide its overflow there (run r16). The top leaves 15% of Metal2 and 5% of Metal3 unused and all of Metal4 and Metal5 in use (``cdm_top_GRT_ADJUSTMENTS``). With 10% on Metal3 an overflow of 17 remained in channel 1, which the incremental routes of repair refused (GRT-0232), so Metal3 was given 5% more.

The AHB, joint, reset and test pins are on the west edge and the east outputs on the east edge, all below row A, which covers the north end of the west edge. ``clk`` enters at the middle of the west edge. The scan ports of each tile's chains are on the edge nearer that tile, found by tracing the port's net to the tile pin that it serves: tiles 0 and 1 west, tiles 2 and 3 east.

The top routes signals on Metal1 to Metal5. Its grid is Metal1 rails, TopMetal1 vertical straps of 2.2 um at a pitch of 75.6 um over the whole outline (its power pins), and Metal5 straps over each SRAM, which reach the SRAM's Metal4 supply pins. TopMetal1 joins each tile's Metal5 pins directly. TopMetal2 is left to the chip.

An SRAM's Metal4 is its supply stripes and obstructions, and a strip of obstruction closes every gap between them, so no wire can cross an SRAM on Metal4. The global router counted the tracks over the stripes as free, and in run r28 the detailed router laid the wires it sent there as shorts to VSS over ``u_link1``. The global router now gets no Metal4 capacity over any SRAM (flow/sram_routing.tcl), and the first route of run r29 ended with no violations.

Detailed route
--------------

Where the first route leaves nets over the antenna ratio, the stage writes it out and starts a second OpenROAD session for the antenna pass. In the first route's own session the diode repair also dropped the wires of the nets around each new diode: on r28's first route it took the wires of 2,667 nets, 2,454 of them without a diode, while the pass reported 217 nets routed again, and the second route stood at 755 violations after 33 minutes. In a new session the same repair drops no other wire. The pass holds every placed cell while one iteration of diodes goes in, routes again only the nets with a new diode and the SRAM clock nets, and stops the second route after 16 passes, since the 17th rips up whole regions again. The placed cells are held because, with three repair iterations on r28's first route, the diodes' legalizer moved 126 cells under the pins of ``u_link1``, and the global router drops the wires of every net on a moved cell. Only those nets are routed again, because a second route of the whole top took 48 minutes and left shorts that the first route had not (run r25). The stage fails with a message when a placed cell moved, another net lost its wires, the incremental global route stopped, or the route ended with more violations than the first. On r28's first route the pass ended at 17 violations and 9 antenna nets in 9 minutes. On r30's first route (0 violations, 217 antenna nets) its second route stood at 141 violations in its seventh pass, six minutes a pass, so the top's pass is off (``cdm_top_ANTENNA_PASS = 0``): the first route is the stage's result, and the stage says so in its log.

Most of the top's antenna nets came from the global route stage itself. Its antenna repair ended at 0 violations on r30 (jumpers for 170 nets, then 77 diodes), and the whole-design reroute that followed, there to give the router routes for its estimate after a stopped repair, dropped the jumpers: 178 nets broke the ratio again. From run r31 the level is routed whole again only after a stopped repair.

Run time
--------

Every stage appends its wall time and peak memory to build/LEVEL/logs/times.txt, ``make signoff`` prints the time of each of its steps, and each detailed route and antenna pass prints its own time in its log. Run r38, ``make signoff`` on a clean checkout of commit 5402107 on a machine of 15 cores and 48 GB, gives the stage times below. The same build, since the commits after c84c60f change only documents, took 1 h 59 min in all on the machine of run r37 and 7 h 26 min on another machine of this kind, so machines of one kind differ by more than a factor of two.

.. list-table:: Longest stages of run r38 (s)
   :header-rows: 1

   * - Stage
     - ``cdm_tile`` (6 threads)
     - ``cdm_top`` (12 threads)
   * - Global placement (6_global)
     - 289
     - 382
   * - Clock tree (9_cts)
     - 420
     - 178
   * - Global route (10_groute)
     - 931
     - 559
   * - Detailed route (11_route)
     - 3,321, its antenna pass about 666
     - 2,356 (antenna pass off)
   * - Routed ECO (12_eco), first round at the top
     - 1,757, its antenna pass about 602
     - 6,374, its antenna pass about 5,962 (see below)
   * - Second ECO round (13_eco)
     -
     - 743
   * - Final stage (12_final)
     - 122
     - 132

The stages that run the detailed router have time bounds, and so has the antenna pass, which runs in an OpenROAD session of its own. Each bound is three times the stage's or the pass's time in run r38, rounded up to 300 s (``cdm_tile_BOUND_11_route`` and the like in the level's settings, ``<level>_BOUND_antenna`` for the pass, which the stage hands on as ``ANTENNA_BOUND``). The second ECO round's antenna pass, which takes the first round's last few nets, shares the top's pass bound. A stage past its bound is stopped and fails with ``stage 11_route of cdm_tile FAILED: stopped at its time bound of 10200 s``, and a pass with ``antenna pass FAILED ... stopped at its time bound``, since the router gives no sign of a stall otherwise. On a slower machine ``TIME_BOUND_SCALE`` stretches every bound.

The top's first ECO round spends most of its time in one router iteration of its antenna pass. In r38 the pass routed 131 nets again. Its route ran iterations 0 to 2, which rip up and route whole regions, in 77, 58 and 21 s, down to 95 violations, and then stood for 93 minutes in iteration 3, the router's first pass over guide tiles, with one thread at work and every other thread waiting, as on the machine that took 7 h 26 min. That iteration ended at 0 violations. The pass over guide tiles builds its workers from the global-route guides of the nets in each violation (``FlexDR::guideTilesFlow`` in OpenROAD's detailed router), and a guide of a long net is a long strip. Thread samples of the same pass, run again on r38's routed top with the reworked scripts, read the busy worker's box by a debugger from the router's memory: 2,253.6 x 57.6 um in channel 2 (x from 727.2 to 2980.8 um, y from 1742.4 to 1800.0 um), where that one worker routed the long east-west nets of the channel again one after another by maze search (``net9305``, ``net21345``, ``net21397``, ``net21494`` and ``net11032`` among them, repeater chains of up to 1.3 mm). The iteration stood twice, for 54 and for 15 minutes, so two such workers ran alone, of which the first was sampled; in r38 the samples had found the thread under the same pass setting up a worker's design-rule checker on its nets' pin polygons (``FlexGCWorker`` init). Copies of the pass on the same database stood the same way with the SRAM clock nets left as routed, and ending the route after iteration 2 avoids the stand but leaves 95 violations, which the pass must not. The round's database came out as in run r36 each time (12_eco 5cd4fb92), so the long workers cost time only. Fewer violations before that iteration, or shorter guides in channel 2, might avoid them; either changes the database and was not tried. The pass therefore stays as it is, its time is printed, and its bound allows for that iteration (run r38 record).

Scan
----

Every flip-flop is replaced by its scan twin before the power grid is built, because the tool's scan replacement fails once the grid exists. After global placement the chains are stitched by location, one clock per chain and never ending on a synchronizer's first stage. Among a chain's last 16 flip-flops, the one with the shortest Q net at global placement becomes the last, since it also drives the scan output. The floorplan check holds every chain to 400 flip-flops.
