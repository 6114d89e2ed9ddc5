First mutant draw
=================

``signoff run signoff/NAME.toml --only bench,mutants`` at commit 8b689c0, 3 cores. Every bench run passed with no mutant on.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (26 of 30 needed)
     - Control logic (14 of 20 needed)
     - Time
   * - ``cdm_tile``
     - 25 caught, 5 more proved equivalent and replaced
     - passed
     - 263 s
   * - ``cdm_top``
     - 24 caught
     - passed
     - 1,127 s

The tile's survivors are a bit of the obstacle ring's bound, a lost reset of ``ring_d`` and of ``res_valid_q``, a bit of a normalizer's length and of its tie rounding on negative values, and a quotient compare of the divider. The top's survivors are in the kinematics (a base orientation code, the sequencer's last round, a bit of ``base_slow`` in the thresholds, the tie rounding of negative products), a lost reset of an AHB synchronizer stage, one register-offset decode of the AHB slave, and, among the control mutants, the feeder's clocked reset and the link bank toggle. The survivors get directed tests: rounding ties of negative values, each base orientation code, large threshold bases, and checks that pulse outputs stay low right after each reset.

After the directed cases (commit 61e28c2, on the reworked tile) both draws pass:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``cdm_tile``
     - 26 of 30 (bar 26)
     - 20 of 20
   * - ``cdm_top``
     - 27 of 30
     - 17 of 20

The tile passes with no spare. Survivors still standing include the negative-tie logic of the tile's normalizers (``u_norm_p``, ``u_norm_cross``), a bit of the divider's ``divisor_length``, a lost reset of ``g_ring[5].length2``, and at the top the sequencer's last-round compare, which makes the kinematics repeat identical capsules. They want directed cases with negative ties and divisors of chosen bit length, which are not written yet.
