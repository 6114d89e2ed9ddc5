make signoff on a clean checkout, release 1.0
=============================================

Run r35 is ``make signoff`` on a fresh clone of commit 3670b24, with an
empty build folder of its own, from synthesis of both levels to the
project's own checks. It took 1 hour 38 minutes (tile at 6 threads, top at
12, each sign-off run at 8 cores). The figures of run r34 come from
databases that were built in steps: r32's stages, then the second ECO
round with the moved hclk branch, its final stage, views and hand-off. This
run checks that the commit alone makes them. Its build is the build of
release 1.0.

Comparison with run r34
-----------------------

.. list-table::
   :header-rows: 1

   * - Result
     - Against r34
   * - Routed databases of both levels (final.odb), the ECO rounds' databases (12_eco.odb of both levels, 13_eco.odb of the top), netlists (final.v)
     - identical (MD5)
   * - Corner SPEF of both levels (hand-off)
     - identical but for the ``*DATE`` line
   * - GDS of both levels (hand-off)
     - identical (``strmcmp``, exit 0 for each)
   * - Committed LEF and Liberty views (views/) and the levels' own views
     - identical
   * - Hand-off manifest
     - 25 of 33 files with the same checksum; the other 8 are the GDS and SPEF files above. The run wrote the manifest with the default run name ``dev``, since it was started without ``RUN``
   * - Sign-off figures of both levels
     - identical but for the simulation's wall time
   * - Sign-off verdicts
     - the same: tile ``SIGNOFF PASS`` (30 passed), top ``SIGNOFF PASS`` (32 passed, the record check among them, since the checkout held r32's recorded figures; r34's own run was made with ``--record`` and counts 31)

The project's own checks:

.. code-block:: text

   pass  utilization 59.1% (target 58% within 2 points; cells 945994, SRAMs 0, core 1600747 less tiles 0 um2)
   pass  utilization 52.3% (target 52% within 2 points; cells 748304, SRAMs 636512, core 9170867 less tiles 6525526 um2)
   pass  channel west of u_tile1 20.16 um (at most 25)
   pass  channel west of u_tile2 19.68 um (at most 25)
   pass  channel west of u_tile3 20.16 um (at most 25)
   scan: 20 chains passed, 0 failed
   scan: 96 chains passed, 0 failed
   four_state: 6 outputs known, 0 unknown
   four_state: 14 outputs known, 0 unknown
   flat slow func: setup 0.074, hold 0.161, insertion 4.516 skew 1.116, sram skew 1.116: FAIL (skew, sram_skew)
   flat typ func: setup 1.897, hold 0.083, insertion 3.009 skew 0.827, sram skew 0.829: FAIL (skew, sram_skew)
   flat fast func: setup 2.521, hold 0.030, insertion 2.122 skew 0.616, sram skew 0.621: PASS
   VDD         0.165    0.122    0.287     3.45  ok
   VSS         0.136    0.120    0.256     3.08  ok
   check_liberty: 332 arcs of the tile and 805 of the top compared at each corner, 0 off
   make signoff: 2 steps failed

The two failed steps are ``make flat-timing`` and ``make clock-tree``,
both on the clock skew over both levels in the functional mode at the slow
and typical corners (1.116 and 0.827 ns against 0.7 ns), the one target
that the README lists as missed. The shift mode passes at every corner.

Release bars
------------

``signoff run --release`` ran on each level of this build, each in a
folder of its own:

.. code-block:: text

   SIGNOFF PASS cdm_tile: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF PASS cdm_top: 32 passed; not applicable: frozen, faults

Both runs note that the kit's extra DRC rules were not run, since each
level has more than 10,000 cells. The figures of both runs are those of
the runs without the release bars. Nothing is left open under them; the
project's own target for the clock skew over both levels, which the
sign-off command does not measure, stays missed (signoff/pending,
``clock_insertion``).
