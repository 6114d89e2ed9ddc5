# Magdalena-CDM

Magdalena-CDM is the capsule distance monitor of a collaborative-robot safety controller, hardened in IHP SG13G2 at 136 MHz. In every 8 kHz servo cycle it turns seven joint angles into world-frame capsules for the arm's eight links, for the current pose and for seven predicted braking poses, checks them against up to 128 obstacle capsules on four solver tiles, and reports each link's minimum clearance with slow and stop flags to the safety MCU on its east edge. The block has two levels: the solver tile `cdm_tile`, hardened once and placed four times, and the top `cdm_top` with nine SRAMs, the kinematics, the feeder, the min tree and the AHB-Lite and joint interfaces.

![Routed top](runs/cdm_top_routed.png)

The picture is the routed top of run r36, with the four routed tiles of run r31 along its south edge and the two SRAM rows in the band above them; runs/cdm_tile_routed.png shows the tile. Run r36 (runs/r36_row_b_clock.rst) rebuilt the top from global placement with the flow of commits 8987bdc to f6bc4b7: soft blockages over the space above row B, clock gates wider than 600 um cloned before the tree, and a buffer beside an SRAM clock pin that comes before the top's earliest register. It closes the clock skew over both levels, the last open target. Release 1.1 (see below) is built by commit c84c60f: run r37, `make signoff` on a clean checkout of that commit, made the databases, netlists, views and sign-off figures of run r36 byte for byte (runs/r37_clean_checkout.rst), so every figure marked r36 or r37 comes from that commit's `make signoff`. Figures marked r31 to r35 were measured on those runs and hold for release 1.1's tile too, since the tile is the same files; release 1.0 is commit 3670b24 (runs r34 and r35). Both levels are signed off: the whole sign-off run ends `SIGNOFF PASS` on the tile (30 checks passed, r32 and r37) and on the top (31 passed in r36's recorded run, 32 in r37), and `make signoff` ends with no step failed: the project's own checks all pass.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Current-pose flags after the tick | 1,800 cycles | 1,556 cycles | top bench `workload`, r30 |
| All-pose flags after the tick | 16,000 cycles | 10,625 cycles | top bench `workload`, r30 |
| Tile throughput at `MULTIPLIERS` = 6 | 1 pair every 5 cycles | 5.0 cycles a pair | tile bench `workload`, r03 |
| Tile size | 16,000 cells planned, sign-off bar 48,000 | 46,200 cells (46,196 counted by the sign-off command; 49,197 in r28) | r31 |
| Top's own logic | 15,000 cells planned | 23,429 cells (miss of the plan; within the sign-off bar) | r31 |
| Tile outline | die at most 1,681,000 um2 | 1003.68 x 1625.40 um, 1,631,381 um2 | r31 |
| Top outline | die at most 9,418,000 um2, twice as wide as high | 4313.28 x 2158.38 um, 9,309,804 um2, 1.998 to 1 | r31 |
| Setup, slow corner, placed, tile (functional mode, estimated wires, no timing repair yet) | WNS no worse than -0.37 ns | -0.691 ns (reg2reg, multiplier stage 2 into a point step; miss; the placement of r30 stands in r31) | r31 |
| Setup, slow corner, placed, top (functional mode, estimated wires) | WNS no worse than -0.37 ns | +0.988 ns | r31 |
| Setup, slow corner, tile (sign-off, extracted) | slack not negative | +0.156 ns (-0.689 ns in r30) | r31 |
| Hold, tile (sign-off, extracted) | slack not negative | +0.075 ns, passes at every corner | r31 |
| Setup and hold, top (sign-off, extracted) | slack not negative | setup +0.080 ns, hold +0.044 ns, every corner and mode (+0.071 and +0.030 ns in r34) | r36 |
| Global route overflow, top | none | 0 after every reroute | r31 |
| Router violations, top | none | 0 after the first route and after each routed ECO round's; routing passes | r36 |
| Antenna nets, top | none | 0 (118 after the first ECO round's route, 3 after its antenna pass, 0 after the second round's) | r36 |
| Utilization, tile (routed) | 58% | 59.1% | r31 |
| Utilization, top (routed) | 52% | 51.7% (52.3% in r34) | r36 |
| Channels between tiles | 25 um at most | 19.68 to 20.16 um | r36 |
| Scan chains | 400 flip-flops at most, one clock each | tile 334, top 383 | r31 |
| Scan shift through every chain | every chain shifts | tile 20 of 20, top 96 of 96 on the routed levels | r36 |
| Four-state run, control outputs known after reset | none unknown | tile 6 of 6, top 14 of 14 | r36 |
| Compute clock insertion delay through both levels | 4.6 ns | 4.450 ns at the slow corner, flat timing of both routed levels with the sign-off runs' parasitics (4.516 ns in r34) | r36 |
| Clock skew over both levels | 0.7 ns | 0.641 ns over the registers and 0.646 ns with the SRAM clock pins at the slow corner (0.450 and 0.456 ns typical, 0.324 and 0.329 ns fast): tiles' registers 3.814 to 4.306 ns, top's 3.809 to 4.450 ns, SRAM clock pins 3.803 to 4.011 ns; 1.116 ns in r31 to r35, 0.713 ns in r30, 0.924 ns in r28 | r36 |
| hclk port skew, top | 0.6 ns | 0.401 ns at the slow corner, none of 524 port registers over (0.446 ns in r34, 0.6085 ns in r31) | r36 |
| Clock slew, typical corner | 150 ps | tile and top pass, top 104.19 ps (117.29 ps in r34) | r36 |
| Static IR drop | 1.5% a level, 3% in all | tile 0.165% and top 0.151% on VDD; sum over the levels 0.316% on VDD and 0.256% on VSS (`make ir-sum`) | r36 |
| Sliced registers after routing | within 2 um of their sites | 0 of 980 off | r31 |
| Coverage | 90% of lines and branches | tile and top pass | r31 |
| Mutants | 26 of 30 and 14 of 20 | tile 30 of 30 and 19 of 20 (r32), top 29 of 30 and 17 of 20; survivors listed: tile 108, top 29, 97, 102 and 103, as in r30 to r35 | r36 |
| Hand-off Liberty against flat timing | worst arcs within 1% or 5 ps | every view of both levels passes, 332 arcs of the tile and 805 of the top at each corner (in r31 the top's view was written without its macros' Liberty and 242 of its arcs were off) | r36 |
| Power, workload | not bounded | tile 54.8 mW; top 250.47 mW with the four tiles counted by their own run (251.53 mW in r34) | r36 |

## What is closed and what is open

Closed: the specification with its kinematics, tile and top sections, the interface document, the integration notes, the design review table, the bit-exact reference model, the RTL of both levels at full size with all nine SRAMs (frozen at commit 1ba5283, with seven changes since, each with its reason in the design review), the self-checking benches with coverage and mutants in CI, constraints by mode, the flow from synthesis to GDS and the hand-off views (`make handoff`), both driven by the Makefile with one checkpoint a stage. The flow times each corner with the capacitance that sign-off gives it, and both levels end in a routed ECO that repairs on the extracted wires, so the flow's final report reads what sign-off reads; the top runs it twice, and its second round also moves the tree branch of a late port register to an earlier net of its tree and puts a buffer beside an SRAM clock pin that comes before the earliest register. Both levels are signed off: the tile's whole run ends `SIGNOFF PASS` (runs r31 to r35 and r37) and the top's too (runs r34 to r37), with slack, clocks, antenna, rtl, gatesim (24 of 24), equiv, structure, crossings, electrical, routing, drc, lvs, levels, grid, ir, macros and mutants among its checks, setup and hold met at every corner and mode, its clock slew and port skew within their limits. Both pass the release bars too (`signoff run --release`, runs r35 and r36, see Releases 1.1 and 1.0). Flat timing over both levels meets setup and hold at every corner and mode, and the clock's insertion delay and skew over both levels meet their targets at every corner (run r36); the hand-off Liberty of both levels matches it. The outlines meet their goals, and both levels' routed utilization meets its target. The project's own scan shift simulation, four-state run, floorplan and layout check, flat timing, clock insertion, IR sum and Liberty check scripts run on both routed levels and are each seen to fail on a bad input in tests/cases.

Open, each with its figure here, in runs/r36_row_b_clock.rst, runs/r37_clean_checkout.rst or in signoff/pending:

- Two targets of the table above are missed and stay as recorded, neither a sign-off target nor one of the finished levels: the top's own logic against its plan (23,429 cells against 15,000 planned, within the sign-off command's bar) and the tile's placed setup before timing repair (-0.691 ns against -0.37 ns, r31; the routed tile meets setup at +0.156 ns). Every other target is met in release 1.1.
- Surviving mutants are listed in signoff/pending (rows mutant:*), each with the reason that no port shows it; both levels pass their mutant bars.
- The low minimum clock-tree arcs of the top's Liberty (the falling edge at the slow corner, both edges at the fast corner), whose cause was not found (integration notes, Views); the Liberty check, which compares setup, hold and clock-to-output arcs, passes.

## Release 1.1

Release 1.1 is the commit that adds this section. Over commit c84c60f it changes only documents, run records and the hand-off manifest (handoff/MANIFEST.csv, now the one that run r37 wrote); no build step reads them, so the release's `make signoff` builds and measures what that commit's does. Run r37 was that commit's `make signoff` on a clean checkout (1 hour 59 minutes): it built both levels from synthesis, ended `SIGNOFF PASS` on the tile (30 checks passed) and on the top (32 passed), passed every project check with no step failed, and made r36's databases, netlists, GDS, views and sign-off figures byte for byte (runs/r37_clean_checkout.rst). Every figure above marked r36 or r37 comes from it. The commits after it change only a sentence of the integration notes and this one.

Over release 1.0 it closes the clock skew over both levels (0.641 ns over the registers and 0.646 ns with the SRAM clock pins, against 0.7 ns; 1.116 ns in release 1.0) with an insertion of 4.450 ns (4.516 ns), through three changes to the top's flow: soft blockages over the space above row B, clock gates wider than 600 um cloned before the tree, and a buffer beside an SRAM clock pin that comes before the top's earliest register (runs/r36_row_b_clock.rst). The tile and its views are those of release 1.0; the top's views, pins, cells and wires are new, its outline, macros and supply straps are unchanged (integration notes).

Under the release bars (`signoff run --release` on r36's build, a folder of its own) the top ends `SIGNOFF PASS` with 32 checks passed, noting that the kit's extra DRC rules are not run on a release of more than 10,000 cells; the tile's release run of r35 stands for the same tile files. Open in release 1.1, as listed above and in signoff/pending: the surviving mutants within both levels' mutant bars, and the low minimum clock-tree arcs of the top's Liberty, whose cause was not found (integration notes, Views).

## Release 1.0

Release 1.0 is the commit that adds this section. Over commit 3670b24 it changes only documents, run records, the layout picture, the recorded sign-off figures (runs/signoff.csv, now r34's) and the text of two rows of signoff/pending. No build step reads any of them, and the sign-off command reads the last two only to compare figures and to list open items, so the release's `make signoff` builds and measures what that commit's does. Run r35 was that commit's `make signoff` on a clean checkout, and every figure above marked r34 or r35 comes from it (runs/r35_clean_checkout.rst). The commit after it adds only the record of trial r34e, in the run records, this README, the integration notes and the text of a row of signoff/pending. The commits after that, from 8987bdc on, change the top's flow and its views (run r36) and are not part of release 1.0.

It contains the RTL of both levels, the benches, the case generator and the reference model, the constraints by mode, the flow (Makefile, flow/, mk/), the project's own checks (scripts/), the sign-off configurations and limits, the LEF and Liberty views of both levels at the slow, typical and fast corners (views/), the hand-off manifest (handoff/MANIFEST.csv) of the GDS, netlists, SPEF and SDC that `make handoff` writes into build/handoff, and the specification, interface document, physical design notes, integration notes and design review.

Under the release bars (`signoff run --release` on r35's build, each level in a folder of its own) the tile ends `SIGNOFF PASS` with 30 checks passed and the top `SIGNOFF PASS` with 32 passed; both note that the kit's extra DRC rules are not run on a release of more than 10,000 cells. Open in release 1.0, as listed above and in signoff/pending: the clock skew over both levels (1.116 ns against 0.7 ns, so `make flat-timing`, `make clock-tree` and with them `make signoff` fail), the surviving mutants within both levels' mutant bars, and the falling-edge clock-tree arc of the top's Liberty, whose cause was not found (integration notes, Views).

## Tools

The project needs the `signoff` command, which is its sign-off: only a `SIGNOFF PASS` from it signs a level off. No item of it is listed as a limit of the command: the gate-level runs of the top that once failed from a power-on state with the reset held low pass since the clock gates are open during the reset (run r28). It also needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with the OpenROAD platform files in `$FLOW_HOME/platforms/ihp-sg13g2`, used where they lie.

## Test command

```
bash .ci/run
```

It runs the function checks of both levels under the sign-off command (lock, design, bench, coverage, mutants), the tile's flow through placement with its constraint and floorplan checks, the top's synthesis, and the early sign-off run of both levels. It prints one line a step and closes with `ci: N passed, N failed`.

## Building

`make final-tile` and `make final-top` build each level to its final database, GDS (final.gds), netlist (final.v) and SPEF (final.spef nominal, final_slow.spef, final_typ.spef and final_fast.spef with sign-off's capacitance scale), with a checkpoint after every stage under build/ (a link to a folder outside the checkout). `make views-tile` and `make views-top` write the views that the next level reads, one session a corner. `make handoff` writes the hand-off of both levels into build/handoff (GDS, abstract LEF, Liberty, SPEF and stand-alone SDC by corner, netlists with and without supply pins, the slice placement script) with the manifest handoff/MANIFEST.csv, and `make handoff-views` copies its LEF and Liberty into views/, which the sign-off command compares with a rebuild; `make check-liberty` holds each Liberty view to its level's flat timing. The integration notes (doc/integration.rst) describe them. `make signoff` builds both levels and the hand-off, then runs the sign-off command on each and the project's own scripts (`check-layout-*`, `scan-shift-*`, `four-state-*`, `flat-timing`, `clock-tree`, `ir-sum`, `check-liberty`), and fails at the end if any of them failed. It takes hours and runs outside CI. `make tile-clock-latency` measures the routed tile's clock latency that the top's tree stage takes. `make check-floorplan-tile` and `make check-floorplan-top` hold a placed level to the floorplan and scan targets. `python3 tests/gen_cases.py` writes the bench's cases from the model.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog: lib (wrappers), tile, kin (kinematics), top |
| tb/ | Testbenches |
| model/ | Python reference model |
| tests/ | Case generator and its cases (tests/cases) |
| constraints/ | SDC by level and mode |
| flow/, scripts/, Makefile | Flow stages and the project's own checks |
| signoff/ | Sign-off configurations, locked limits and signoff/pending |
| designs/ | Design descriptions for the sign-off command |
| doc/ | Specification, interface, physical design notes, design review |
| runs/ | Table of runs, run records and layout pictures |
