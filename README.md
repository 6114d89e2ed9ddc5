# Magdalena-CDM

Magdalena-CDM is the capsule distance monitor of a collaborative-robot safety controller, hardened in IHP SG13G2 at 136 MHz. In every 8 kHz servo cycle it turns seven joint angles into world-frame capsules for the arm's eight links, for the current pose and for seven predicted braking poses, checks them against up to 128 obstacle capsules on four solver tiles, and reports each link's minimum clearance with slow and stop flags to the safety MCU on its east edge. The block has two levels: the solver tile `cdm_tile`, hardened once and placed four times, and the top `cdm_top` with nine SRAMs, the kinematics, the feeder, the min tree and the AHB-Lite and joint interfaces.

![Routed top](runs/cdm_top_routed.png)

The picture is the routed top of run r28 (the RTL of commit 1e0cb40 and the flow of commit af1d196, record runs/r28_clock_tree.rst), with the four routed tiles of run r28 along its south edge and the two SRAM rows in the band above them. runs/cdm_tile_routed.png shows the tile of run r28. Both levels are built by make from committed files and have a routed database and GDS, and the whole sign-off command has run on both. One step of r28 was done by hand: the top's detailed route stage was stopped in its antenna pass, which was converging slowly, and the stage's first route was taken as its result; the flow of the current commit runs that pass to its end. The design is not signed off. The tile's run fails on one clock pin over the slew limit and on a scan input budget that its configuration has since been brought in line with, and leaves its size and setup (-0.199 ns) open. The top's run ends OPEN with 22 checks passed, among them gatesim, drc and power, and its misses in timing, clocks, electrical rules, routing, antennas, lvs and the rtl comparison are listed in signoff/pending. The compute clock's insertion delay through both levels now meets its limit (4.190 ns), and its skew over both levels does not (0.924 ns against 0.7 ns).

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Current-pose flags after the tick | 1,800 cycles | 1,556 cycles | top bench `workload`, commits 1ba5283 to 1e0cb40, r28 |
| All-pose flags after the tick | 16,000 cycles | 10,625 cycles | top bench `workload`, commits 1ba5283 to 1e0cb40, r28 |
| Tile throughput at `MULTIPLIERS` = 6 | 1 pair every 5 cycles | 5.0 cycles a pair | tile bench `workload`, r03 |
| Tile size | 16,000 cells planned, sign-off bar 48,000 | 49,197 cells (miss) | r28 |
| Top's own logic | 15,000 cells planned | 23,509 cells (miss of the plan; within the sign-off bar) | r28 |
| Setup, slow corner, placed, tile (functional mode, estimated wires, no timing repair yet) | WNS no worse than -0.37 ns | -0.247 ns (reg2reg); scan outputs +0.324 ns | r28 |
| Setup, slow corner, placed, top (functional mode, estimated wires) | WNS no worse than -0.37 ns | -0.249 ns (reg2reg, kinematics sequencer into a multiplier operand; +0.928 ns in r25) | r28 |
| Setup, slow corner, tile (sign-off, extracted) | slack not negative | -0.199 ns, 3 endpoints on the operand selection (miss); -0.330 ns in r23 | r28 |
| Hold, tile (sign-off, extracted) | slack not negative | +0.051 ns at the fast corner, passes at every corner (-0.072 ns in r23, before the scan input delay cells) | r28 |
| Setup and hold, top (sign-off, extracted) | slack not negative | setup -0.230 ns (6 endpoints), hold passes at the slow corner, -0.079 ns at the typical (16 endpoints) and -0.137 ns at the fast corner (109 endpoints) (miss; r25 had -0.690 ns and -0.753 ns) | r28 |
| Global route overflow, top | none | 0 at the first route, 127 cells of overflow 1 to 3 after the last reroute, in channel 1 and row B's spaces (miss; 0 in r25) | r28 |
| Router violations, top | none | 24 after the first route (the antenna pass was stopped), 32 in the sign-off check, shorts on Metal4 over `u_link1` (miss) | r28 |
| Utilization, tile | 58% | 58% placed, 64.5% routed (miss after routing) | r28 |
| Utilization, top | 52% | 51.8% placed, 55.9% routed (miss after routing) | r28 |
| Channels between tiles | 25 um at most | 19.68 to 20.16 um | r28 |
| Scan chains | 400 flip-flops at most, one clock each | tile 333, top 364 | r28 |
| Scan shift through every chain | every chain shifts | tile 20 of 20 on the routed tile, top 96 of 96 on the routed top | r28 |
| Four-state run, control outputs known after reset | none unknown | tile 6 of 6, top 14 of 14 | r28 |
| Compute clock insertion delay through both levels | 4.6 ns | 4.190 ns at the slow corner, flat timing of both routed levels with the sign-off runs' parasitics (6.276 ns in r25) | r28 |
| Clock skew over both levels | 0.7 ns | 0.924 ns at the slow corner, flat timing (miss; 2.882 ns in r25): tiles' registers 3.401 to 3.885 ns, top's 3.266 to 4.190 ns, SRAM clock pins 3.411 to 3.694 ns | r28 |
| Static IR drop | 1.5% a level, 3% in all | tile 0.151% and top 0.140% on VDD; sum over the levels 0.291% on VDD and 0.260% on VSS (`make ir-sum`) | r28 |
| Sliced registers after routing | within 2 um of their sites | 0 of 980 off | r28 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.3% | r28 |
| Mutants | 26 of 30 and 14 of 20 | tile 30 and 19 (survivor 107 listed), top 28 and 17 (survivors 6, 29, 97, 102 and 103 listed) | r28 |
| Power, workload | not bounded | tile 55.7 mW; top 252.6 mW with the four tiles counted by their own run | r28 |

## What is closed and what is open

Closed: the specification with its kinematics, tile and top sections, the interface document, the design review table, the bit-exact reference model, the RTL of both levels at full size with all nine SRAMs (frozen at commit 1ba5283, with four changes since for failing gate-level runs, a placed timing miss and the clock tree, see the specification), the self-checking benches with coverage and mutants in CI, constraints by mode, and the flow from synthesis to GDS, SPEF and views for both levels (flow/, driven by the Makefile, one checkpoint a stage). Both levels are placed on their floorplans within the placed timing target (tile -0.247 ns, top -0.249 ns, run r28). The tile (run r28) is routed with 0 router violations and passes 23 sign-off checks in one whole run, among them gatesim, equiv, rtl, crossings, electrical, lvs, drc, antenna, grid, ir and power, and its hold now passes at every corner. The top (run r28) passes 22 checks in its whole sign-off run, among them gatesim (24 of 24, from every initial state), drc, structure, equiv, crossings, grid, macros, power, ir and mutants. The compute clock's insertion delay through both levels is 4.190 ns against its limit of 4.6 ns. The project's own scan shift simulation, four-state run, floorplan and layout check, flat timing, clock insertion and IR sum scripts run on both routed levels and are each seen to fail on a bad input in tests/cases.

Open, each with its figure here, in the run records or in signoff/pending:

- Clock skew over both levels: 0.924 ns against 0.7 ns (flat timing, r28). The tiles' registers span 0.375 ns; the top's own registers span 0.924 ns after routing against 0.487 ns estimated at the tree stage, so the top's routed tree holds what is left. hclk's port skew is 0.752 ns (limit 0.6), and 10 clock pins of the kinematics' capsule registers see a 442 ps slew at the typical corner (limit 150 ps).
- Top timing: setup -0.230 ns at the slow corner, on the enables of the kinematics' word gates, which now carry the unit's enable; hold -0.079 ns at the typical and -0.137 ns at the fast corner, mostly into the obstacle SRAMs' address pins. Slew on 21 pins (SRAM data inputs among them) and capacitance on 8.
- Top routing: the detailed route stage's incremental antenna pass (flow/detail_route.tcl) was stopped on r28 after 33 minutes at 755 violations, and the first route (24 violations, 205 antenna nets) was taken by hand. Sign-off finds shorts to VSS on Metal4 over `u_link1`, which lvs finds too. The global route stage kept 127 cells of overflow after its last reroute, so its own antenna repair stopped (GRT-0232). drc passes (density not checked).
- The top's rtl comparison no longer fails on the CORDIC, but 9 registers of the feeder and the kinematics are not proved and 412 RTL registers, among them the obstacle SRAMs' write pins, were merged by synthesis; the cause is not yet found.
- The tile misses setup by 0.199 ns at the slow corner (3 endpoints on the operand selection), one clock pin's slew at the typical corner (175 ps against 150), its size bar (49,197 cells against 48,000) and its utilization after routing (64.5%). Its sign-off run of r28 also failed sdc on the scan inputs' budget, which its configuration now gives as 5.5 ns like its constraints (`--only sdc` passes 20 of 20).
- Both levels' utilization after routing is over target (tile 64.5%, top 55.9%).
- A repair stage on the routed top (`make eco-top`) and a routed ECO of the nets at the router's violations (`make route-eco-top`) are on trial and not in the final stage's path (runs r16, r17, r25, r26). On r25's top the routed ECO with Metal4 blocked over the link SRAMs and their clock nets routed again stood at 75 violations after its third iteration when it was stopped (r28 record).
- Surviving mutants are listed in signoff/pending (rows mutant:*), each with the reason that no port shows it or that it lies outside the specification.

## Tools

The project needs the `signoff` command, which is its sign-off: only a `SIGNOFF PASS` from it signs a level off. No item of it is listed as a limit of the command: the gate-level runs of the top that once failed from a power-on state with the reset held low pass since the clock gates are open during the reset (run r28). It also needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with the OpenROAD platform files in `$FLOW_HOME/platforms/ihp-sg13g2`, used where they lie.

## Test command

```
bash .ci/run
```

It runs the function checks of both levels under the sign-off command (lock, design, bench, coverage, mutants), the tile's flow through placement with its constraint and floorplan checks, the top's synthesis, and the early sign-off run of both levels. It prints one line a step and closes with `ci: N passed, N failed`.

## Building

`make final-tile` and `make final-top` build each level to its final database, GDS (final.gds), netlist (final.v) and SPEF (final.spef), with a checkpoint after every stage under build/ (a link to a folder outside the checkout). `make views-tile` and `make views-top` write the abstract LEF and the Liberty views at the slow, typical and fast corners, one session a corner. The hand-off SDC files are in constraints/, and the tile's slice placement script is flow/slice.tcl. `make signoff` builds both levels and then runs the sign-off command on each and the project's own scripts (`check-layout-*`, `scan-shift-*`, `four-state-*`, `flat-timing`, `clock-tree`, `ir-sum`), and fails at the end if any of them failed. It takes hours and runs outside CI. `make check-floorplan-tile` and `make check-floorplan-top` hold a placed level to the floorplan and scan targets. `python3 tests/gen_cases.py` writes the bench's cases from the model.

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
