make signoff on a clean checkout
================================

Run r33 is ``make signoff RUN=r33`` on a fresh clone of commit f02fd92,
with an empty build folder of its own, from synthesis of both levels to
the project's own checks. It took 1 hour 42 minutes (tile at 6 threads,
top at 12, each sign-off run at 8 cores). The figures of run r32 in the
README come from databases that were built in steps: r31's stages, then
the second ECO round and the hand-off views of the following commits. This
run checks that the commit alone makes them.

Comparison with run r32
-----------------------

.. list-table::
   :header-rows: 1

   * - Result
     - Against r32
   * - Routed databases of both levels (final.odb), the ECO rounds' databases (12_eco.odb of both levels, 13_eco.odb of the top), netlists (final.v)
     - identical (MD5)
   * - Corner SPEF of both levels (flow and hand-off)
     - identical but for the ``*DATE`` line
   * - GDS of both levels (hand-off)
     - identical (``strmcmp``, which fails on two different layouts)
   * - Committed LEF and Liberty views (views/)
     - identical
   * - Hand-off manifest
     - 25 of 33 files with the same checksum; the other 8 are the GDS and SPEF files above
   * - Sign-off figures of both levels
     - identical but for the simulation's wall time
   * - Sign-off verdicts
     - the same: tile ``SIGNOFF PASS`` (30 passed); top 29 passed, clocks open on the hclk port skew (0.6068 ns), slack and antenna failed only on the pending rows that commit f02fd92 still held

The project's own checks gave r32's figures:

.. code-block:: text

   scan: 20 chains passed, 0 failed
   scan: 96 chains passed, 0 failed
   flat slow func: setup 0.074, hold 0.160, insertion 4.516 skew 1.116, sram skew 1.116: FAIL (skew, sram_skew)
   flat fast func: setup 2.521, hold 0.030, insertion 2.122 skew 0.616, sram skew 0.621: PASS
   ir sum: PASS
   check-liberty: passed
   make signoff: 3 steps failed

The three failed steps are the top's sign-off run, ``make flat-timing`` and
``make clock-tree``, each on the open items that the README lists: the
hclk port skew and the clock skew over both levels. The layout checks and
the four-state runs of both levels passed.
