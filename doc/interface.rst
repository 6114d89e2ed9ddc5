Magdalena-CDM interface
=======================

This document gives what is seen at the pins and registers of ``cdm_top``
and of the solver tile ``cdm_tile``. It is written for integration and for
the testbenches, and every number or rule that a check needs is given here.
How the logic behind the pins works is in the Magdalena-CDM specification.

``cdm_top`` has two clock domains. The fabric side runs on ``hclk``
(50 MHz) and holds the AHB-Lite slave on the west edge. The compute side
runs on ``clk`` (136 MHz) and holds the joint interface on the west edge and
the results to the safety MCU on the east edge. The two clocks are
asynchronous, and each has its own reset. In the shift mode both clocks run
at 50 ns.

Top-level ports
---------------

The budget is the largest external delay that the port allows, counted from
the mean clock arrival at the block's registers, and the smallest external
delay is 0 ns for every port. AHB-Lite ports are driven by ``sg13g2_buf_2``
and load 30 fF, joint inputs are driven by ``sg13g2_buf_2``, east outputs
load 20 fF, and ``joint_ready`` loads 10 fF. The reset value is the value
while the reset of the port's clock is asserted (for the AHB-Lite outputs,
from the second rising edge of ``hclk`` after ``hresetn`` falls, as given
under Resets).

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 10 44

   * - Port
     - Dir
     - Clock
     - Budget
     - Reset
     - Description
   * - ``clk``
     - in
     -
     -
     -
     - Compute clock, 7.3529 ns
   * - ``rst_n``
     - in
     -
     -
     -
     - Compute reset, asynchronous, active low
   * - ``hclk``
     - in
     -
     -
     -
     - Fabric clock, 20 ns
   * - ``hresetn``
     - in
     -
     -
     -
     - Fabric reset, asynchronous, active low
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``hclk``
     - 9.0 ns
     -
     - AHB-Lite slave inputs
   * - ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``
     - in
     - ``hclk``
     - 9.0 ns
     -
     - Not used
   * - ``ahb_hrdata[31:0]``
     - out
     - ``hclk``
     - 9.0 ns
     - 0
     - Read data
   * - ``ahb_hreadyout``
     - out
     - ``hclk``
     - 9.0 ns
     - 1
     - Transfer done, from a flip-flop
   * - ``ahb_hresp``
     - out
     - ``hclk``
     - 9.0 ns
     - 0
     - ERROR response, from a flip-flop
   * - ``joint_valid``, ``joint_data[31:0]``
     - in
     - ``clk``
     - 2.9 ns
     -
     - Joint word
   * - ``joint_tick``
     - in
     - ``clk``
     - 2.9 ns
     -
     - Servo tick, a pulse of one cycle
   * - ``joint_ready``
     - out
     - ``clk``
     - 3.7 ns
     - 0
     - Joint word accepted when high with ``joint_valid``
   * - ``east_cur_dist[127:0]``
     - out
     - ``clk``
     - 3.7 ns
     - 0
     - Current-pose minimum clearance of link l in bits [16l+15:16l]
   * - ``east_cur_slow[7:0]``, ``east_cur_stop[7:0]``
     - out
     - ``clk``
     - 3.7 ns
     - 0
     - Current-pose slow and stop flags, bit l for link l
   * - ``east_cur_valid``
     - out
     - ``clk``
     - 3.7 ns
     - 0
     - Current-pose outputs hold a result
   * - ``east_all_dist[127:0]``, ``east_all_slow[7:0]``, ``east_all_stop[7:0]``, ``east_all_valid``
     - out
     - ``clk``
     - 3.7 ns
     - 0
     - The same over all eight poses
   * - ``east_fault[3:0]``
     - out
     - ``clk``
     - 3.7 ns
     - 1000
     - Fault bits
   * - ``test_mode``, ``scan_en``
     - in
     - both
     -
     -
     - Test controls, low in the functional mode
   * - ``scan_in[95:0]``
     - in
     - see Scan
     - see Scan
     -
     - Scan chain inputs
   * - ``scan_out[95:0]``
     - out
     - see Scan
     - see Scan
     -
     - Scan chain outputs

Every output except ``ahb_hrdata`` comes straight from a flip-flop.
``ahb_hrdata`` is selected from flip-flops by the registered address of the
data phase. Distances are signed 16-bit clearances with 1 LSB = 0.25 mm.

Capsule word
------------

Obstacles, link readback and the tile feed all carry 128-bit capsule words.

================  ===============================================================
Bits              Field
================  ===============================================================
[15:0]            x0, signed, first endpoint
[31:16]           y0, signed
[47:32]           z0, signed
[63:48]           x1, signed, second endpoint
[79:64]           y1, signed
[95:80]           z1, signed
[111:96]          Radius, unsigned, 0 to 32767
[127:112]         Zero in the buffers. On ``feed_data`` a link word carries the
                  link in [114:112] and the pose in [117:115]
================  ===============================================================

A radius above 32767, or nonzero bits [127:112] in an obstacle, is a
configuration out of range (see Faults).

AHB-Lite slave
--------------

The slave takes 32-bit transfers on word-aligned addresses. A transfer is
sampled when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high, so
NONSEQ and SEQ are handled alike and BUSY is treated as IDLE.
``ahb_hburst`` and ``ahb_hprot`` are ignored. Any other size, and any
address that is not word aligned, gets ERROR. Register writes take
``ahb_hwdata`` at the end of the data phase, so a read right after a write
to the same register returns the new value.

ERROR is the usual two-cycle response. ``ahb_hreadyout`` is low and
``ahb_hresp`` high in the first cycle, and both are high in the second.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Address
     - Read
     - Write
   * - 0x0000 to 0x0040
     - Register, zero wait states. CYCLE_COUNT with wait states
     - Register, zero wait states. STATUS and CYCLE_COUNT give ERROR
   * - 0x0400 to 0x05FF
     - Zero
     - Geometry word of the inactive bank, with wait states
   * - 0x1000 to 0x13FF
     - Link readback. Word 0 with wait states, words 1 to 3 zero wait states
     - ERROR
   * - 0x2000 to 0x27FF
     - Zero
     - Obstacle word of the inactive bank, zero wait states
   * - Any other address, including 0x0044 to 0x00FF
     - ERROR
     - ERROR

The slave also gives ERROR when it refuses a transfer:

* a write to COMMIT, to a staged register, to the geometry window or to the
  obstacle window while COMMIT_PENDING is set or READY is clear;
* a read of CYCLE_COUNT or of word 0 in the link readback window while
  READY is clear;
* a geometry write, a CYCLE_COUNT read or a word 0 read that is waiting for
  the compute side when either side enters reset.

The refusal takes a COMMIT write in the preceding data phase into account,
so the transfer right after a COMMIT write already gets ERROR. Writes to
EVENTS and reads of every other register are always accepted.

Geometry writes, CYCLE_COUNT reads and word 0 reads are served by the
compute side through one request channel. They take 7 to 10 wait states when
the SRAM port they need is free. The kinematics reads the geometry SRAM in
bursts of at most four ``clk`` cycles during the first 1,050 ``clk`` cycles
after a tick, and a geometry write that meets a burst takes up to 11 wait
states. A word 0 read can meet the feeder's link reads, which hold the link
buffer for at most four ``clk`` cycles in a row, and it then takes up to 12.

Registers
---------

Every register is 32 bits wide. Unused bits read as zero, and writes to
them are ignored. Registers marked "staged" read back the value written,
which reaches the compute side only through a commit. The staged reset
values are those after a fabric reset. After a compute reset the applied
configuration is cleared (RUN clear), and the block is not configured until
a commit is applied.

======  ===============  ======  ======  =======  ==================================================
Offset  Name             Bits    Reset   Access   Meaning
======  ===============  ======  ======  =======  ==================================================
0x00    COMMIT           [0]     0       RW       GEOMETRY, swap the geometry banks at the commit
0x00    COMMIT           [1]     0       RW       OBSTACLES, swap the obstacle banks at the commit
0x04    STATUS           [0]     0       RO       COMMIT_PENDING, a commit waits for its acknowledge
0x04    STATUS           [1]     0       RO       READY, both sides out of reset and aligned
0x04    STATUS           [2]     \-      RO       CONFIGURED, a commit has been applied since the compute reset
0x04    STATUS           [3]     \-      RO       RUNNING, a servo cycle is in progress
0x04    STATUS           [4]     \-      RO       GEOMETRY_BANK, active geometry bank
0x04    STATUS           [5]     \-      RO       OBSTACLE_BANK, active obstacle bank
0x04    STATUS           [6]     \-      RO       KINEMATICS_BUSY, the kinematics is computing poses
0x04    STATUS           [11:8]  \-      RO       FAULT, the value of ``east_fault``
0x08    EVENTS           [0]     0       RW1C     COMMIT_LOST, a pending commit was cancelled by a compute reset
0x08    EVENTS           [7:4]   0       RW1C     FAULT_SEEN, each ``east_fault`` bit that has been high
0x0C    CYCLE_COUNT      [15:0]  0       RO       Link sets completed since the compute reset
0x10    ENABLE           [0]     1       staged   RUN, ticks start servo cycles
0x14    OBSTACLE_COUNT   [7:0]   0       staged   Active obstacles N, 0 to 128
0x18    TOOL             [3:0]   0       staged   Tool on frame 7
0x1C    BASE_SLOW        [15:0]  0       staged   Slow threshold at zero speed, signed, 0.25 mm
0x20    BASE_STOP        [15:0]  0       staged   Stop threshold at zero speed, signed, 0.25 mm
0x24    T_STOP           [15:0]  0       staged   Stopping time, signed, 2^-14 s
0x28    BRAKE_COEF1      [15:0]  0       staged   C_1, signed, 2^-15 s
...     ...              ...     ...     ...      ...
0x40    BRAKE_COEF7      [15:0]  0       staged   C_k at 0x28 + 4(k-1)
======  ===============  ======  ======  =======  ==================================================

The staged fields go to the kinematics unchanged. Their use is given in the
kinematics section of the specification.

STATUS bits 2, 3, 6 and 8 to 11 are compute-side levels passed through a
two-flop synchronizer, so they lag the compute side by up to three ``hclk``
cycles. On the compute side, an accepted tick sets CONFIGURED when it
applies a commit and RUNNING when it starts a servo cycle, both on the
``clk`` edge after the one that samples ``joint_tick``. RUNNING clears on
the edge that loads the all-pose outputs, and FAULT follows ``east_fault``.
Bits 2, 3 and 6 read as zero while the compute side is in reset, and FAULT
reads as 1000. These bits have no reset value of their own.

GEOMETRY_BANK and OBSTACLE_BANK are the fabric side's copy of the
active-bank bits. The copies of both sides have no
reset, so they survive both resets in any order and overlap, and after
power-on both sides show the same banks, which can be either. The fabric
side loads its copy from the compute side when it realigns after its own
reset, which waits for the compute side to be ready, and the copy changes
when the fabric side sees the acknowledge of a commit that selects the
bank. After a compute reset the compute side loads its bits from the fabric
side if the fabric side is ready, and otherwise keeps its own.

A write of 1 clears an EVENTS bit. COMMIT_LOST is set when the fabric side
sees the compute side in reset while COMMIT_PENDING is set, and the set wins
over a clear in the same cycle. A FAULT_SEEN bit is set in every cycle in
which its synchronized fault bit is high, so a clear takes effect only once
the fault has gone.

CYCLE_COUNT counts the link sets whose pose 7 has been written, and it wraps
at 65536. It is read from the compute side on every access, so it is exact
at the time the compute side serves the read.

Commit
------

A write to COMMIT starts a commit. It carries the staged registers and the
two select bits, and COMMIT_PENDING is set from the end of its data phase.
The commit is applied by an accepted tick (see Joint interface and ticks).
At that tick the applied configuration is loaded, the selected banks swap
and CONFIGURED is set. COMMIT_PENDING clears about four ``hclk`` cycles
after the tick, when the acknowledge reaches the fabric side. A commit with
both select bits clear changes only the registers.

A commit is applied by the first accepted tick whose ``joint_tick`` pulse
comes at least 16 ``clk`` cycles after the end of the COMMIT data phase. A
tick that comes earlier may apply it or leave it for the next tick, and
software tells the two apart by COMMIT_PENDING.

A selected bank must be completely written before the commit, because the
swap makes it the active bank as it stands. A bank that is not selected
stays active, so a commit that selects only the obstacles keeps the
geometry in use. After the swap the former active bank is the one that AHB
writes, and it still holds its old contents.

Memory windows
--------------

Geometry word w (0 to 127) is written at 0x0400 + 4w into the inactive bank
of ``u_geom``. The word map is in the kinematics section of the
specification. The transfer completes once the write has been issued to the
SRAM.

Obstacle k (0 to 127) has word j at 0x2000 + 16k + 4j, with word j holding
capsule bits [32j+31:32j]. The write goes to port A of ``u_obs{j}`` at
address {inactive bank, k}. Bits [127:112] of an obstacle must be written as
zero.

The link readback window shows the last complete link set, that is the bank
of the latest servo cycle whose kinematics has written pose 7. Capsule c
(c = pose x 8 + link) has word j at 0x1000 + 16c + 4j. A read of word 0
reads all 128 bits of the capsule from one bank in one cycle and keeps them
on the fabric side. Reads of words 1 to 3 return bits of that kept capsule,
whatever capsule address they carry, so software reads word 0 first. The
kept capsule is zero after a fabric reset. CYCLE_COUNT increments in the
same ``clk`` cycle in which the readback bank changes, so software reads
CYCLE_COUNT, then the capsules, then CYCLE_COUNT again, and repeats the set
if the two counts differ. While CYCLE_COUNT is zero the window shows bank 0
as the SRAM holds it, which is not a complete set.

Joint interface and ticks
-------------------------

Between ticks the MCU sends 11 words with ``joint_valid`` and
``joint_ready``. A word is taken in every cycle in which both are high.

=====  ==============================================
Word   Contents
=====  ==============================================
0-6    {rate_j[15:0], angle_j[15:0]} for joints 1 to 7
7-10   {speed_{2k+1}, speed_{2k}} for links 2k and 2k+1
=====  ==============================================

``joint_ready`` is low during a compute reset and rises on the third
rising edge of ``clk`` after ``rst_n`` rises. It falls after the 11th word
and stays low until the next tick. ``joint_tick`` is registered at the pin,
and every tick, accepted or not, restarts the count at word 0. A word taken
in the cycle after ``joint_tick`` is high belongs to the next set, and one
taken in the cycle in which ``joint_tick`` is high belongs to the set before
it.

A tick is accepted when the compute side is ready and no servo cycle is
running. An accepted tick applies a commit that is waiting, and then starts
a servo cycle if the block is configured and RUN of the applied
configuration is set. Starting a servo cycle copies the 11 words into the
shadow registers. When RUN is clear the tick starts nothing and clears the
east outputs (see East outputs). A tick that is not accepted has no effect
apart from the word count and the overrun fault below.

If fewer than 11 words came before a tick that starts a servo cycle, the
missing words keep their values from the earlier set (zero after a compute
reset), and ``east_fault[1]`` is set for that servo cycle.

``joint_tick`` must be high for exactly one cycle. A longer pulse is a tick
in every cycle, and the second cycle finds the servo cycle running.

East outputs
------------

Each servo cycle updates the current-pose outputs once pose 0 has been
solved and the all-pose outputs once pose 7 has been solved, in the cycle
after the event and only while the thresholds of the servo cycle are valid.
A pose is solved when every tile has returned all of its results. At an
update the distances, flags and valid bit are loaded together, and they then
hold until the next update. The servo cycle ends with the all-pose update.
A tick sampled on the ``clk`` edge that loads the all-pose outputs is
accepted, and one sampled an edge earlier finds the servo cycle running.

For every link l the flags compare the minimum against the thresholds of
the kinematics section, as signed 16-bit values:

* slow flag: minimum < thr_slow of link l
* stop flag: minimum < thr_stop of link l

Every minimum starts at 32767 when a servo cycle starts. With no obstacles
the distances read 32767 and no flag is set.

Both valid bits and all the east outputs are cleared to zero by a compute
reset and by an accepted tick that leaves the block configured with RUN
clear. After such a tick they clear on the second rising edge of ``clk``
after the edge that samples ``joint_tick``. They stay low while the block is
not configured. The current and all-pose deadlines are 1,800 and 16,000
``clk`` cycles from the tick, as given in the specification.

Faults
------

``east_fault`` comes from a register. Bits 0, 1 and 3 change on the second
rising edge of ``clk`` after the edge that samples ``joint_tick``.

========  ========================  =====================================================
Bit       Fault                     Set and cleared
========  ========================  =====================================================
0         Overrun                   Set by a tick while a servo cycle runs. Cleared by the
                                    next tick that starts a servo cycle
1         Incomplete joint set      Set or cleared by every tick that starts a servo cycle
2         Configuration out of      The OR of the three checks below, and low while the
          range                     block is not configured
3         Not configured            Set by the compute reset (the reset value is 1000).
                                    Cleared when a commit is applied
========  ========================  =====================================================

The configuration checks are:

* OBSTACLE_COUNT of the applied configuration above 128. The feeder then
  sends 128 obstacles.
* A used geometry word of the active bank that breaks a range rule of the
  kinematics section. The compute side reads the used words (0 to 43 and 64
  to 127) once after the compute reset, once after every swap of the
  geometry bank and once in every servo cycle. The result of each full pass
  replaces the last one. A swap clears the result, and the new pass ends
  within 500 cycles.
* An obstacle sent in the servo cycle with a radius above 32767 or with
  nonzero bits [127:112]. This result is taken at each all-pose update.

Resets
------

Each reset leaves its side of the block on the second rising edge of its
clock after the pin rises. The compute reset also resets the tiles, which
register it once more at their pins and so leave reset one ``clk`` edge
later. The tiles get no transfer until long after that, because the
first feed word follows a tick.

==============  ===========================================================
Case            Behaviour at the ports
==============  ===========================================================
``rst_n``       ``joint_ready`` low, east outputs cleared with ``east_fault``
alone           at 1000, servo cycle stopped. The fabric side sees READY
                clear within four ``hclk`` cycles, ends a waiting
                geometry write, CYCLE_COUNT read or word 0 read with ERROR,
                cancels a pending commit and sets COMMIT_LOST. The
                active-bank bits are kept, so a set of obstacles being
                written continues into the same bank. The applied
                configuration is cleared
``hresetn``     Staged registers, EVENTS, COMMIT_PENDING and the kept
alone           readback capsule take their reset values. The compute side
                keeps its applied configuration and keeps running. A commit
                that waits for its tick is cancelled, unless its tick came
                first, and the reset never makes a commit. A tick sampled
                within three ``clk`` edges after ``hresetn`` falls may still
                apply it, and for a commit that selects a bank the bank bits
                after the release show which
Both            Both sides reset as above, in any order and overlap. The
                SRAM contents and the active-bank bits are kept
==============  ===========================================================

The fabric side takes ``hresetn`` on the second rising edge of ``hclk``
after it falls. From that edge on, while no transfer is sampled or waiting,
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` hold their reset values
(1, 0 and 0). A data phase that is past its wait states when ``hresetn``
falls ends on the next edge with its data, and a transfer still in its wait
states ends with ERROR, a geometry write in it made or not. COMMIT_PENDING,
READY, COMMIT_LOST and the synchronized compute-side bits of STATUS clear
as ``hresetn`` falls, so a read of STATUS or EVENTS under way then can show
them cleared. A transfer sampled on the first rising edge after the fall is
served as without the reset, except that READY is already clear.

A transfer whose address phase is sampled from the second rising edge of
``hclk`` after ``hresetn`` falls up to and including the third rising edge
after it rises gets ERROR. From the fourth edge on, transfers are
accepted, but the transfers listed under AHB-Lite slave get ERROR until
READY is set. With the compute side ready, READY is set on the eighth
rising edge of ``hclk`` after ``hresetn`` rises, so a transfer sampled from
the ninth edge on is served. After ``rst_n`` rises the compute side is
ready from the tenth rising edge of ``clk``, so a tick sampled on that edge
or later can be accepted. The fabric side sees it within three ``hclk``
cycles more. When the fabric side is leaving its own reset, READY is set on
the later of the eighth ``hclk`` edge after ``hresetn`` rises and the fourth
``hclk`` edge after the fabric side sees the compute side ready.

A geometry or obstacle write that is in progress when either reset falls
either completes to its inactive-bank address with its own data or is not
made at all. The active banks and other addresses are never written.

=============  =====================================  =================================
Reset          Minimum low time                       Reason
=============  =====================================  =================================
``rst_n``      4 ``hclk`` cycles (80 ns)              The fabric side needs three
                                                      ``hclk`` edges to see the compute
                                                      side leave ready, before the
                                                      compute side realigns its toggles
``hresetn``    2 ``hclk`` cycles (40 ns)              The clocked copy of the reset
                                                      must clear, and the compute side
                                                      sees the fabric side not ready
                                                      within three ``clk`` edges
=============  =====================================  =================================

Both clocks must run during and after each reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Geometry write and kinematics read at ``u_geom``
     - The read wins and the write waits for the next idle cycle, at most four ``clk`` cycles (see AHB-Lite slave). The write goes to the inactive bank, so the servo cycle never sees it
   * - Geometry write and the range check at ``u_geom``
     - The write wins. The check reads only in cycles that both leave free
   * - Kinematics write, feeder read and readback read at the link buffer
     - The kinematics wins, then the feeder, then the readback. Readback normally reads the other bank, so it waits only when it reads the bank of the running servo cycle after pose 7 has been written, and then for at most four ``clk`` cycles
   * - Obstacle write (port A) and feeder read (port B)
     - Never the same bank, because AHB writes the inactive bank and the banks swap only at a tick
   * - Two writes to one geometry or obstacle address
     - The later write on the bus wins
   * - Geometry write, CYCLE_COUNT read and word 0 read
     - They share one request channel and AHB has one transfer outstanding, so their order is the bus order
   * - COMMIT write and a tick 16 ``clk`` cycles or more after its data phase
     - The commit is applied at that tick, if the tick is accepted
   * - COMMIT write and a tick less than 16 ``clk`` cycles after its data phase
     - Order is free. The commit is applied at this tick or the next accepted one, never in part, and COMMIT_PENDING shows which
   * - COMMIT write and a tick during a running servo cycle
     - The tick is ignored, and the commit waits for the next accepted tick
   * - Write to COMMIT, a staged register or a memory window while COMMIT_PENDING is set
     - ERROR. A tick never applies a register that was written after its commit
   * - Register reads and EVENTS writes while COMMIT_PENDING is set
     - Accepted
   * - Readback across a tick
     - A capsule is always read whole from one bank. CYCLE_COUNT before and after the set shows whether the bank changed
   * - Word 0 read in the cycle in which pose 7 is written
     - Order is free. The capsule comes whole from the old or the new bank, and CYCLE_COUNT shows the change
   * - Any transfer sampled from the second ``hclk`` edge after ``hresetn`` falls up to the third edge after it rises
     - ERROR
   * - Geometry write, CYCLE_COUNT or word 0 read waiting when ``hresetn`` falls
     - ERROR. The geometry word may or may not have been written, so software writes it again
   * - Transfer after the fabric reset and before READY
     - ERROR for the transfers that need READY. Other reads and EVENTS writes are served
   * - Transfer during a compute reset and before READY
     - ERROR for the transfers that need READY, obstacle writes included. Other reads and EVENTS writes are served
   * - Geometry write, CYCLE_COUNT or word 0 read waiting when ``rst_n`` falls
     - The ERROR response starts within four ``hclk`` cycles after ``rst_n`` falls. The geometry word may or may not have been written, so software writes it again
   * - Pending commit and ``rst_n``
     - The commit is cancelled and COMMIT_LOST is set. Both active banks stay as they were before the commit, even when a tick had already applied it
   * - Pending commit and ``hresetn``
     - The commit is cancelled unless its tick came first or is sampled within three ``clk`` edges after ``hresetn`` falls (see Resets), and no commit is made by the reset. After the release the fabric side takes the bank bits from the compute side
   * - Tick while a servo cycle runs
     - Ignored for the servo cycle and the commit. It restarts the joint word count and sets ``east_fault[0]``
   * - Tick before the compute side is ready
     - Ignored, apart from restarting the joint word count
   * - Tick while the block is not configured and no commit is armed
     - Nothing starts and the east outputs stay cleared
   * - Tick after fewer than 11 joint words
     - The servo cycle runs with the missing words of the earlier set and ``east_fault[1]`` set
   * - Joint words during a servo cycle
     - Collected for the next set. The shadow registers of the running cycle do not change

Solver tile ports
-----------------

``cdm_tile`` is hardened once and placed four times as ``u_tile0`` to
``u_tile3``. Every functional input and output is registered at the pin
inside the tile. The test inputs go straight to the clock gates and, once
stitched, to the scan chains.

=====================  =====  ==========================================================
Port                   Dir    Description
=====================  =====  ==========================================================
``clk``                in     Compute clock
``rst_n``              in     Asynchronous reset, active low (the top's synchronized reset)
``tile_id[1:0]``       in     Instance number, tied at the top
``feed_valid``         in     One word on ``feed_data`` this cycle
``feed_kind``          in     0 link word, 1 obstacle word
``feed_data[127:0]``   in     Capsule word, bits [127:118] and 111 are not used
``feed_ready``         out    One-cycle pulse for every credit returned
``res_valid``          out    One-cycle pulse with a result
``res_link[2:0]``      out    Link of the result (2 x ``tile_id`` + slot)
``res_pose[2:0]``      out    Pose of the link register that the pair used
``res_clear[15:0]``    out    Clearance, signed, 1 LSB = 0.25 mm
``test_mode``          in     Scan test mode
``scan_en``            in     Scan shift enable
``scan_in[19:0]``      in     Scan chain inputs
``scan_out[19:0]``     out    Scan chain outputs
=====================  =====  ==========================================================

``res_link``, ``res_pose`` and ``res_clear`` hold between results and are
meaningful only while ``res_valid`` is high. ``feed_ready`` and
``res_valid`` are low during reset and in the first cycle after it. A feed
word is taken from the second rising edge of ``clk`` after ``rst_n`` rises.

Feed and results
~~~~~~~~~~~~~~~~

The top broadcasts every word to the four tiles in the same cycle. Flow
control is by credits. After reset the top holds four credits for each
tile, spends one for every word that it sends and gets one back for every
``feed_ready`` pulse of that tile. It sends a word, with ``feed_valid`` high
for one cycle, only while it holds a credit for every tile. A tile returns
one credit for every word it receives. A link word meant for another tile is
dropped at the pin register, and its ``feed_ready`` pulse comes two cycles
after the cycle in which the word is on ``feed_valid``. A kept word takes one
of the four input entries, and its credit comes back when it leaves the
buffer. Credits leave one a cycle, so a pulse comes a cycle later when two
credits fall due together.

Per pose the top sends the 8 link words (links 0 to 7 in order, pose field
set) and then the active obstacles 0 to N-1 (N = 0 to 128). Tile i keeps
the link words whose link bits [2:1] equal ``tile_id``, that is links 2i and
2i+1, and drops the others. A kept link word is written into link register
set pose[0], slot link[0], and selects that set for the obstacles that
follow. Each obstacle word makes two pairs, slot 0 first, against the set of
the most recent kept link word. Links for pose p+1 can therefore be sent
while the pairs of pose p are still in flight.

Each pair gives exactly one result, with ``res_link``, ``res_pose`` (from
the link register that the pair used) and ``res_clear``. Results leave in
the order in which the pairs entered, and there is no back-pressure on
them. The clearance and its margin are defined in the tile section of the
specification. The tile uses radius bits [110:96] only, so a radius above
32767 is read modulo 32768.

After reset both link sets hold a zero-length link at the origin with
radius 0 and pose 0, and set 0 is selected. An obstacle that arrives before
any link is solved against them.

A tile takes one obstacle every two windows of II cycles, with II as given
for each ``MULTIPLIERS`` in the tile section of the specification. The
latency below runs from the cycle in which
``feed_valid`` is high at the pin to the cycle in which ``res_valid`` is
high, for an obstacle that finds the buffer and the pipeline empty and both
links loaded. It varies by up to II - 1 cycles with the phase of the
arrival.

===============  =====================  =====================
``MULTIPLIERS``  Slot 0 result, cycles  Slot 1 result, cycles
===============  =====================  =====================
5                101 to 106             107 to 112
6                93 to 97               98 to 102
7                93 to 97               98 to 102
8                99 to 102              103 to 106
===============  =====================  =====================

``rst_n`` clears every register of the tile. The input buffer is emptied,
so after a reset the top starts again with four credits, and a pair in
flight is lost without a result. The minimum reset length of the tile is
one ``clk`` cycle, and the top's synchronizer gives two.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. The chains are stitched by location
after global placement. Each holds at most 400 flip-flops, stays within one
clock and never ends on the first stage of a synchronizer. The SRAMs are
not in the chains, but their capture registers are.

=====================  ===========================  ========================================
Top ports              Chains                       Clock
=====================  ===========================  ========================================
bits 20i+19 to 20i     ``u_tile`` i, its bits 19:0  ``clk``, straight to and from the tile
bits 93 to 80          The top's own chains         ``clk``
bits 95 and 94         The top's own chains         ``hclk``
=====================  ===========================  ========================================

Until the chains are stitched, the tile's ``scan_out`` and bits 95 to 80 of
the top's ``scan_out`` are tied low. Once stitched, each bit shows its
chain's last flip-flop, which need not be reset. In the shift mode both
clocks run at 50 ns, ``test_mode`` and ``scan_en`` are high, and the tester
drives ``scan_in`` and samples ``scan_out`` 10 ns from the edge of the
chain's clock. In the functional mode a scan port has the budget of the
other ports of its clock (2.9 ns in and 3.7 ns out for ``clk``, 9.0 ns for
``hclk``).

While ``test_mode`` is high both reset synchronizers are bypassed, so that
``rst_n`` and ``hresetn`` reach the logic directly and scan controls the
resets. Every clock gate is a ``cdm_clock_gate`` around ``sg13g2_slgcp_1``,
and its test enable is ``test_mode`` or ``scan_en``, so every gated clock
runs during shift.
