# Magdalena-CDM

Magdalena-CDM is the capsule distance monitor of a collaborative-robot safety controller, hardened in IHP SG13G2 at 136 MHz. In every 8 kHz servo cycle it turns seven joint angles into capsules for the arm's eight links in the current and seven braking poses, checks them against up to 128 obstacle capsules on four solver tiles, and sends each link's minimum clearance with slow and stop flags to the safety MCU. The tile `cdm_tile` is hardened once and placed four times in the top `cdm_top`, beside nine SRAMs, the kinematics and the AHB-Lite and joint interfaces.

![Routed top of run r41, the four tiles along its south edge](runs/cdm_top_routed.png)

Figures marked r41 come from run r41, which took the top of run r40 from its first ECO round on and ran the second round again with the flow of commit 8b9c3d1, whose new step moves the branches of late `clk` registers to earlier nets of their tree; its views and hand-off manifest are of that commit, and commit 0609e14 rebuilds its second-round database byte for byte. Figures marked r40 come from run r40, which laid the top out again from synthesis with the reset repairs of commit 051a11c, on the unchanged tile; r41 keeps its outline, macros, pins and chains. Run r40 built the tile's databases of run r36 again byte for byte, so the tile's figures marked r31 and r36 still hold. Figures marked r36 to r39 that describe the top belong to the previous top (releases 1.0 and 1.1) and are given only where r40 and r41 have not measured them again. Release 1.2 was not declared, and the release notes are in doc/releases.rst.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Current-pose flags after the tick | 1,800 cycles | 1,557 cycles | r41 |
| All-pose flags after the tick | 16,000 cycles | 10,624 cycles | r41 |
| Tile throughput, `MULTIPLIERS` = 6 | 5 cycles a pair | 5.0 cycles | r03 |
| Tile size | 16,000 cells estimated, 51,000 derived, bar 48,000 | 46,200 cells | r31 |
| Top's own logic | 15,000 cells estimated, 23,500 derived, bar 45,000 | 23,460 cells | r41 |
| Tile die | 1,681,000 um2 | 1003.68 x 1625.40 um | r31 |
| Top die, 2 to 1 | 9,418,000 um2 | 4313.76 x 2158.38 um | r40 |
| Setup after placement, estimated wires | WNS -0.37 ns | tile -0.691 ns (miss), previous top +0.988 ns | r31 |
| Sign-off setup and hold, every corner | 0 ns slack | tile +0.156 and +0.075 ns, top +0.119 and +0.0003 ns | r31, r41 |
| `clk` insertion through both levels | 4.6 ns | 4.320 ns (4.865 ns in r40) | r41 |
| `clk` insertion from an ideal edge at the pin | not bounded | 3.778 ns, 0.542 ns less than with `sg13g2_buf_2` | r41 |
| `clk` skew over both levels and SRAM pins | 0.7 ns | 0.632 ns (1.179 ns in r40) | r41 |
| `hclk` port skew | 0.6 ns | 0.389 ns | r41 |
| Static IR drop, both levels | 3% | 0.287% VDD, 0.256% VSS | r41 |
| Mutants caught | 26 of 30, 14 of 20 | tile 30 and 19 (r32), top 29 and 17 | r41 |
| Hand-off Liberty against flat timing, clock-tree arcs included | 1% or 5 ps | tile 336 and top 813 arcs pass at every corner | r41 |
| Power, workload | not bounded | top 250.6 mW, tile 54.8 mW | r41 |
| Detailed route times, 15 cores | bound at three times r38's | tile 2,275 s, top 1,793 s (r38: 3,321 and 2,356 s) | r40 |

Size limits give the requirements' estimate, the size that the specification derives from the first synthesis at `MULTIPLIERS` = 6 (section Main sizes) and the sign-off bar. Run r31 built both levels from commit 14e7c2c, r32 signed r31's tile off again, and r03 measured the tile RTL of commit 8b689c0.

## Closed and open

The specification, the RTL (frozen at commit 1ba5283, eleven changes since, each with its reason in the design review), benches, model, constraints, flow and hand-off are complete. The last four RTL changes repair the top's resets: the active-bank bits survive both resets in any order and overlap, a fabric reset during a word 0 read no longer hangs the next one, and a read or geometry write that either reset cuts ends with ERROR or with its data. Each has a test in the top bench that fails on the RTL before it.

Run r40 laid the top out again with these changes, and run r41 ran its second ECO round again with a step that moves the branches of late `clk` registers, clock gates among them, to earlier nets of their tree, and with that round's hold margin raised to 0.08 ns. On r41's build the sign-off command's whole run, the kit's extra DRC rules included, ends `SIGNOFF PASS` for the top (32 checks passed), and the tile, whose databases are r36's byte for byte, ends `SIGNOFF PASS` (30 checks passed, run r40). The project's checks of layout, scan shift, four-state reset and hand-off Liberty pass on both levels, and `make flat-timing` and `make clock-tree` pass: setup and hold are met at every corner and mode, and the `clk` insertion and skew through both levels are 4.320 ns and 0.632 ns, where r40 had missed both. The top's hold slack at the fast corner is +0.0003 ns at sign-off, on a scan path between two registers whose clock branches the step moved, so the top passes hold with no margin left (run r41 record). The tile's setup after placement is an estimate before timing repair and stays a miss (the routed tile meets setup). The surviving mutants stay open within the mutant bars, each with its reason in signoff/pending. The buffer at the `clk` pin that the integration notes call for is not added.

Release 1.2 was not declared, because the build folder of its run r39 was lost before its sign-off steps had run. `make signoff` took 1 h 59 min in r37. On a machine of 15 cores of the kind that this project runs on, the flow stages and hand-off of both levels took 3 h 50 min in r39, and the tile's stages took 1 h 20 min and the top's 1 h 37 min in r40; the sign-off steps come on top.

## Tools

The project needs:

- the machine's `signoff` command, the project's sign-off (only `SIGNOFF PASS` signs a level off),
- Yosys with read_slang, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make and ImageMagick,
- the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2` and the OpenROAD platform in `$FLOW_HOME/platforms/ihp-sg13g2`.

## Test command

```
bash .ci/run
```

It runs both levels' function checks, the tile's flow through placement, the top's synthesis and both levels' early sign-off, and ends with `ci: N passed, N failed`.

## Building

```
make final-tile views-tile   # tile to GDS, SPEF by corner, LEF and Liberty
make final-top views-top     # top on the tile's views
make handoff RUN=rNN         # hand-off set into build/handoff, handoff/MANIFEST.csv
make handoff-views           # its LEF and Liberty into views/
make signoff                 # both levels, hand-off, sign-off and the project's checks
```

Single checks run as `make check-liberty`, `make check-floorplan-tile` (or `-top`) and `make tile-clock-latency`, and `python3 tests/gen_cases.py` writes the bench cases. The physical design notes describe the stages and the integration notes the hand-off.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/, constraints/, tb/, model/, tests/ | RTL, SDC, testbenches, reference model, bench cases |
| Makefile, flow/, mk/, scripts/ | Flow stages and the project's own checks |
| signoff/, designs/ | Sign-off configurations, limits and pending list |
| views/, handoff/ | Committed LEF and Liberty, hand-off manifest |
| doc/ | Specification, interface, physical and integration notes, design review, releases |
| runs/ | Runs table, run records, recorded figures, pictures |
