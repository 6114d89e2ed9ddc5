A second routed ECO round at the top, the top's Liberty with its macros
=======================================================================

Run r32 is the top of run r31 with a second round of the routed ECO
(flow of commit 6f78337), on the tile of run r31. The first round was run
again from r31's routed database and gave r31's ECO database byte for
byte (12 threads), and the second round gave the same result twice. The
whole sign-off command ran on both levels, the tile again because its GDS
was rewritten, then the project's own checks. The hand-off views were
written again at commit c9a2f7d, with the top's Liberty sessions now
reading the SRAMs' and the tile's Liberty.

Hold after the first round
--------------------------

The first round of r31 put a buffer beside distant clock pins of the
kinematics and repaired hold on the estimate of its new wire. At the fast
corner, with r31's extracted wires, the capture clock of
``u_kin.u_round_a.whole[9]`` ran through that buffer 0.08 ns later than
the estimate had it, and its scan data input from
``u_kin.partial_carry[22]`` missed hold by 13 ps:

.. code-block:: text

   1.859 ^ clkbuf_leaf_35_u_kin.g_multiplier[0].u_multiplier.clk/X (sg13g2_buf_8)
   1.942 ^ clock_split23106/A (sg13g2_buf_8)
   2.044 ^ u_kin.u_round_a.whole[9]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  -0.013   slack (VIOLATED)

The second round reads the first round's database with its own extracted
corner files, so only its new nets are estimated, and repairs hold with a
margin of 0.03 ns. It found 10 endpoints, added 10 hold buffers and routed
25 nets again with no router violation. Its route left the first round's
two antenna nets, and its antenna pass took them to 0 with two diodes.

hclk port skew
--------------

Sign-off holds the registers on hclk's port paths within 0.6 ns of their
mean clock arrival. In r31, 7 of 524 came later, the AHB read-back
registers at the end of four long-wire stages of hclk's tree. The second
round gives the leaf driver of each port register later than a target
window (0.5 ns in the flow's own measure, which reads about 0.04 ns above
sign-off's) the strongest buffer. It did so on four leaves that share one
wire repeater. The estimate before routing read 0.625 ns, but the routed
result read as before at the latest register. Its leaf delay went from
0.363 to 0.364 ns, since the delay sits in the wires into and out of the
leaf (one of its eight loads lies 425 um from the others), and the larger
inputs of the four leaves slowed the repeater that drives them, so the
registers of the other three leaves came about 30 ps later.

Two more trials on the same first round's database moved a late leaf's
distant loads to buffers of their own, fed from the leaf's own input and
placed beside them, so that the leaf would drive a short net. They ran
the second round with that change to flow/eco.tcl, which was not
committed, at 6 threads in folders of their own, and the sign-off command
with its slack, clocks and antenna checks only (``--only``). Both missed, because the new buffers load the same
long net that feeds the four late leaves, and neither was kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaves changed
     - hclk port skew (slow)
     - Hold (fast)
   * - r32 (stronger leaf drivers)
     - 4 leaves to ``sg13g2_buf_16``
     - 0.6068 ns, 12 of 524 over
     - +0.030 ns
   * - r32b (loads beyond 150 um split off)
     - 2 loads of ``clkbuf_leaf_69_hclk``
     - 0.6073 ns, 8 of 524 over (``u_ahb.commit_select[0]`` latest)
     - +0.030 ns
   * - r32c (loads beyond 100 um split off)
     - 5 loads of three leaves
     - 0.6552 ns, 22 of 524 over
     - -0.001 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - r31
     - r32
   * - Top, hold (sign-off, fast corner)
     - -0.013 ns, 3 endpoints
     - +0.030 ns
   * - Top, setup (sign-off, slow corner)
     - +0.070 ns
     - +0.071 ns
   * - Top, antenna nets
     - 2
     - 0
   * - Top, hclk port skew (slow corner)
     - 0.6085 ns, 7 of 524 over
     - 0.6068 ns, 12 of 524 over
   * - Top, routed utilization (layout check)
     - 52.3%
     - 52.4%
   * - Flat timing, setup / hold
     - +0.072 / -0.013 ns
     - +0.074 / +0.030 ns
   * - Flat timing, skew at the slow corner
     - 1.116 ns
     - 1.116 ns
   * - Top's Liberty against flat timing
     - 242 of 805 arcs off
     - 0 of 805 off, at every corner

Sign-off, top (whole run, ``--record``):

.. code-block:: text

   SIGNOFF FAIL cdm_top (not signed off): 29 passed; failed: antenna, slack; open: clocks
   fail pending/*: nothing fails under the pending row cdm_top:antenna: remove the row
   fail pending/*: nothing fails under the pending row cdm_top:slack: remove the row
   fail port_skew/func/slow_1p08V_125C/hclk: 0.6068 ns (at most 0.6), u_ahb.readback_copy[21]$_DFFE_PN0P_/CLK at 2.881, mean 2.274; 12 of 524 port registers over

The two failed checks fail only on their pending rows, which are removed
with this record. A second whole run on the same databases with the
pending list of this record, with ``--record``, ends ``SIGNOFF OPEN
cdm_top (not signed off): 30 passed; open: clocks``. The tile's run ends ``SIGNOFF PASS`` (30 checks passed),
with the figures of r31.

Flat timing (``make flat-timing``):

.. code-block:: text

   flat slow func: setup 0.074, hold 0.160, insertion 4.516 skew 1.116, sram skew 1.116: FAIL (skew, sram_skew)
   flat typ func: setup 1.897, hold 0.083, insertion 3.009 skew 0.827, sram skew 0.829: FAIL (skew, sram_skew)
   flat fast func: setup 2.521, hold 0.030, insertion 2.122 skew 0.616, sram skew 0.621: PASS

Scan shift (96 of 96 chains), the four-state run, the layout checks of
both levels and the IR sum (0.287% on VDD, 0.256% on VSS) pass.

The top's hand-off Liberty
--------------------------

The hand-off rules in flow/handoff.mk expand the library list of each
session when make reads them, and were read before the Makefile defined
the kit macros' and the tile's Liberty. The top's Liberty and SDC sessions
therefore read neither. The written model had no arcs through the tiles
(setup and hold of ``scan_in[79:0]``, clock to output of
``scan_out[79:0]``: 240 arcs), and the recovery arcs of ``rst_n`` and
``test_mode`` read 0.209 ns low at the slow corner, because the reset
buffer in front of ``u_tile2/rst_n`` saw no pin load. The check's report
had listed only its first 20 failures, which is why r31's record counted
19 arcs. With the rules read after the library list, the top's three views
match flat timing on all 805 arcs, and the Liberty session now stops on a
macro without Liberty. ``make check-liberty-case`` still fails as it must
on the tile's view with one arc changed.

Open
----

The hclk port skew (0.6068 ns, the best of the attempts above and of a
trial on r31 that clocked the late registers from higher up their tree)
and the clock skew over both levels (1.116 ns) are left. Both come from
routed branches of the top's tree whose long-wire stages run later than
the tree stage estimated. Neither yields to changes at the leaves, and the
next attempt belongs in the tree stage.

A comparison of the tree stage's estimate with the routed top (slow
corner, the top's own registers of ``clk``) shows where the skew comes
from. The estimate put most groups of registers 0.1 to 0.39 ns later than
they came out once routed (``u_east`` 4.272 against 3.882 ns, ``u_min_tree``
3.950 against 3.641 ns), while the kinematics' multiplier registers came
out as estimated (4.204 and 4.187 ns) and its capsule registers 0.165 ns
later (4.267 and 4.432 ns). The latest of them hang on leaves that the tree
builder spread far wider than its 150 um cluster diameter (the sinks of
``clknet_leaf_43_u_kin.g_multiplier[0].u_multiplier.clk`` lie from x = 2011
to 3099 um), and the first ECO round's buffers beside their distant pins,
which mend the clock slew there, add a stage of up to 0.27 ns. At the tree
stage the registers of 231 of the top's 875 clock nets that drive
registers spread over more than 150 um (half-perimeter), and those of 76
over more than 300 um. A trial of the tree stage
alone with a cluster diameter of 75 um left 226 and 60, so the wide nets
follow from registers that the placer set far apart, and the next attempt
belongs in placement as much as in the tree. The clock-tree arc that the corrected top
Liberty gives for the fall of ``clk`` (``min_clock_tree_path``, 1.466 ns
against 3.127 ns for the rise) was not explained; ``make check-liberty``
does not compare clock-tree arcs.
