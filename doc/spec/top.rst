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

The ports, the registers, the commit, the reset behaviour at the ports and
the outcome of every collision of requests are given in the Magdalena-CDM
interface document. This section covers the logic behind them.

Servo cycle
-----------

Before each tick the MCU sends 11 words on the joint interface. Only the
handshake and the word count work on the pins. A word that is taken is
registered with its index and written into the staged words in the next
cycle. A tick that is accepted applies a waiting commit and flips the link
bank. In the next cycle (``launch``) the staged words go into the shadow
registers, once the last word before the tick has been written, and one
cycle later ``start`` of the kinematics pulses.
The kinematics writes the capsules of pose 0 and then poses 1 to 7 into the
link buffer. The feeder sends pose p to the tiles once ``pose_done[p]`` is
set, and the min tree folds the tile results into per-link minima. The
current-pose outputs update once pose 0 has been solved and the all-pose
outputs once pose 7 has been solved. The servo cycle ends with that second
update.

With 128 obstacles at ``MULTIPLIERS`` = 6 the workload test of the top
bench gives 1,556 cycles from the tick to the current-pose update and 10,625
cycles to the all-pose update. The limits are 1,800 and 16,000 cycles. In
the slowest servo cycle of the test the first figure adds up as below,
counted from the edge that registers ``joint_tick``.

=========================================================  ======
Step                                                       Cycles
=========================================================  ======
Tick accepted, shadow registers loaded, ``start``          3
Pose 0 kinematics, ``start`` to ``pose_done[0]``           149
Link buffer read and broadcast of the first link word      6
8 link words and 128 obstacles at the rate of the tiles    1,259
Last result of pose 0 out of its tile                      134
Two result registers, minimum, pose count, east register   5
Total                                                      1,556
=========================================================  ======

The last result takes longer than the tile latency in the interface
document, which holds for an obstacle that finds the tile empty, because
the last obstacle finds the tile's input buffer occupied. Each further pose
adds about 1,295 cycles, because the kinematics of poses 1 to 7 runs while
the tiles solve the pose before.

Feeder
------

For each pose p, 0 to 7, the feeder waits for ``pose_done[p]`` and the end
of pose p-1, then sends the 8 link words of the pose (links 0 to 7) and
then obstacles 0 to N-1 of the active obstacle bank. A link word is the
capsule from the link buffer with the link and pose fields filled in. An
obstacle word is the capsule with [127:112] forced to zero. With N = 0 the
pose sends nothing at all.

The feeder keeps one credit counter per tile and reads a word only while
every counter is above zero. The SRAM read takes three cycles, and the word
then passes the broadcast register and one more register for each half of
the tile row (tiles 0 and 1, tiles 2 and 3), so every tile sees it in the
same cycle. Link buffer reads wait while the kinematics writes the same
bank.

Min tree
--------

Each tile result passes two registers in the top, the first already split
by link, so that the wire from the tiles to the minima gets a cycle of its
own. A one-cycle compare and select then updates two minima of the link:
the minimum over pose 0 and the minimum over all poses. A tile has finished
pose p after 2N results of pose p, and pose p is solved when every tile has
finished it and the feeder has passed it. The thresholds come from the kinematics (``thresholds``, valid
with ``thr_valid``), and the east registers compare both minima against
them. The clear of the east outputs after a tick with RUN clear is
registered in the control first, because it fans out to every east
register, so the outputs clear on the second ``clk`` edge after the edge
that registers ``joint_tick``.

Commit and request channel
--------------------------

The compute side copies the staged registers three cycles after it has
seen a commit toggle and arms the commit four cycles later, so a fabric
reset that clears the staged registers under the copy is seen before the
copy is used. A bridge request is captured two
cycles after it is seen and executed three cycles later for the same
reason. Geometry writes and the range check use the cycles in which the
kinematics does not read the geometry SRAM.

Resets
------

The clocked copy of each reset clears the registers that drive SRAM pins or
feed them: the AHB address phase, the write control, the feeder and the
kinematics. A write that has been issued therefore completes whole and never
moves to another address. The kinematics takes the clocked copy as its reset
for the same reason. The bank bits take no reset at all (see below).

Data registers that the other side or the bus copies are never cleared
under it by an asynchronous reset. The compute side's readback and count hold
registers have no reset and change only when a request finishes, so the
fabric side copies what was served even when the compute side enters reset
after its acknowledge. The fabric side's copies of them, its staged
registers and FAULT_SEEN take the clocked copy of ``hresetn``, so a read in
its last data cycle still carries its data when ``hresetn`` falls.

Each crossing toggle is a receiver's edge detector or a sender's toggle. A
receiver acts on a toggle difference only after it has seen it with the
other side ready for two cycles (fabric side) or for several cycles (compute
side). Because a reset pulls the ready level down together with the
toggles, the ready level always arrives before a false difference can act.
On leaving reset, each side waits for its synchronizers to refill and
realigns its own toggles from the synchronized ones of the other side,
without making an event, and then raises its ready level. The compute side
does this at once and raises its ready level five cycles later. The fabric
side waits until it sees the compute side ready. After a compute reset the
compute side loads its active-bank bits from the fabric side's copy when the
fabric side is ready, and otherwise keeps its own. After a fabric reset the
fabric side takes its copy from the compute side, once the compute side is
ready. Because neither copy is ever cleared and neither side takes the bits
from a side in reset or not yet realigned, the bits survive both resets in
any order and overlap. A request that the other side's reset withdraws ends
its progress flags as its completion would, so the next request starts
afresh.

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

