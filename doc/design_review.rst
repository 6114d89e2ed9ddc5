Design review
=============

The plan was reviewed before any design work by engineers who had no part in it. They were given the requirements and the plan only, and reported the faults that they could show with a concrete failing case. A second reading of the plan later added the cases R2-1 to R2-5. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. A bench run is named as it appears in the sign-off report (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The reported clearance can exceed the true one. A link (3,-100,0)-(3,100,0) crossing an obstacle (0,0,0)-(30000,0,0) read 20 LSB with one shared 13-bit shift, and exact arithmetic with 12-bit s and t still overshoots by up to L/8192.
     - high
     - Each second-level product normalizes its own operands, and a per-pair margin from the two segment lengths covers the worst overestimate. The tile specification derives it.
     - Tile bench and generator bound check (reported <= exact, >= exact - margin - 2 LSB) on random, parallel, near-parallel, crossing, touching and full-range pairs.
   * - 2
     - A tick loads configuration that was never committed, or a mix of old and new bits of one register.
     - high
     - One commit for registers, geometry and obstacles. Writes to those windows get ERROR from commit until acknowledge.
     - Top bench, commit phases and commit around a tick.
   * - 3
     - Geometry rewritten during a servo cycle gives poses built from old, mixed and new capsules.
     - high
     - The geometry SRAM holds two banks. AHB writes the inactive one and the banks swap at the committed tick.
     - Top bench, geometry rewrite during a servo cycle.
   * - 4
     - Links reloaded while the last pairs of a pose are in flight mix two poses in one minimum.
     - high
     - Two link register sets in the tile, a set bit with each pair, and ``res_pose`` on every result.
     - Tile bench with back-to-back poses and 1 to 128 obstacles. Top workload run pair by pair against the model.
   * - 5
     - A link readback that spans a tick returns halves of one capsule from two servo cycles.
     - medium
     - Reading word 0 captures all 128 bits. A servo-cycle count lets software detect a tick during a set.
     - Top bench, readback across a tick.
   * - 6
     - A reset of one side alone fires or hangs a handshake (a cleared commit toggle looks like a commit).
     - high
     - Receivers load their edge detectors from the synchronized remote toggle on release, senders realign from the acknowledge, and a synchronized "compute in reset" level ends compute-window accesses with ERROR.
     - Top bench, each reset alone at minimum length in every cycle of each handshake, and an access right after each reset.
   * - 7
     - An asynchronous reset can clear the bank bit of an SRAM address while the enables are still set, writing into the active bank.
     - high
     - Registers that drive SRAM pins have no asynchronous reset. They are cleared by a reset asserted and released on the port's clock.
     - Top bench, resets in every phase of an obstacle and a geometry write. Crossings and structure checks on the netlist.
   * - 8
     - About 460 signals must cross the back-to-back SRAM rows on Metal2 and Metal4. Two 40 um gaps give 138% of the raw capacity.
     - high
     - Gaps of at least 150 um in total, sized from the final count, holding only repeaters and pipeline flip-flops.
     - Global route of the top with its congestion map (not run yet).
   * - 9
     - The sign-off tool's utilization counts the tiles as full macros, so the top reads about 75% at the planned outline.
     - medium
     - No change to the target. The specification defines both utilizations, and a project script measures them.
     - Utilization script on each placed level.
   * - 10
     - 14 um2 a cell is too small, because a scan flip-flop alone takes 63.5 um2.
     - high
     - Sizes from about 20 um2 a cell, then from the first synthesis. A second broadcast register stage for each half of the tile row.
     - Cell and area counts of the first synthesis in a run record.
   * - 11
     - At 5 multipliers the current-pose deadline is missed (1,916 cycles).
     - high
     - Pose 0 kinematics in at most 180 cycles. MULTIPLIERS = 5 only if the bench shows the flags within 1,800 cycles.
     - ``FIGURE current_flags_cycles`` in the workload run, held by the locked goal.
   * - 12
     - The SRAM read path leaves about 0.92 ns, and about 550 SRAM input pins need 0.70 to 0.99 ns of hold at the slow corner.
     - high
     - DOUT goes straight into a flip-flop beside the pins. SRAM clock pins are clocked early inside the skew window and delay cells cover the rest.
     - Placed and routed timing at both corners (placed timing only so far).
   * - R2-1
     - After an obstacle-only commit the kinematics switches to a geometry bank that was never written.
     - high
     - The commit carries one select bit per memory, and only selected banks swap.
     - Top bench, obstacle-only commit.
   * - R2-2
     - A fabric reset while a commit waits for the tick realigns the sender's toggle and causes a second commit of cleared registers.
     - high
     - A fabric reset never creates a commit. See the top specification.
     - Top bench, fabric reset while a commit is pending.
   * - R2-3
     - A compute reset while a commit waits for the tick leaves every configuration write refused forever.
     - high
     - The fabric side cancels the pending commit on "compute in reset", reports it as lost, and accepts writes again once the toggles are realigned.
     - Top bench, compute reset while a commit is pending.
   * - R2-4
     - A compute reset between obstacle writes resets the active-bank bits, so a new set is split across both banks.
     - high
     - The bank selection is kept on the fabric side and reloaded into the compute side before any write or commit is accepted.
     - Top bench, compute reset between obstacle writes.
   * - R2-5
     - An asynchronous clear upstream of the SRAM pin registers can still send a write to the active bank.
     - high
     - Every register that feeds an SRAM pin register uses the same clocked reset.
     - Top bench, fabric reset during an obstacle write. Structure of the netlist.
