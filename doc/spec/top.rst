Top level
=========

The top level of Magdalena-CDM connects the AHB-Lite fabric, the joint
interface and the east outputs to the kinematics, the nine SRAMs and the four
solver tiles. Everything on ``hclk`` is called the fabric side and
everything on ``clk`` the compute side. The fabric side holds the staged
configuration registers and writes the inactive geometry and obstacle banks.
The compute side holds the applied configuration, owns the active-bank bits,
runs the servo cycle and drives the east outputs. A commit moves a staged
configuration across at the next tick.

Servo cycle
-----------

Before each tick the MCU sends 11 words on the joint interface. A tick that
is accepted (see Ticks below) latches them into shadow registers, applies a
waiting commit, flips the link bank and pulses ``start`` of the kinematics.
The kinematics writes the capsules of pose 0 and then poses 1 to 7 into the
link buffer. The feeder sends pose p to the tiles once ``pose_done[p]`` is
set, and the min tree folds the tile results into per-link minima. The
current-pose outputs update once pose 0 has been solved and the all-pose
outputs once pose 7 has been solved. The servo cycle ends with that second
update.

With 128 obstacles at ``MULTIPLIERS`` = 6 a simulation of the RTL gives
1,567 cycles from the tick to the current-pose update and 10,806 cycles to
the all-pose update. The first figure is 148 cycles of pose 0 kinematics,
about 40 to load the link words, 1,280 for the obstacles and the rest for
the tile latency and the min tree. The limits are 1,800 and 16,000 cycles.

Registers
---------

The control and status registers occupy 0x0000 to 0x00FF. Every register is
32 bits wide, and unused bits read as zero. Registers marked "staged" are
copied to the compute side only by a commit. STATUS bits marked "live"
show the state of both sides and have no reset value of their own. Every
other reset value is the one after a fabric reset.

======  ===============  ======  ======  =======  ==================================================
Offset  Name             Bits    Reset   Access   Meaning
======  ===============  ======  ======  =======  ==================================================
0x00    COMMIT           [0]     0       RW       GEOMETRY, swap the geometry banks at the commit
0x00    COMMIT           [1]     0       RW       OBSTACLES, swap the obstacle banks at the commit
0x04    STATUS           [0]     0       RO       COMMIT_PENDING, a commit waits for its acknowledge
0x04    STATUS           [1]     live    RO       READY, both sides out of reset and aligned
0x04    STATUS           [2]     live    RO       CONFIGURED, a commit has been applied since the compute reset
0x04    STATUS           [3]     live    RO       RUNNING, a servo cycle is in progress
0x04    STATUS           [4]     live    RO       GEOMETRY_BANK, active geometry bank
0x04    STATUS           [5]     live    RO       OBSTACLE_BANK, active obstacle bank
0x04    STATUS           [11:8]  live    RO       FAULT, the current value of ``east_fault``
0x08    EVENTS           [0]     0       RW1C     COMMIT_LOST, a pending commit was cancelled by a compute reset
0x08    EVENTS           [7:4]   0       RW1C     FAULT_SEEN, each ``east_fault`` bit that has been high
0x0C    CYCLE_COUNT      [15:0]  0       RO       Completed link sets since the compute reset (wait states)
0x10    ENABLE           [0]     1       staged   RUN, ticks start servo cycles
0x14    OBSTACLE_COUNT   [7:0]   0       staged   Active obstacles N, 0 to 128
0x18    TOOL             [3:0]   0       staged   Tool on frame 7
0x1C    BASE_SLOW        [15:0]  0       staged   Slow threshold at zero speed, signed, 0.25 mm
0x20    BASE_STOP        [15:0]  0       staged   Stop threshold at zero speed, signed, 0.25 mm
0x24    T_STOP           [15:0]  0       staged   Stopping time, signed, 2^-14 s
0x28    BRAKE_COEF1      [15:0]  0       staged   C_1, signed, 2^-15 s
...     ...              ...     ...     ...      ...
0x40    BRAKE_COEF7      [15:0]  0       staged   C_7 at 0x28 + 4(k-1)
======  ===============  ======  ======  =======  ==================================================

The staged fields go to the kinematics unchanged. Their formats and use are
given in the kinematics section.

STATUS bits 2, 3 and 8 to 11 are compute-side levels passed through a
two-flop synchronizer, so they lag the compute side by up to three
``hclk`` cycles. CONFIGURED, RUNNING and FAULT read as zero while the
compute side is in reset. CYCLE_COUNT is read from the compute side on every
access, so it is exact at the time of the read.

AHB-Lite behaviour
------------------

The slave accepts 32-bit aligned transfers only. ``ahb_hburst`` and
``ahb_hprot`` are ignored, and BUSY transfers are treated as IDLE.
Register writes take ``ahb_hwdata`` at the end of the data phase.
``ahb_hreadyout`` and ``ahb_hresp`` come from flip-flops. ``ahb_hrdata`` is
selected in the data phase from flip-flops by the registered address, so a
read right after a write to the same register returns the new value.

=====================  =================================  ======================================
Address                Read                               Write
=====================  =================================  ======================================
0x0000 to 0x0040       Register, zero wait states         Register, zero wait states
0x0004, 0x000C         STATUS zero wait, CYCLE_COUNT      ERROR (read only)
                       with wait states
0x0400 to 0x05FF       Zero, OKAY                         Inactive geometry bank, wait states
0x1000 to 0x13FF       Word 0 with wait states, words     ERROR
                       1 to 3 zero wait states
0x2000 to 0x27FF       Zero, OKAY                         Inactive obstacle bank, zero wait states
Anything else          ERROR                              ERROR
=====================  =================================  ======================================

ERROR is the usual two-cycle response: ``ahb_hreadyout`` low and
``ahb_hresp`` high in the first cycle, both high in the second. The slave
also gives ERROR when a transfer is refused:

* every write to COMMIT, to a staged register, to the geometry window or to
  the obstacle window while COMMIT_PENDING is set or READY is clear;
* every read of CYCLE_COUNT or of word 0 in the link readback window while
  READY is clear;
* a geometry write, a CYCLE_COUNT read or a word 0 read that is waiting for
  the compute side when the compute side enters reset. The transfer then
  ends with ERROR within four ``hclk`` cycles of the reset reaching the
  fabric side.

The refusal takes a COMMIT write in the preceding data phase into account,
so the transfer right after a COMMIT write already gets ERROR. Writes to
EVENTS are always accepted.

Geometry writes, CYCLE_COUNT reads and word 0 reads cross to the compute side
through one request channel and take 7 to 10 wait states when the geometry
port is free. The kinematics reads the geometry SRAM in bursts during the
first 1,050 cycles after a tick and always wins, so a geometry write can
take a few more cycles then.

Commit
------

A write to COMMIT starts a commit. It carries the staged registers and the
two select bits. The compute side copies the staged registers a few cycles
after it sees the commit and applies them at the next accepted tick: the
applied configuration is loaded, the selected banks swap, CONFIGURED is
set, and the acknowledge goes back. COMMIT_PENDING is set from the end of
the COMMIT data phase until the fabric side sees the acknowledge, about four
``hclk`` cycles after the tick. A commit with both select bits clear
changes only the registers.

A commit is applied by the first accepted tick that comes at least 16
``clk`` cycles after the end of the COMMIT data phase. A tick that comes
earlier may apply it or leave it for the next tick. Software tells the two
apart by COMMIT_PENDING.

A selected bank must be completely written before the commit, because the
swap makes it the active bank as it stands. A bank that is not selected
stays active, so a commit that selects only the obstacles keeps the
geometry in use. After the swap the former active bank is the one that AHB
writes, and it still holds its old contents.

Geometry, link readback and obstacles
-------------------------------------

Geometry word w (0 to 127) is written at 0x0400 + 4w into the inactive bank
of ``u_geom``. The compute side performs the write in a cycle in which the
kinematics does not read, and the transfer completes after the write has
been issued to the SRAM.

The link readback window shows the last complete link set, that is the bank
of the latest servo cycle whose kinematics has written pose 7. Capsule c (c =
pose x 8 + link) has word j at 0x1000 + 16c + 4j, with word j holding
capsule bits [32j+31:32j]. A read of word 0 reads all 128 bits of the
capsule from both SRAMs of the bank in one cycle and keeps them on the
fabric side. Reads of words 1 to 3 return bits of that kept capsule,
whatever capsule address they carry, so software reads word 0 first.
CYCLE_COUNT increments in the same ``clk`` cycle in which the readback bank
changes. Software reads CYCLE_COUNT, then the capsules, then CYCLE_COUNT
again, and repeats the set if the two counts differ.

Obstacle k (0 to 127) has word j at 0x2000 + 16k + 4j. The write goes through
port A of ``u_obs{j}`` to address {inactive bank, k} with zero wait
states. Bits [127:112] of an obstacle are not used by the tiles and must be
written as zero.

Ticks
-----

``joint_tick`` is registered at the pin. A tick is accepted when the
compute side is ready and no servo cycle is running. An accepted tick
applies a commit that is waiting, and then starts a servo cycle if the
block is configured and RUN of the applied configuration is set. When RUN
is clear the tick starts nothing and clears ``east_cur_valid`` and
``east_all_valid``. A tick while a servo cycle is running is ignored apart
from the overrun fault, so it neither latches joints nor applies a commit.

Joint interface
---------------

Between ticks the MCU sends 11 words with ``joint_valid`` and
``joint_ready``. A word is taken in every cycle in which both are high.

=====  ==============================================
Word   Contents
=====  ==============================================
0-6    {rate_j[15:0], angle_j[15:0]} for joints 1 to 7
7-10   {speed_{2k+1}, speed_{2k}} for links 2k and 2k+1
=====  ==============================================

``joint_ready`` is low during a compute reset, high otherwise, and low
after the 11th word until the next tick. Every tick, accepted or not,
restarts the count at word 0. A word taken in the same cycle as the
registered tick belongs to the next set. If fewer than 11 words came
before a tick that starts a servo cycle, the missing words keep their
values from the earlier set and ``east_fault[1]`` is raised for that
servo cycle. The output budget of ``joint_ready`` is 3.7 ns like the
east outputs, because it comes straight from a flip-flop.

Feeder
------

For each pose p, 0 to 7, the feeder waits for ``pose_done[p]`` and the end
of pose p-1, then sends the 8 link words of the pose (links 0 to 7) and
then obstacles 0 to N-1 of the active obstacle bank. A link word is the
capsule from the link buffer with [114:112] = link and [117:115] = pose. An
obstacle word is the capsule with [127:112] forced to zero. With N = 0 the
pose sends nothing at all.

Flow control is by credits. The feeder keeps one counter per tile, which is
2 after the compute reset, drops by one when a word is read for the tiles
and rises by one for every ``feed_ready`` pulse. A word is read only while
every counter is above zero. The SRAM read takes three cycles, and the word
then passes the broadcast register and one more register for each half of
the tile row (tiles 0 and 1, tiles 2 and 3), so every tile sees it in the
same cycle. Link buffer reads wait while the kinematics writes the same
bank.

Min tree and thresholds
-----------------------

Each tile result is registered in the top, and then a one-cycle compare and
select updates two minima of its link: the minimum over pose 0 and the
minimum over all poses. Both start at 32767 at every servo start. A tile has
finished pose p after 2N results of pose p, and pose p is solved when every
tile has finished it and the feeder has passed it.

The thresholds come from the kinematics (``thresholds``, valid with
``thr_valid``). A flag is set when the minimum is below its threshold, as a
signed comparison:

* slow flag of link l: minimum < thr_slow of link l
* stop flag of link l: minimum < thr_stop of link l

A pose with no obstacles leaves the minimum at 32767, which is below no
threshold, so it gives no flag.

East outputs
------------

===================  ========================================================
Output               Update
===================  ========================================================
``east_cur_*``       The cycle after pose 0 is solved and ``thr_valid`` is high
``east_all_*``       The cycle after pose 7 is solved and ``thr_valid`` is high
``east_fault[3:0]``  As listed below
===================  ========================================================

At an update the distances (link l in bits [16l+15:16l]) and flags are
loaded together and the valid flag is set. They then hold until the next
update. Both valid flags are cleared by a compute reset and by a tick that
finds RUN clear, and the outputs clear to zero with them.

========  ========================  =====================================================
Bit       Fault                     Set and cleared
========  ========================  =====================================================
0         Overrun                   Set by a tick while a servo cycle runs, cleared by the
                                    next tick that starts a servo cycle
1         Incomplete joint set      Set or cleared by every tick that starts a servo cycle
2         Configuration out of      Level, the OR of the three checks below, and
          range                     low while the block is not configured
3         Not configured            Set by the compute reset, cleared when a commit is
                                    applied. Both valid flags stay low while it is set
========  ========================  =====================================================

The configuration checks are:

* OBSTACLE_COUNT of the applied configuration above 128 (the feeder then
  sends 128 obstacles);
* a used geometry word of the active bank that breaks a range rule of the
  kinematics section. The compute side reads the used words (0 to 43 and 64
  to 127) in cycles in which the geometry port is idle, once after the
  compute reset, once after every swap of the geometry bank and once in
  every servo cycle. The result of each full pass replaces the last one. A
  swap clears the result, and the new pass ends within 500 cycles;
* an obstacle sent in the servo cycle with radius above 32767 or with
  nonzero bits [127:112]. This result is taken at each all-pose update.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer, so the logic behind it leaves reset on the second rising edge
of its clock after the pin rises. A third flip-flop gives a copy asserted and
released on the clock. That copy clears the registers that drive SRAM pins
or feed them (AHB address phase, write control, bank bits, feeder and
kinematics), so a write that has been issued completes whole and never
moves to another address. The kinematics takes the clocked copy as its
reset for the same reason.

Each crossing toggle is a receiver's edge detector or a sender's toggle. A
receiver acts on a toggle difference only after it has seen it with the
other side ready for two cycles (fabric side) or for several cycles (compute
side). Because a reset pulls the ready level down together with the
toggles, the ready level always arrives before a false difference can act.
On leaving reset, each side waits for its synchronizers to refill and
realigns its own toggles from the synchronized ones of the other side,
without making an event, and then raises its ready level. The compute side
does this at once and raises its ready level five cycles later. The fabric
side waits until it sees the compute side ready.

======================  ===========================================================
Case                    Behaviour
======================  ===========================================================
Compute reset alone     ``joint_ready`` low, east outputs cleared with both valid
                        flags low, servo cycle and feeder stopped, tiles and
                        kinematics reset. The fabric side sees READY clear
                        within four ``hclk`` cycles, ends a waiting compute-window
                        transfer with ERROR, cancels a pending commit and sets
                        COMMIT_LOST. After the release the compute side loads its
                        active-bank bits from the fabric side's copy, so a set
                        of obstacles being written continues into the same bank.
                        The block stays not configured until a commit is applied
Fabric reset alone      Staged registers, EVENTS and the readback copy cleared.
                        The compute side keeps its applied configuration and keeps
                        running. A commit that waits for its tick is cancelled
                        when the compute side sees the fabric side in reset,
                        unless its tick came first, and no commit is ever made
                        by the reset. After the release the fabric side takes
                        its bank bits from the compute side
Both together           Both sides reset as above, in any order and overlap. The
                        toggles and bank bits agree afterwards. The SRAM contents
                        are kept
======================  ===========================================================

A transfer whose address phase is sampled while the fabric side is in
reset, up to and including the third rising edge of ``hclk`` after
``hresetn`` rises, gets ERROR. From the fourth edge on, transfers are
accepted, but compute-window transfers and the writes listed under AHB-Lite
behaviour get ERROR until READY is set. The fabric side sets READY on the
ninth rising edge of ``hclk`` after ``hresetn`` rises, or later if the
compute side is not ready then. After ``rst_n`` rises the compute side is
ready on the eleventh rising edge of ``clk``, and the fabric side sees it
within three ``hclk`` cycles more. A geometry or obstacle write in its data phase when
``hresetn`` falls can still complete to its inactive-bank address with the
bus data present at that edge. The active banks are never written.

The minimum lengths follow from the synchronizers that each reset must
clear and from the handshakes that the other side must see.

=============  =====================================  =================================
Reset          Minimum low time                       Reason
=============  =====================================  =================================
``rst_n``      4 ``hclk`` cycles (80 ns, 11 ``clk``)  The fabric side needs three
                                                      ``hclk`` edges to see the compute
                                                      side leave ready, before the
                                                      compute side realigns its toggles
``hresetn``    2 ``hclk`` cycles (40 ns)              The clocked copy and the bank
                                                      bits must clear. The compute side
                                                      sees the fabric side not ready
                                                      within three ``clk`` edges
=============  =====================================  =================================

Both clocks must run during and after each reset.

Crossings
---------

=================  ==================================  ============================================
From, to           Signals                             Scheme
=================  ==================================  ============================================
``hclk``, ``clk``  Commit request, bridge request,     Toggle through a two-flop synchronizer
                   fabric ready, fabric bank bits
``hclk``, ``clk``  Staged registers and select bits,   Held data, copied on a qualified toggle
                   bridge address and data
``clk``, ``hclk``  Commit and bridge acknowledges,     Toggle or level through a two-flop
                   compute ready, compute bank bits,   synchronizer
                   CONFIGURED, RUNNING, faults
``clk``, ``hclk``  Readback capsule and CYCLE_COUNT    Held data, copied on a qualified acknowledge
both               ``u_obs`` ports A and B             A writes the inactive bank only
=================  ==================================  ============================================

Requests that meet
------------------

* Geometry writes and kinematics reads meet at the single port of
  ``u_geom``. The read wins, and the write waits for the next idle cycle.
  The range check reads only in cycles that both leave free.
* The kinematics writes, the feeder reads and the readback reads meet at the
  link buffer. The kinematics wins, then the feeder, then the readback.
  Readback normally reads the other bank, so it waits only when it reads
  the bank of the current servo cycle after pose 7 has been written.
* Obstacle writes (port A) and feeder reads (port B) never use the same
  bank, because AHB writes the inactive bank and the banks swap only at a
  tick.
* A commit and a tick that come close together: see Commit. The commit
  applies at that tick or the next one, never halfway.
* A readback across a tick: a capsule is always read whole from one bank,
  and CYCLE_COUNT shows whether the bank changed between two reads.
* Writes during a commit get ERROR until COMMIT_PENDING clears, so a tick
  never sees a register that was written after its commit.
* A geometry write and a CYCLE_COUNT or word 0 read share the request
  channel, and AHB never has more than one outstanding, so their order is
  the bus order.
