make signoff on a clean checkout, release 1.1
=============================================

Run r37 is ``make signoff RUN=r37`` on a fresh clone of commit c84c60f,
with an empty build folder of its own, from synthesis of both levels to the
project's own checks. It took 1 hour 59 minutes (tile at 6 threads, top at 12, each
sign-off run at 8 cores). The figures of run r36 come from databases that
were built in steps in the main checkout: the top from global placement
with the new flow, the tile's and the top's changed stages run again and
found equal, and the top's second ECO round run twice as its step changed.
This run checks that the commit alone makes them. Its build is the build
of release 1.1.

Comparison with run r36
-----------------------

.. list-table::
   :header-rows: 1

   * - Result
     - Against r36
   * - Databases of every stage of both levels that were compared (tile: 6_global, 8_placed, 9_cts, 12_eco, final; top: 6_global, 9_cts, 11_route, 12_eco, 13_eco, final), the top's netlist (final.v)
     - identical (MD5)
   * - GDS of both levels (final.gds and hand-off)
     - identical (``strmcmp``, exit 0 for each)
   * - Corner SPEF of both levels (hand-off)
     - identical but for the ``*DATE`` line
   * - The levels' own LEF and Liberty views, and the other 29 hand-off files
     - identical
   * - Hand-off manifest
     - 25 of 33 files with the same checksum; the other 8 are the GDS and SPEF files above. The run names itself r37 and commit c84c60f
   * - Sign-off figures of the top
     - the same: the record check, which holds a run's figures to runs/signoff.csv, passes with r36's recorded figures
   * - Sign-off verdicts
     - tile ``SIGNOFF PASS`` (30 passed, as in r32), top ``SIGNOFF PASS`` (32 passed, the record check among them, since the checkout held r36's recorded figures; r36's own run was made with ``--record`` and counts 31)

The project's own checks:

.. code-block:: text

   pass  utilization 59.1% (target 58% within 2 points; cells 945994, SRAMs 0, core 1600747 less tiles 0 um2)
   pass  utilization 51.7% (target 52% within 2 points; cells 730459, SRAMs 636512, core 9170867 less tiles 6525526 um2)
   pass  channel west of u_tile1 20.16 um (at most 25)
   pass  channel west of u_tile2 19.68 um (at most 25)
   pass  channel west of u_tile3 20.16 um (at most 25)
   scan: 20 chains passed, 0 failed
   scan: 96 chains passed, 0 failed
   four_state: 6 outputs known, 0 unknown
   four_state: 14 outputs known, 0 unknown
   flat slow func: setup 0.080, hold 0.206, insertion 4.450 skew 0.641, sram skew 0.646: PASS
   flat slow shift: setup 5.475, hold 0.206: PASS
   flat typ func: setup 1.963, hold 0.138, insertion 2.886 skew 0.450, sram skew 0.456: PASS
   flat typ shift: setup 6.246, hold 0.138: PASS
   flat fast func: setup 2.562, hold 0.047, insertion 1.990 skew 0.324, sram skew 0.329: PASS
   flat fast shift: setup 6.675, hold 0.047: PASS
   VDD         0.165    0.151    0.316     3.79  ok
   VSS         0.136    0.120    0.256     3.08  ok
   check-liberty: passed
   make signoff: 0 steps failed

``make check-liberty`` compared 332 arcs of the tile and 805 of the top at each corner, none off. No step of ``make signoff`` failed. The release bars (``signoff run
--release``) ran on r36's build of the same files: the top ends
``SIGNOFF PASS`` with 32 checks passed (runs/r36_row_b_clock.rst), and the
tile's run of r35 stands for the same tile files.
