Tile throughput at full rate
============================

The tile bench's ``workload`` run (8 poses of 128 obstacles, words sent as fast as credits allow) failed on the tile RTL of commit d69e777::

    BENCH FAIL 2048 results took 10375 cycles, at most 10320 expected (test workload, cycle 10635)

The specification allows 258 windows of 5 cycles a pose. A stream without the other tiles' link words took 10,305 cycles, which pointed at the input buffer. Each pose brings six link words that the tile drops, and with two entries each of them held an entry for a full credit round trip through the feeder, so about 7 cycles were lost a pose.

The fix (commit 8b689c0) drops another tile's link word at the pin register and returns its credit at once, gives the buffer four entries, and raises the top's credits to four per tile. Credits leave one a cycle through a small counter, because a pop and a dropped word can fall in the same cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Tile ``workload``, 2,048 results
     - 10,375 cycles (fail)
     - pass, ``FIGURE cycles 10440`` including the first result's latency
   * - Top ``workload``, ``all_flags_cycles``
     - 10,850
     - 10,662
   * - Top ``workload``, ``current_flags_cycles``
     - 1,610
     - 1,594

Every run of both benches passed after the change.
