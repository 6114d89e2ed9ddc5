# Magdalena-CDM

Magdalena-CDM is the capsule distance monitor of a collaborative-robot safety controller, hardened in IHP SG13G2 at 136 MHz. In every 8 kHz servo cycle it turns seven joint angles into world-frame capsules for the arm's eight links, for the current pose and for seven predicted braking poses, checks them against up to 128 obstacle capsules on four solver tiles, and reports each link's minimum clearance with slow and stop flags to the safety MCU on its east edge. The block has two levels: the solver tile `cdm_tile`, hardened once and placed four times, and the top `cdm_top` with nine SRAMs, the kinematics, the feeder, the min tree and the AHB-Lite and joint interfaces.

![Placed top level](runs/cdm_top_placed.png)

The picture is the placed top of run r06, made from commit c13777c. The design is not signed off: the layout ends at detailed placement, and the open items are listed below and in signoff/pending.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Current-pose flags after the tick | 1,800 cycles | 1,554 cycles | top bench `workload`, commit c13777c |
| All-pose flags after the tick | 16,000 cycles | 10,622 cycles | top bench `workload`, commit c13777c |
| Tile throughput at `MULTIPLIERS` = 6 | 1 pair every 5 cycles | 5.0 cycles a pair | tile bench `workload`, r03 |
| Tile size | 16,000 cells planned, 32,000 locked ceiling | 44,648 cells at synthesis (miss) | r06, commit c13777c |
| Top's own logic | 15,000 cells planned | 22,344 cells (miss of the plan) | r06, commit c13777c |
| Setup, slow corner, placed, tile | WNS no worse than -0.37 ns | -3.767 ns (miss) | r06, commit c13777c |
| Setup, slow corner, placed, top | WNS no worse than -0.37 ns | -1.824 ns (miss) | r06, commit c13777c |
| Utilization, tile | 58% | 57.8% | r07, commit c98f402 |
| Utilization, top (cells and SRAMs over the core less the tiles) | 52% | 52.5% | r06, commit c13777c |
| Channels between tiles | 25 um at most | 19.68 to 20.16 um | r06, commit c13777c |
| Scan chains | 400 flip-flops at most, one clock each | tile 312, top 336 | r06, commit c13777c |
| Mutants | 26 of 30 and 14 of 20 | tile 26 and 20, top 27 and 17 | r04, commit 61e28c2 |
| Compute clock insertion delay and skew | 4.6 ns and 0.7 ns | not measured, no clock tree yet | |
| Static IR drop | 1.5% a level, 3% in all | not measured | |
| Sliced registers after routing | within 2 um of their sites | 0 of 980 off after placement, not routed | r06, commit c13777c |

## What is closed and what is open

Closed: the specification (doc/spec.rst) with its kinematics, tile and top sections, the interface document (doc/interface.rst), the design review table (doc/design_review.rst), the bit-exact reference model (model/), the RTL of both levels at full size with all nine SRAMs, the self-checking top and tile benches, which pass every run under the sign-off command, constraints by mode for both levels, and the flow through detailed placement for both levels. The early sign-off run passes lock, sdc, constrained and exceptions at both levels.

Open, each with its figure here, in the run records or in signoff/pending:

- The tile is 44,648 cells against 16,000 planned and the locked ceiling of 32,000, after a rework that took it from 69,286.
- Placed timing misses at both levels: the tile's step-3 sums through the p normalizer, the tile's reset recovery, and the kinematics' CORDIC step (runs/r06_placement.rst).
- The tile's mutant draw passes with no spare, and several survivors are listed in runs/r04_first_mutants.rst.
- Clock trees, routing, GDS, the hand-off views and every layout, decks and power check are not built yet.
- Coverage, gate-level simulation, equivalence, crossings and structure checks have not been run.

## Tools

The project needs the `signoff` command, which is its sign-off: only a `SIGNOFF PASS` from it signs a level off. It also needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with the OpenROAD platform files in `$FLOW_HOME/platforms/ihp-sg13g2`, used where they lie.

## Test command

```
bash .ci/run
```

It runs the function checks of both levels under the sign-off command (lock, design, bench, mutants), the tile's flow through placement with its constraint and floorplan checks, the top's synthesis, and the early sign-off run of both levels. It prints one line a step and closes with `ci: N passed, N failed`.

## Building

`make place-tile` and `make place-top` build each level through detailed placement, with a checkpoint after every stage under build/ (a link to a folder outside the checkout). `make check-floorplan-tile` and `make check-floorplan-top` hold a placed level to the floorplan and scan targets. `python3 tests/gen_cases.py` writes the bench's cases from the model.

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
