Top laid out again with the reset repairs
=========================================

Run r40 lays the top out again from the repaired RTL of commit 051a11c,
on the tile of run r36, on a machine of 15 cores and 48 GB with the tile at
6 threads and the top at 12. The repairs change four modules' resets and
crossings (design review, Changes after RTL freeze):

- the active-bank bits of both sides take no reset, and a side takes them
  from the other only when that side is ready,
- the readback's issued flag clears when a fabric reset withdraws its
  request,
- the compute side's readback and count hold registers take no reset and
  load on a finish only,
- the fabric side ends a transfer in its wait states with ERROR when it
  takes ``hresetn``, and its copies, staged registers and FAULT_SEEN take
  the clocked reset.

Each fault has a directed test in the top bench that fails on the RTL
before the repair (commit 01a7037) and passes after it:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Bench run
     - Case
     - On commit 01a7037
   * - ``test=reset_both``
     - Six orders of overlapping resets, then a registers-only commit and a servo cycle
     - ``both resets, hresetn released first: STATUS 00000802, expected ready 1 configured 0 pending 0 banks 11 fault 1000`` (five of six orders fail)
   * - ``test=reset_fabric``
     - hresetn 2 to 4 cycles into a word 0 read, then another word 0 read
     - ``word 0 read of capsule 28 hung, 0 cycles after hresetn fell 3 cycles into a word 0 read``
   * - ``test=reset_compute``
     - rst_n swept over the wait states of a word 0 and a CYCLE_COUNT read
     - ``word 0 read, rst_n falling 143.0 ns into 10 data cycles: OKAY with 00000000, expected ERROR or OKAY with fe1cf803``
   * - ``test=reset_fabric``
     - hresetn swept in 3 ns steps over a BASE_SLOW read, a CYCLE_COUNT read, a geometry write and a word 0 read
     - ``BASE_SLOW read, hresetn falling 1.5 ns after the edge before its address phase: OKAY with 00000000, expected ERROR or OKAY with 0000a5c3``

The order "rst_n first, released while hresetn is still low" passes on the
old RTL too, and the sweep of a geometry write cannot tell a write that was
made from one that was not, which the interface allows. The twelve bench
runs take 35 s together (23.8 s before the new tests).

Build
-----

The tile was built from synthesis on a clean checkout of commit 01a7037
with an empty build folder. Its databases are those of run r36 by MD5
(6_global c9366600, 9_cts c819822d, 10_groute 15bfa554, 11_route 72cd47fd,
12_eco d13a3aed, final dfaaae1a), and its hand-off LEF, Liberty, netlists
and SDC equal release 1.1's; its GDS and SPEF differ only in their dates.
The top was then built from synthesis in the same folder with the RTL of
commit 051a11c; the commits up to 88090f9 change only documents and the
bench, which no flow stage reads. The top's hand-off set and manifest were
written by ``make handoff RUN=r40`` at commit 88090f9.

.. code-block:: text

   cdm_tile  1_synth 41  6_global 185  8_placed 29  9_cts 227  10_groute 740  11_route 2275  12_eco 999  12_final 75
   cdm_top   1_synth 27  6_global 186  8_placed 29  9_cts 133  10_groute 483  11_route 1793  12_eco 1946  13_eco 605  12_final 78

The top's stages took 1 h 37 min. Its first route ended at 0 violations
after 24 passes. The first ECO round's antenna pass took 123 antenna nets
to 5 in 1,556 s, and the second round's pass took the last 5 to 0, with 0
router violations in every route. The flow's own final report reads setup
+0.148 ns and hold +0.029 ns at the slow corner. The layout check passes at
51.9% utilization (cells 737,975 um2, SRAMs 636,512 um2, core less tiles
2,646,366 um2), with channels of 19.68 to 20.16 um west of the tiles and
16 scan chains of at most 383 flip-flops.

Sign-off
--------

SIGNOFF_RESULTS

Not run
-------

The tile was not signed off again. Its databases and views are those of
run r36, which passed the release bars in run r39 on the same files.
