The hclk branch of the AHB read-back registers moved, and the top signed off
============================================================================

Run r34 is the top of run r32 with a new port skew step in the routed
ECO's second round (flow of commits 25b3dd6 and 8313705), on the tile of
run r31. The step replaces the stronger leaf buffers of r32. The whole
sign-off command ran on the top, and the top's whole run ends
``SIGNOFF PASS``. Run r35 is ``make signoff`` on a clean checkout of
commit 3670b24, which holds the views of r34 (runs/r35_clean_checkout.rst).

Cause
-----

Sign-off holds the registers on hclk's port paths within 0.6 ns of their
mean clock arrival. The latest of them in r32, the AHB read-back registers
``u_ahb.readback_copy``, lie at x = 2400 to 2800 um in the band above the
tiles. The tree builder had split hclk's sinks by count at the root
(x = 1864 um), so those registers hung on the west half, whose branch
(``clkbuf_3_1_1_hclk`` at x = 1684 um, then ``clkbuf_4_2__f_hclk``) reached
them over about 700 um of wire, with a repeater (``wire19204``) that the
repair of long clock wires put on it after the builder's balancing. The
east half's nets beside them carried the registers there 0.65 ns earlier.
The flow's timing of r32's first-round database at the slow corner:

.. code-block:: text

   clknet_4_13__leaf_hclk  driven by clkbuf_4_13__f_hclk (2870, 1743)  output at 1.985 ns
   net19203                driven by wire19204          (1911, 1807)  output at 2.654 ns
       clkbuf_leaf_69_hclk (2421, 1758) input at 2.743 ns, 559 um from its driver
       clkbuf_leaf_34_hclk (2641, 1784) input at 2.748 ns, 753 um from its driver

Change
------

In the second round, the branch of each port register later than the
window of ``cdm_top_PORT_SKEW_TARGET`` (0.5 ns after the mean for hclk, in
the flow's timing) takes its clock from an earlier net of its own tree:
the leaf or one of the three tree buffers above it moves to another net
whose loads are all tree buffers (fewer than 8), within 650 um
(``cdm_top_PORT_SKEW_REACH``), and of all such moves the one with the
smallest shift that brings the register within the window less 0.05 ns,
and not before the mean, is taken. No branch leaves or joins a clock
gate's subtree, and a tree buffer left without loads is removed. On r32's
first-round database the one move took ``clkbuf_3_1_1_hclk`` from
``clknet_3_1_0_hclk`` to ``clknet_2_1_0_hclk``, one level up:

.. code-block:: text

   eco: hclk port registers 523, mean 2.375 ns, latest 3.025 ns (u_ahb.readback_copy[21]$_DFFE_PN0P_), skew 0.650 ns
   eco: hclk leaf clkbuf_leaf_69_hclk (registers up to 3.025 ns): clkbuf_3_1_1_hclk moved from clknet_3_1_0_hclk to clknet_2_1_0_hclk (driven by clkbuf_2_1_0_hclk, 588 um away), -0.200 ns estimated
   eco: hclk tree buffer clkbuf_3_1_0_hclk removed, without loads
   eco: hclk port registers 523, mean 2.333 ns, latest 2.812 ns (u_ahb.readback_copy[24]$_DFFE_PN0P_), skew 0.479 ns

Hold repair then found 11 endpoints and added 11 buffers, 24 nets were
routed again with no router violation, and the antenna pass took the two
nets over the ratio to none.

Before the flow was changed, the step ran as a trial in a folder of its own
on r32's first-round database (12 threads), and the sign-off command's
slack, clocks and antenna checks (``--only``) passed on it with hclk port
skew 0.44604 ns. The guard against clock gates was added afterwards, and
the second round gave the same 13_eco.odb with it (MD5 e336b0b8).

Build
-----

The change to flow/eco.tcl makes every ECO stage stale. The first rounds
skip the step, and were run again to show that they did not change: the
tile's 12_eco.odb (6 threads) and the top's (12 threads, as a separate
output) came out identical to r32's (MD5 d13a3aed and 17abdcb6). The later
stages were marked up to date, and make ran the top's second round, final
stage, views and the hand-off from there. The top's second round gave the
trial's 13_eco.odb. The tile's views and hand-off files are r32's, but for
the date line of its SPEF. Run r35 rebuilt everything from a clean checkout
(runs/r35_clean_checkout.rst).

Results
-------

.. list-table::
   :header-rows: 1

   * - Item (sign-off, top)
     - r32
     - r34
   * - Verdict of the whole run
     - ``SIGNOFF OPEN``, 30 passed, clocks open
     - ``SIGNOFF PASS``, 31 passed (frozen, faults and record not applicable)
   * - hclk port skew, slow / typical / fast
     - 0.6068 / 0.45608 / 0.35886 ns, 12 of 524 over at slow
     - 0.44604 / 0.33114 / 0.25277 ns, none over
   * - clk port skew, slow
     - 0.38099 ns
     - 0.37748 ns
   * - Setup, slow corner
     - +0.071 ns
     - +0.071 ns (0.070958)
   * - Hold, fast corner
     - +0.030 ns
     - +0.030 ns (0.030211)
   * - Clock slew, typical
     - 117.29 ps
     - 117.29 ps
   * - Router violations, drc, lvs, antenna
     - 0, pass, pass, pass
     - 0, pass, pass, pass
   * - Power
     - 251.57 mW
     - 251.53 mW

The whole run was made with ``--record``, and runs/signoff.csv holds its
figures.

Clock skew over both levels: a fourth attempt, not kept
--------------------------------------------------------

The same branch move was tried on every register of ``clk`` at the top, in
the second round after the port skew step: a register later than a window
after the earliest (``CLOCK_SKEW_TARGET``, in the flow's timing at the
slow corner) has its branch moved within its own tree, behind the same
clock gate, where the registers below the moved buffer keep 0.05 ns of
setup and recovery slack, and by the largest shift available where none
reaches the window. Without that slack bound, the first probe moved the
branch of ``u_control``'s applied clock and left recovery -0.19 ns on
``u_control.cfg_brake_coef[31]/RESET_B``. Each trial ran on r32's
first-round database at 4 threads in a folder of its own, and was judged by
``make clock-tree`` with the flow's final parasitics (``FLAT_FROM=flow``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Window, floor
     - Branches moved, hold buffers
     - Flow's spread before routing
     - Skew over both levels, slow
     - Hold in the flow's final report
   * - r34a
     - 0.62 ns, median register
     - 22, 32
     - 0.691 ns
     - 0.775 ns (top 3.400 to 4.175 ns)
     - -0.088 ns
   * - r34b
     - 0.50 ns, median register
     - 46, 29
     - 0.806 ns
     - 0.859 ns (top 3.315 to 4.174 ns)
     - -0.058 ns
   * - r34c
     - 0.55 ns, earliest register below each moved buffer held at the clock's earliest
     - 30, 33 endpoints
     - 0.708 ns
     - 0.832 ns (top 3.400 to 4.232 ns)
     - -0.091 ns
   * - r34d
     - as r34c at 0.62 ns, clock gates movable too
     - 24, 37
     - 0.613 ns
     - 0.780 ns (top 3.400 to 4.180 ns)
     - -0.087 ns

A fifth trial, r34e, went back to the tree stage instead: each clock gate
whose registers spread wider than 600 um was cloned before the tree was
built, its registers split by x into groups of equal count, one copy of
the gate at each group's centre (14 copies; the kinematics' gate of 1,048
registers over 2,932 um became five gates). The tree stage's own estimate
of the top's register spread fell from 0.827 to 0.411 ns, but the routed
top, with both ECO rounds as committed, read a skew of 1.111 ns over both
levels and an insertion of 4.891 ns against 4.6 ns (flat timing with the
flow's parasitics): the tree stage had put seven buffers at the root of the
top's tree and one at the tiles' trunk to align the two levels' medians,
and the latest registers again hung behind the first ECO round's buffers
beside distant clock pins (``clock_split22340``, 5.136 ns in the flow's
timing). It was not kept either.

The four ECO trials took the skew from 1.116 ns to between 0.775 and
0.859 ns, but none reached 0.7 ns, and each left hold misses that a further round would
have to mend, so none was kept. After routing the moved branches came 0.1
to 0.2 ns later than the estimate: the latest registers of r34d sit behind
``clock_split23106``, one of the buffers that the first round put beside
distant clock pins of ``u_kin.g_multiplier[0]``, whose leaf
(``clkbuf_leaf_35``) serves registers from x = 1585 to 1833 um, and its
tree's registers span x = 1273 to 3106 um. The multiplier's latest
registers also carry the worst setup paths' margin: at the late registers
of r32 (later than 4.32 ns in the flow's timing) the smallest setup slack
is 0.458 ns (``rows_q[22]``). The placement that spreads the kinematics'
registers over more than a millimetre stays the cause, as the records of
r30 to r32 found.

The clock-tree arc of the top's Liberty
----------------------------------------

The top's slow Liberty gives ``clk`` a ``min_clock_tree_path`` of 3.127 ns
for the rising edge and 1.466 ns for the falling edge (r32 and r34 alike).
A session set up as the view's (r32's final database, slow corner, no
driving cell) reaches no register or SRAM clock pin that early with either
edge. It reaches the tiles' clock pins 1.348 to 1.456 ns after the rising
edge and 1.339 to 1.452 ns after the falling edge, and the tile's view
gives its own clock-tree arc as 1.770 ns (rise) and 1.747 ns (fall). The
rising figure is close to the earliest tile pin with that arc added (1.348
+ 1.770 = 3.118 ns); the falling one is close to the tile pins' arrival
alone. Why the writer adds no arc for the fall was not found. The block
has no register on the falling edge, and ``make check-liberty`` does not
compare clock-tree arcs.
