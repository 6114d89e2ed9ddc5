Kinematics
==========

The kinematics unit (``cdm_kinematics``) turns the seven joint angles of a
servo cycle into 64 world-frame link capsules, eight links for the current
pose and for each of seven braking poses, and writes them into the link
capsule buffer. It also computes the slow and stop thresholds of the eight
links for the min tree. The unit starts on the servo tick, reads the active
geometry bank, and is idle with its clock gated off for the rest of the
servo period.

Sine and cosine come from one iterative CORDIC. The frame chain, the
capsule endpoints, the braking angles and the thresholds share four signed
16 x 16 multipliers. Work is cut into rounds of 16 cycles, one CORDIC angle
per round, and every round follows a fixed schedule, so the cycle counts
below hold for every configuration.

Ports
-----

=====================  =====  ===========================================================
Port                   Dir    Description
=====================  =====  ===========================================================
``clk``                in     Compute clock, 136 MHz
``rst_n``              in     Asynchronous reset, active low
``test_mode``          in     Scan test mode
``scan_en``            in     Scan shift enable
``launch``             in     One-cycle pulse, a cycle ahead of ``start``
``angles[111:0]``      in     Joint j (1 to 7) at [16(j-1)+15 : 16(j-1)], unsigned per turn
``rates[111:0]``       in     Joint rates, same packing, signed
``speeds[127:0]``      in     Link l speed at [16l+15 : 16l], signed
``cfg_tool[3:0]``      in     Selected tool
``cfg_brake_coef``     in     C_k (k = 1 to 7) at [16(k-1)+15 : 16(k-1)], 112 bits
``cfg_base_slow``      in     16 bits
``cfg_base_stop``      in     16 bits
``cfg_t_stop``         in     16 bits
``geom_rd``            out    Geometry read request
``geom_addr[6:0]``     out    Word address in the active geometry bank
``geom_rdata[31:0]``   in     Read data, valid exactly 3 cycles after ``geom_rd``
``link_wr``            out    Capsule write, always accepted in the same cycle
``link_addr[5:0]``     out    pose x 8 + link
``link_wdata``         out    Capsule word, 128 bits, bits [127:112] zero
``pose_done[7:0]``     out    Bit p set once all eight capsules of pose p are written
``thresholds``         out    256 bits, link l thr_slow at [32l+15:32l], thr_stop at [32l+31:32l+16]
``thr_valid``          out    High from the completion of the thresholds until the next start
``busy``               out    High from the cycle after start until the last capsule is written
=====================  =====  ===========================================================

The top must hold ``angles``, ``rates``, ``speeds``, the configuration
fields and the active geometry bank stable from ``start`` until ``busy``
falls. The unit reads them when it needs them and does not copy them. The
unit registers its own ``start`` from ``launch``, which the control raises a
cycle earlier, so that the enables of its clock gates start from a register
inside the unit. Software sees ``busy`` as STATUS.KINEMATICS_BUSY.
The top serves every geometry read, whatever the cycle. ``link_addr`` and
``link_wdata`` are defined only while ``link_wr`` is high, and
``thresholds`` only while ``thr_valid`` is high.

Number formats
--------------

All values are two's complement unless marked unsigned. Rounding is always
to nearest with ties away from zero, written round() below. For a value v
with n fraction bits to drop, round(v) = floor(v / 2^n) + 1 when the dropped
part is above one half, or exactly one half and v is not negative, and
floor(v / 2^n) otherwise. A sum of products is formed exactly and rounded
once.

=====================  ======  =====================  ==========================
Quantity               Width   LSB                    Range
=====================  ======  =====================  ==========================
Angle, unsigned        16      1/65536 turn           0 to 360 degrees
Joint rate             16      2^-14 turn/s           +-2 turn/s (+-720 deg/s)
Braking coefficient    16      2^-15 s                +-1 s
Link speed             16      0.25 mm/s              +-8.19 m/s
Stopping time t_stop   16      2^-14 s                +-2 s
Position, offset       16      0.25 mm                +-8.19 m
Base slow, base stop   16      0.25 mm                +-8.19 m
Threshold              16      0.25 mm                saturated to 16 bits
Sine, cosine, R terms  16      Q2.14                  +-2
CORDIC x, y            20      2^-18                  +-2
CORDIC z               19      2^-20 turn             +-1/4 turn
=====================  ======  =====================  ==========================

Sine and cosine
---------------

The CORDIC works in rotation mode on one angle a at a time. The two top
bits of a, rounded with bit 13, give the quadrant q = (a[15:14] + a[13])
mod 4, and the low 14 bits read as a signed number give the residual
r = a[13:0] in [-8192, 8191], which is within 45 degrees. The residual is
scaled to z0 = 16 r, in units of 2^-20 turn.

The start vector carries the gain compensation. With
K = prod(sqrt(1 + 2^-2i)) over i = 0 to 15 (K = 1.6467602581),
x0 = round(2^18 / K) = 159188 and y0 = 0. Sixteen steps i = 0 to 15
follow. Step i uses d = +1 when z is zero or positive and d = -1 otherwise,
and computes::

    x' = x - d * (y >>> i)
    y' = y + d * (x >>> i)
    z' = z - d * A[i]

where ``>>>`` is an arithmetic shift (floor) and A[i] = round(atan(2^-i) /
2 pi * 2^20). The table is A = 131072, 77376, 40884, 20753, 10417, 5213,
2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5.

The results are rounded by 4 bits to Q2.14, c = round(x / 16) and
s = round(y / 16), and then turned by the quadrant:

===  ==========  ==========
q    cos         sin
===  ==========  ==========
0    c           s
1    -s          c
2    -c          -s
3    s           -c
===  ==========  ==========

Over all 65,536 angles the result is within 1.3 LSB of Q2.14 of the exact
sine and cosine. Step 0 is done as part of the load, so one angle takes 16
cycles.

Frame chain and capsules
------------------------

Frame 0 is the base frame. Its origin p0 and its orientation
R0 = Rz(90 kz) Ry(90 ky) Rx(90 kx) (degrees) come from the geometry bank,
where kx, ky and kz are quarter-turn counts from 0 to 3. Every one of the 24
axis-aligned orientations can be set this way. The world frame must
therefore have its axes along the base axes, and the MCU gives the obstacles
in that frame.

Frame j (1 to 7) is frame j-1 moved by the offset d_j, given in frame j-1,
then turned by the twist code t_j of joint j (a rotation of 90 t_j degrees
about x), then rotated by the joint angle about z::

    p_j = p_(j-1) + round(R_(j-1) d_j)
    R_j = R_(j-1) T_j Rz(angle_j)

Each row of R_(j-1) d_j is an exact sum of three products, rounded by 14
bits. The twist is a signed column permutation of R_(j-1), so it needs no
multiplier. With col0, col1 and col2 the columns of R_(j-1), the columns
a0, a1 and a2 of R_(j-1) T_j are:

==========  ==========  ==========
t_j         a1          a2
==========  ==========  ==========
0           col1        col2
1           col2        -col1
2           -col1       -col2
3           -col2       col1
==========  ==========  ==========

and a0 = col0 always. The new columns are round(c a0 + s a1),
round(c a1 - s a0) and a2, each entry an exact sum of two products rounded
by 14 bits (c and s are the CORDIC results for angle_j).

Link l (0 to 6) is fixed to frame l+1, and link 7 is the selected tool on
frame 7. A capsule has endpoints e0 and e1 in its frame and a radius. Each
world endpoint coordinate is p + round(R e), one exact three-product row
rounded by 14 bits and then added to p. The capsule word has x0, y0, z0,
x1, y1, z1 and the radius in bits [111:0] and zero in bits [127:112].

Positions are not saturated. The range checks below keep every coordinate
inside 16 bits. A world coordinate is the base origin plus at most seven
offsets and one endpoint turned by rotations, so in the exact chain it is
bounded by 4096 + 8 x sqrt(3) x 2048 = 32,474. The integer chain is at most
18 LSB away from the exact one (see Accuracy), so every coordinate stays
within 32,492.

Braking poses
-------------

Pose 0 uses the angles as they are. Braking pose k (1 to 7) uses, for each
joint j::

    angle_kj = (angle_j + round(rate_j * C_k / 2^13)) mod 65536

The product has 29 fraction bits of a turn, so 13 bits are dropped. The
rounded value can exceed half a turn, and the sum wraps around the full
turn. For example a rate of 90 deg/s (4096) and C_k = 0.2 s (6554) give
3277, which is 18.0 degrees ahead.

Thresholds
----------

For each link l::

    thr_slow_l = sat16(base_slow + round(speed_l * t_stop / 2^14))
    thr_stop_l = sat16(base_stop + round(speed_l * t_stop / 2^14))

where sat16 limits to [-32768, 32767]. A speed of 1 m/s (4000) and
t_stop = 0.5 s (8192) give 2000, which is 0.5 m. One product per link
serves both thresholds.

Schedule
--------

A round is 16 cycles, numbered k = 0 to 15. If ``start`` is high in cycle
0, round g starts in cycle 2 + 16 g, because the controls leave the round
counters through a register. The CORDIC loads its angle in k = 0 of round
g, and its result is written in k = 0 of round g+1. Round g of the
CORDIC serves pose g div 8 and joint (g mod 8) + 1, and it is idle when
g mod 8 = 7. Pose 0 loads the angle from ``angles``, and poses 1 to 7 load
the braking angle that the previous round computed.

Round g of the chain (g from 1 to 64) works on pose (g-1) div 8. When
(g-1) mod 8 + 1 = j is 1 to 7, it is a joint round. It reads frame j-1 and
writes frame j. Otherwise it is a flange round, which writes links 6 and 7
and loads frame 0 of the next pose. Round 0 is a flange round without
capsules. Frame f is kept in register set f mod 2, so each round reads one
set and writes the other. Every multiplier result is written 5 cycles after
its operands are selected, in these steps:

=====  ===========================================================
Cycle  Step
=====  ===========================================================
0      Operands selected and registered at the multiplier
1      Booth partial products reduced to a sum row and a carry row
2      The two rows added into the product register
3      Third product masked, three products through a carry-save
       stage into registers
4      Exact sum added and its round-up bit decided
5      Rounded sum added to the origin or joint angle, and written
=====  ===========================================================

The rates, link speeds and braking coefficients are picked three cycles
before their product is issued, through a one-hot select register, a
register for the picked word and the operand register, because they come
from the joint interface and the configuration registers elsewhere in the
top. The joint and coefficient of a braking product hold through the round,
and the threshold products take the links in order, so the early pick needs
no control of its own. The rounding of a braking product also adds the joint
angle, so the braked angle waits in a register for the next CORDIC load. The
angle of every load is picked a cycle ahead of it, and the CORDIC keeps its
own step count for its shifters instead of taking the sequencer's.

Joint round j:

==========  ====================================================  ==========================
k           Multipliers                                           Geometry reads
==========  ====================================================  ==========================
1 to 3      Rotation, rows 0 to 2, two entries a cycle
2 to 5                                                            Capsule of link j-2 (j >= 2)
4           Braking product for the next CORDIC angle, poses 1-7
4 to 6      Position rows 0 to 2
5 to 12     Threshold products of links 0 to 7 (round 1 only)
7 to 12     Capsule of link j-2, e0 rows 0 to 2, e1 rows 0 to 2
12 to 15                                                          Capsule of link 6 (j = 7)
13, 14                                                            Joint j+1 words (j <= 6)
==========  ====================================================  ==========================

Flange round:

==========  ====================================================  ==========================
k           Multipliers                                           Geometry reads
==========  ====================================================  ==========================
1 to 6      Capsule of link 6
2 to 5                                                            Tool capsule
4           Braking product for joint 1 of the next pose
7 to 12     Capsule of link 7 (tool)
8, 9                                                              Base words (next pose)
13, 14                                                            Joint 1 words (next pose)
==========  ====================================================  ==========================

A capsule is written 11 cycles after its first row is issued. Links 0 to 5
are written in k = 2 of the round after their joint round, link 6 in k = 12
of the flange round and link 7 in k = 2 of the next round, so the links of
a pose are written in order 0 to 7. ``pose_done[p]`` rises in the cycle
after link 7 of pose p is written.

=======================================  ======
Event (cycles after the start cycle)     Cycle
=======================================  ======
First capsule written (pose 0, link 0)   52
Thresholds written, ``thr_valid`` high   37
Last pose-0 capsule written              148
``pose_done[0]`` high                    149
One further pose                         128
Last capsule written (pose 7, link 7)    1044
``pose_done[7]`` high, ``busy`` low      1045
=======================================  ======

A start while ``busy`` is high restarts the sequence from round 0 with the
inputs that are then present. Results in flight are dropped, and capsules
that were already written stay in the buffer. ``pose_done`` and
``thr_valid`` are cleared by every start.

The unit runs on a clock gated by ``cdm_clock_gate``, enabled while
``start`` or ``busy`` is high or the compute reset is asserted. The outputs
hold their values while the clock is off. Inside the unit, further gates
clock each frame register row, each geometry operand word, the CORDIC steps
and result, the capsule assembly and the thresholds only when they load.
They take the free clock, and their enable includes the unit's own, so no
gate stands behind another in the clock tree. Every gate's test enable is
``test_mode`` or ``scan_en``.

Geometry bank
-------------

Each bank has 128 words of 32 bits. Address bit 7 of the macro selects the
bank and is added by the top. A 16-bit field in the low half of a word is
named [15:0] and one in the high half [31:16].

==========  ============  ===========================================
Word        Bits          Contents
==========  ============  ===========================================
0           [15:0]        p0.x, base origin
0           [31:16]       p0.y
1           [15:0]        p0.z
1           [17:16]       kx, base quarter turns about x
1           [19:18]       ky, base quarter turns about y
1           [21:20]       kz, base quarter turns about z
2j          [15:0]        d_j.x, offset of joint j (1 to 7)
2j          [31:16]       d_j.y
2j+1        [15:0]        d_j.z
2j+1        [17:16]       t_j, twist code of joint j
16+4l       [15:0]        e0.x of link l (0 to 6)
16+4l       [31:16]       e0.y
17+4l       [15:0]        e0.z
17+4l       [31:16]       e1.x
18+4l       [15:0]        e1.y
18+4l       [31:16]       e1.z
19+4l       [14:0]        radius
64+4t       ...           tool t (0 to 15), laid out like a link capsule
==========  ============  ===========================================

Words 44 to 63 are not read. For example, a robot standing on the floor
with its first joint 300 mm above the world origin has word 0 = 0, word 1 =
0, word 2 = 0 and word 3 = 1200 (d_1.z = 1200, t_1 = 0).

A configuration is out of range, and the top reports it as a fault, when
any used word of the active bank breaks one of these rules:

* p0.x, p0.y and p0.z lie in [-4096, 4095] (1.02 m).
* Every joint offset component and every capsule endpoint component, for
  links 0 to 6 and all 16 tools, lies in [-2048, 2047] (512 mm).
* Bits [31:22] of word 1, bits [31:18] of words 3, 5, 7, 9, 11, 13 and 15,
  and bits [31:15] of every radius word are zero.

The kinematics itself computes with any contents and does not report the
fault. With a configuration out of range the world coordinates can wrap
around.

Configuration fields
--------------------

The top provides these fields from its committed configuration registers.

=================  =====  ==================  ====================================
Field              Bits   Format              Use
=================  =====  ==================  ====================================
tool               4      unsigned            Tool 0 to 15 on frame 7
brake_coef C_1-7   16     signed, 2^-15 s     Horizon of braking pose k
base_slow          16     signed, 0.25 mm     Slow threshold at zero speed
base_stop          16     signed, 0.25 mm     Stop threshold at zero speed
t_stop             16     signed, 2^-14 s     Stopping time
=================  =====  ==================  ====================================

Every value of every field is accepted.

Accuracy
--------

We compare the integer chain with the exact chain, which uses the exact sine
and cosine of the same integer angles and no rounding. For any geometry
within the range rules and any angles, every endpoint coordinate of the
integer chain is within 18 LSB (4.5 mm) of the exact one, and the endpoint
is within 24.1 LSB (6.0 mm) of it in length. Links 6 and 7 have the longest
chains and set the bound.

The bound adds up the error that each step brings in. Every position row and
every endpoint row is rounded once, by at most 0.5 LSB, and an endpoint of
link 6 or 7 passes eight such roundings. The base rotation R0 is exact.
Joint m (1 to 7) adds an error to every row of its rotation in two ways. Two
entries of the row are rounded, by at most 0.5 LSB of Q2.14 each, and the
CORDIC pair (c, s) differs from the exact (cos, sin) by a vector of length
at most 1.60 LSB of Q2.14 (over all 65,536 angles), which moves the row by
at most that much. The later rotations of the exact chain are orthogonal, so
this error reaches the endpoint multiplied by the lever arm from the origin
of frame m to the endpoint. That arm is made of 7 - m offsets and the
endpoint, each at most 2048 x sqrt(3) = 3547 LSB long under the range rules,
so the arms of joints 1 to 7 add up to 28 x 3547 = 99,323 LSB. An error of 1
LSB of Q2.14 on a row at every joint therefore gives 99,323 / 16,384 = 6.06
LSB in that coordinate of the endpoint. The rotations grow by less than
0.11 % along the chain, which the figures include.

The terms are, in LSB of 0.25 mm:

==============================  ============================  ==============  ======
Term                            Each                          Per coordinate  Length
==============================  ============================  ==============  ======
Position and endpoint rounding  0.5 LSB per coordinate, 8     4.0             6.9
                                times
Rotation rounding, joints 1-7   0.5 LSB of Q2.14 per entry    4.3             7.4
CORDIC error, joints 1-7        1.60 LSB of Q2.14             9.7             9.7
Total                                                         18.0            24.1
==============================  ============================  ==============  ======

The length column takes each term as a vector. A rounded position is off by
at most 0.87 LSB in length, and the six rounded entries of a rotation come
to at most 1.22 LSB of Q2.14 as a matrix, against 0.71 for one row.

Every point of a link segment moves by no more than its endpoints, so a
clearance is off by at most 24.1 LSB, and the base thresholds should include
at least 25 LSB (6.25 mm) for the kinematics.

Sampled poses stay well below the bound. The reference model repeats the
integer arithmetic exactly and also gives the exact chain in floating point.
We compared the two on 20,000 random poses of random geometry within range,
and on 20,000 poses with every geometry component at a limit of its range
(the largest world coordinate seen there was 26,360). One further pose with
every component at a limit (tool 7, angles 3724, 56763, 41539, 17279, 7989,
3172 and 20047) puts link 7 at x = -12628, where the exact chain gives
-12621.05. The table gives the largest errors, over all angles for the sine
and cosine and over the sampled poses for the endpoints.

=================================================  ===============
Case                                               Largest error
=================================================  ===============
Sine and cosine, all 65,536 angles                 1.29 LSB Q2.14
Endpoints, 20,000 poses of random geometry         3.35 LSB
Endpoints, 20,000 poses, components at a limit     3.82 LSB
Endpoints, the pose above                          6.95 LSB
=================================================  ===============
