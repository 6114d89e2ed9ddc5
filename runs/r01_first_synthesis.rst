First synthesis of both levels
==============================

Run ``make synth-tile synth-top`` on the RTL of commit 8b689c0 with the flow scripts of commit 84dabc9 (ABC without buffering, slow Liberty). The tile is synthesized at ``MULTIPLIERS`` = 6 with its datapath modules kept whole, and the top with the tile as a black box.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Flip-flops
     - Plan
   * - ``cdm_tile``
     - 69,286
     - 974,752
     - 9,107
     - 16,000 cells, about 320,000 um2
   * - ``cdm_top`` (own logic, SRAMs apart)
     - 23,796
     - about 420,000
     - 5,121
     - 15,000 cells

From the report of the tile::

    69286 9.75E+05 cells
    Chip area for top module '\cdm_tile': 974751.850800
      of which used for sequential elements: 446141.001600 (45.77%)

The tile is more than four times its planned size, and flip-flops are nearly half of its area. The arithmetic that closes design review finding 1 needs about 31 products a pair (the plan counted 25), and the first RTL keeps one capture register for each pool slot, an obstacle register ring of 8 to 11 entries, per-pair delay chains and a divider and square root that resolve one bit a cycle. The kinematics alone is about 12,000 of the top's cells, and the SRAM pin and capture registers add about 900 flip-flops.

``MULTIPLIERS`` stays at 6. At 5 the tile is about 10% smaller (47,007 cells by the quick count), but its latency of about 135 cycles puts the current-pose flags near 1,870 cycles after the tick, over the limit of 1,800. At 8 it grows to 57,319 cells. The planned sizes in the specification are corrected to these figures, and the tile stays listed against the locked cell limit until its area is reduced.
