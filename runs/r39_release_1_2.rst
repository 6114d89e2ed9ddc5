Release 1.2 built on a clean checkout (stopped)
===============================================

Run r39 is ``make signoff RUN=r39`` on a fresh clone of commit 4ee7348
with an empty build folder of its own, on a machine of 15 cores and 48 GB,
with the tile at 6 threads, the top at 12 and each sign-off run of the
target at 8 cores. Commit 4ee7348 is the main line with every change of
release 1.2 to the flow, the views and the checks. It started at 19:25 UTC
and built both levels, their flow views and the hand-off set by 23:16,
3 h 50 min. Its sign-off steps were still running when the run had to
stop, so this record gives the build, the comparison with run r36 and the
release bars of both levels. The build folder was lost with the machine
before the steps could run again, so release 1.2 was not declared.

Two things were done beside the target, on the same build: the tile's
hand-off LEF and Liberty were made at 21:11 by a second ``make`` of those
four files alone (``make build/handoff/cdm_tile.lef
build/handoff/cdm_tile_slow.lib ...``), while the top's stages ran, so that
the tile's release bars could run early; the target then found them up to
date. And the release bars ran on each level in folders of their own
(below).

Databases
---------

Every database of both levels was compared with run r38's build, in
which every database that run r36 recorded is r36's (run r38 record):

.. list-table::
   :header-rows: 1

   * - Result
     - Against r38, and so r36
   * - Every stage's database of the tile (2_scan to 12_eco, 11_route_first, final) and of the top (2_scan to 13_eco, final), the synthesis netlists and the final netlists and DEF of both levels
     - identical (MD5); tile 6_global c9366600, 9_cts c819822d, 10_groute 15bfa554, 11_route 72cd47fd, 12_eco d13a3aed, final dfaaae1a; top 6_global 2815a544, 9_cts 3f18e561, 10_groute a93c6ce9, 11_route b7e28102, 12_eco 5cd4fb92, 13_eco 4c0bac4d, final ceda640d
   * - GDS of both levels (final.gds, and the hand-off copies, which equal them)
     - identical (``strmcmp``, exit 0 for each)
   * - SPEF of both levels (route, ECO and final corners)
     - identical but for the ``*DATE`` line
   * - The flow views of the tile and the top's flow LEF
     - identical
   * - The top's flow Liberty views
     - the minimum clock-tree arcs differ, as they must: the slow view's falling edge reads 3.22126 ns where r38's older generator wrote 1.46676 ns (flow/clock_tree_arcs.tcl); no stage reads the top's views
   * - Hand-off LEF and Liberty of both levels
     - identical to the committed views in views/, which were written from r38's final databases with the same generator
   * - Hand-off manifest
     - 18 of 33 files with release 1.1's checksums; the others are the GDS and SPEF files above, the six Liberty files with the new clock-tree arcs, and slice.tcl, whose comments changed. The run names itself r39 and commit 4ee7348

So the reworked flow scripts give every database of both levels byte for
byte from synthesis on, the top's detailed route included, which the flow
rework's own checks had left to this run.

Stage times
-----------

Wall seconds from logs/times.txt of each level, against run r38 on a
machine of the same kind, which ran other work beside it:

.. code-block:: text

   cdm_tile  r39: 1_synth 63  6_global 364  8_placed 56  9_cts 467  10_groute 986  11_route 2805  12_eco 1360  12_final 98  views 4x 6-30
             r38: 1_synth 80  6_global 289  8_placed 47  9_cts 420  10_groute 931  11_route 3321  12_eco 1757  12_final 122
   cdm_top   r39: 1_synth 38  6_global 253  8_placed 27  9_cts 127  10_groute 333  11_route 1341  12_eco 3931  13_eco 648  12_final 110
             r38: 1_synth 38  6_global 382  8_placed 32  9_cts 178  10_groute 559  11_route 2356  12_eco 6374  13_eco 743  12_final 132

The tile's stages took 1 h 45 min in all and the top's 1 h 56 min. The top's first
ECO round's antenna pass took 3,563 s of its 3,931 s in its route, 55 min
of it again in the route's first pass over guide tiles, which stood from
50% to 60% (38 min) and from 90% to 100% (16 min) (run r38 record). No
stage came near its time bound. The hand-off sessions took 6 to 38 s each,
700 s in all.

Release bars
------------

``signoff run signoff/cdm_tile.toml --release -j 3`` on this build, in
build/signoff_release/cdm_tile, with the top's stages running beside it:

.. code-block:: text

   SIGNOFF PASS cdm_tile: 30 passed; not applicable: frozen, macros, levels, faults

It took 1,468 s. A first run from the same clone could not reach the
locked limits, so its lock check was not applicable (29 passed, otherwise
the same); the run above compared them, and ``signoff lock`` passes.

``signoff run signoff/cdm_top.toml --release -j 6`` on the same build, in
build/signoff_release/cdm_top, beside the target's own sign-off steps,
took 1,921 s:

.. code-block:: text

   SIGNOFF PASS cdm_top: 32 passed; not applicable: frozen, faults

Its DRC and LVS take the tile as a black box that passed in the tile's
release run, and note that the kit's extra DRC rules are not run on a
release of over 10,000 cells. The mutant check passes within the bars with
the four surviving top mutants of signoff/pending (29, 97, 102 and 103).

Sign-off steps
--------------

``make signoff`` began its steps at 23:16. The first, ``signoff run
signoff/cdm_tile.toml -j 8``, ended ``SIGNOFF PASS cdm_tile: 30 passed``
in 2,190 s, with the top's release run beside it. The second, the top's
sign-off run at 8 cores, was in the kit's extra DRC rules, which the
release bars leave out on a level of over 10,000 cells, when the run had to
stop at 00:30, so neither it nor the project's own checks after it
(layout, scan shift, four-state, flat timing, clock tree, IR sum, Liberty)
ran in r39.
