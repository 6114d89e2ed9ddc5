First placement of both levels
==============================

Runs ``make place-tile`` and ``make place-top`` on the RTL of commit 8b689c0 with the flow scripts of commit 84dabc9, 6 threads, the top reading the views of the placed tile. Timing is at the slow corner with estimated parasitics and ideal clocks, from ``reports/8_timing.rpt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
   * - ``cdm_tile``
     - 1178.88 x 1908.90
     - 57.2% (target 58%)
     - -6.611
     - -3845.6
     - +0.089
   * - ``cdm_top``
     - 4808.64 x 2404.08
     - 50.9% (target 52%)
     - -1.465
     - -593.0
     - -0.638

The tile's worst path runs from the ring index register through the obstacle ring's read multiplexer into the sum that forms ``ring_bound``, about 60 cells deep, most of them a ripple carry chain::

    Startpoint: ctrl_ring[96]$_DFFE_PN0P_
    Endpoint: ring_bound[86]$_DFFE_PN0P_
    ...
                                        -7.403   slack (VIOLATED)

The top's worst register path is inside a kinematics multiplier, whose first stage computes a 16 x 8 product with an array multiplier::

    Startpoint: u_kin.g_multiplier[0].u_multiplier.a_q[3]$_DFF_P_
    Endpoint: u_kin.g_multiplier[0].u_multiplier.low_q[23]$_DFF_P_
                                        -1.147   slack (VIOLATED)

The top's worst path overall starts at ``test_mode`` through the reset bypass (-1.465 ns). It exists only because the flow leaves the test controls free, and sign-off holds them by case analysis. The hold misses at the top are SRAM input pins before the clock tree, which clocks those pins early (design review finding 12).

The tile's reset recovery from ``rst_n`` misses by 1.83 ns, because the 4.4 ns input budget leaves too little for a reset tree to 9,100 flip-flops. The scan chains of the tile hold 911 flip-flops each against the limit of 400, because the tile has only 10 scan ports for 9,107 flip-flops.

The fix that followed: synthesis now maps multipliers with Booth recoding and carry chains as Sklansky trees (commit 734a37f), the tile gets 24 scan chains, and the tile's RTL is reworked for area. Global routing was not run, so there is no overflow figure yet.
