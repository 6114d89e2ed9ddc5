# Magdalena-CDM

Magdalena-CDM is the capsule distance monitor of a collaborative-robot safety controller, hardened in IHP SG13G2 at 136 MHz. In every 8 kHz servo cycle it turns seven joint angles into capsules for the arm's eight links in the current and seven braking poses, checks them against up to 128 obstacle capsules on four solver tiles, and sends each link's minimum clearance with slow and stop flags to the safety MCU. The tile `cdm_tile` is hardened once and placed four times in the top `cdm_top`, beside nine SRAMs, the kinematics and the AHB-Lite and joint interfaces.

![Routed top of run r36, the four tiles along its south edge](runs/cdm_top_routed.png)

Figures marked r36 and r37 come from commit c84c60f, the build of release 1.1, where r37 (`make signoff` on a clean checkout) repeated r36 byte for byte. That build's tile is the tile of run r31. Run r38, `make signoff` of commit 5402107 (release 1.1 and two document commits) on a clean checkout on a slower machine, made the same databases again; the figures marked r38 were measured on them with the view generator and checks of commit dc347d0, unchanged since. Release 1.2 is being built by run r39, `make signoff` on a clean checkout of commit 4ee7348, which made every database of r36 again with the reworked flow; its sign-off steps are still to run. The release notes are in doc/releases.rst.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Current-pose flags after the tick | 1,800 cycles | 1,556 cycles | r36 |
| All-pose flags after the tick | 16,000 cycles | 10,625 cycles | r36 |
| Tile throughput, `MULTIPLIERS` = 6 | 5 cycles a pair | 5.0 cycles | r03 |
| Tile size | 16,000 cells estimated, 51,000 derived, bar 48,000 | 46,200 cells | r31 |
| Top's own logic | 15,000 cells estimated, 23,500 derived, bar 45,000 | 23,416 cells | r36 |
| Tile die | 1,681,000 um2 | 1003.68 x 1625.40 um | r31 |
| Top die, 2 to 1 | 9,418,000 um2 | 4313.28 x 2158.38 um | r31 |
| Setup after placement, estimated wires | WNS -0.37 ns | tile -0.691 ns (miss), top +0.988 ns | r31 |
| Sign-off setup and hold, every corner | 0 ns slack | tile +0.156 and +0.075 ns, top +0.080 and +0.044 ns | r31, r36 |
| `clk` insertion through both levels | 4.6 ns | 4.450 ns | r36 |
| `clk` insertion from an ideal edge at the pin | not bounded | 3.887 ns, 0.563 ns less than with `sg13g2_buf_2` | r38 |
| `clk` skew over both levels and SRAM pins | 0.7 ns | 0.646 ns | r36 |
| `hclk` port skew | 0.6 ns | 0.401 ns | r36 |
| Static IR drop, both levels | 3% | 0.316% VDD, 0.256% VSS | r36 |
| Mutants caught | 26 of 30, 14 of 20 | tile 30 and 19 (r32), top 29 and 17 | r36 |
| Hand-off Liberty against flat timing | 1% or 5 ps | 332 tile and 805 top arcs pass | r37 |
| Liberty clock-tree arcs against flat timing | 1% or 5 ps | tile and top pass, 336 and 813 arcs (release 1.1's top views off by up to 1.764 ns) | r38 |
| Power, workload | not bounded | top 250.47 mW, tile 54.8 mW | r36 |
| Detailed route times, 15 cores | bound at three times r38's | tile 2,805 s, top 1,341 s (r38: 3,321 and 2,356 s) | r39 |

Size limits give the requirements' estimate, the size that the specification derives from the first synthesis at `MULTIPLIERS` = 6 (section Main sizes) and the sign-off bar. Run r31 built both levels from commit 14e7c2c, r32 signed r31's tile off again, and r03 measured the tile RTL of commit 8b689c0.

## Closed and open

The specification, the RTL (frozen at commit 1ba5283, seven changes since, each with its reason in the design review), benches, model, constraints, flow and hand-off are complete. In run r37 the sign-off command ends `SIGNOFF PASS` on the tile (30 checks passed) and the top (32), and every step of `make signoff` passes. Under the release bars (`signoff run --release`) the tile passed in r35 and the top in r36, without the kit's extra DRC rules, which are not run above 10,000 cells.

Every target is met except the tile's setup after placement, an estimate before timing repair (the routed tile meets setup). The surviving mutants stay open within the mutant bars, each with its reason in signoff/pending.

Since release 1.1 the views' clock-tree arcs are corrected and checked against flat timing, the clock entry is measured, the flow scripts are reworked, and the routing stages are timed and bounded. Run r39 built both levels from a clean checkout of commit 4ee7348 to the hand-off set with every database of r36, byte for byte, and the same views as committed, and both levels pass the release bars on that build (`SIGNOFF PASS`, tile 30 checks, top 32). Still open before release 1.2: r39's own sign-off steps, which were still running when the run had to stop, and the buffer at the `clk` pin that the integration notes call for, which is not added. `make signoff` took 1 h 59 min in r37. On a machine of 15 cores of the kind that this project runs on, the flow stages and hand-off of both levels took 3 h 50 min in r39 and over 5 h in r38, which ran beside other work; the sign-off steps come on top.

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
