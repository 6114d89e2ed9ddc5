Solver tile
===========

The solver tile (``cdm_tile``) computes the clearance between two link
capsules and every obstacle capsule that the feeder broadcasts. Each tile
keeps the links 2i and 2i+1 of a pose (i = ``tile_id``), turns every
obstacle word into two pairs, and returns one 16-bit clearance per pair.
The four tiles are identical and see the same feed, so they run in
lockstep.

A pair is solved with the clamped segment-segment closest-point method.
All terms that depend on one capsule alone are computed when its word is
loaded. Each pair then needs 28 products on a pool of ``MULTIPLIERS``
18 x 18 signed multipliers, three divisions on one pipelined divider,
three squares on a dedicated squarer and one integer square root. Two more
pool slots a pair compute the squared length of the obstacle. The pool
takes a new pair every II cycles:

===============  ====  ===================  ====================
``MULTIPLIERS``  II    Pool slots per pair  One obstacle every
===============  ====  ===================  ====================
5                6     30                   12 cycles
6                5     30                   10 cycles
7                5     35                   10 cycles
8                4     32                   8 cycles
===============  ====  ===================  ====================

The squares of the distance run on their own squarer because the robust
form of the arithmetic (see below) fills the pool.

The ports, the feed and result protocol, the latency and the reset
behaviour of the tile are given in the Magdalena-CDM interface document.

Windows
-------

A link word of another tile is dropped at the pin register and gives its
credit back without entering the buffer, so it never takes a window. Every
other word is written into the four-entry input buffer, with its direction
Q - P and the major axis of the direction already formed. A kept link word
leaves the buffer when it enters the pipeline, and an obstacle word leaves
it after both of its pairs have entered.

The pipeline takes a job at the start of every window of II cycles. A job
is a pair, or a kept link word, which spends one window on its own
precompute. Per pose a tile therefore spends 2 windows on its links and 2
windows on each obstacle, and with 128 obstacles a pose takes 258 windows
(1,290 cycles at II = 5). A pair starts at the next window boundary, which
is why its latency varies with the phase of its arrival.

Every pair carries its set bit, and the link terms are read from the link
registers as the pair goes along. A kept link word waits at the head of the
buffer while any pair of its set is still in flight, because the link
registers are overwritten in place. This wait only shows when a pose has
fewer obstacles than the pipeline is deep, and never when the set being
loaded is not the one in use, so links for pose p+1 load while the pairs
of pose p drain.

At 6 multipliers the tile adds about 95 cycles to the end of a pose,
which the current-pose budget of the specification has to carry.

Arithmetic
----------

We write the link as P1 + s d1 and the obstacle as P2 + t d2, with
d1 = Q1 - P1, d2 = Q2 - P2 and r = P2 - P1, and s and t in [0, 1].
Coordinates of d1, d2 and r are exact 17-bit signed integers. The tile
solves for t first, in the plane normal to the link, and then for s.
Every rounding below is to nearest with ties away from zero, written
round(), and >> k on a rounded value means round(x / 2^k).

Normalization
~~~~~~~~~~~~~

A vector of integers is normalized with one shared exponent. The length
of a component x is the bit length of x for x >= 0 and of -x - 1 for
x < 0, which needs no adder. With w the largest length in the vector, the
shift is k = max(0, w - 16) and every component becomes round(x / 2^k).
The result is at most 65536 in magnitude and fits an 18-bit signed
operand, so products of normalized values are exact on the multipliers.

Link terms
~~~~~~~~~~

When a link word is kept, the tile picks the major axis m of d1 (the
largest magnitude, the first one on a tie) and the two axes that follow it
cyclically, i = m + 1 and j = m + 2 (mod 3). A cyclic order keeps the sign
of the cross product. It then computes:

============  ========================================  ==========================
Term          Value                                     Format
============  ========================================  ==========================
a             d1x^2 + d1y^2 + d1z^2                     34-bit unsigned, exact
H             [d1m^2 + d1i^2, d1i d1j, d1m^2 + d1j^2]   three terms, normalized
bound1        (abs sum + largest abs of d1 + 1) >> 1    18-bit unsigned, >= abs(d1)
============  ========================================  ==========================

H is the metric of the plane normal to d1 in the coordinates i, j of a
cross product. For a vector u, the components u_i and u_j of u x d1 fix u
x d1, because it is normal to d1, and

   d1m^2 (u x d1) . (v x d1) = [u_i, u_j] H [v_i, v_j]^T.

The eigenvalues of H are d1m^2 and a, and d1m^2 >= a/3, so H is well
conditioned and normalizing it costs no accuracy. The four products (three
squares and d1i d1j) use pool slots 0 to 3 in the link word's own window.

Obstacle terms
~~~~~~~~~~~~~~

For an obstacle the tile keeps P2, d2, its radius and
e = d2x^2 + d2y^2 + d2z^2 (34-bit unsigned, exact). The three squares of e
use the two spare pool slots of the obstacle's two pairs. The bounds bound1
and bound2 depend on one capsule each, but they are only needed for the
margin, so they are formed from d1 and d2 in the cycles before step 9
instead of being stored.

Pair
~~~~

#. Cross products (8 products, exact, 34-bit signed):
   y = ((d2 x d1)_i, (d2 x d1)_j) and z = ((r x d1)_i, (r x d1)_j).
#. Normalize y to g with shift kg, and z to q with shift kq.
#. p = H g (4 products), then normalized to p'.
#. den = g . p' and num = q . p' (4 products). den is zero exactly when
   d1 x d2 = 0 (parallel segments, or a point on either side), and
   positive otherwise.
#. t0 = div(-num, kq - kg, den) is the parameter on the obstacle of the
   closest points of the two lines, clamped to [0, 1].
#. The obstacle point in half-LSB units: v = 2r + (t0 d2 >> 11) (3
   products, 18-bit signed).
#. s = div(v . d1, -1, a) (3 products). If the quotient is clamped, or
   a = 0, the link endpoint E is P1 (clamped at 0, or a = 0) or Q1
   (clamped at 1), and the pair takes the endpoint branch.
#. Endpoint branch: w = E - P2 and t2 = div(w . d2, 0, e) (3 products),
   the closest point of the obstacle to E.
#. Difference of the closest points in half-LSB units (3 products):
   c = v - (s d1 >> 11), or in the endpoint branch c = (t2 d2 >> 11) - 2w.
   Every component of c fits 18-bit signed.
#. D = c_x^2 + c_y^2 + c_z^2 (squarer, 36 bits, exact) is four times the
   squared distance, and root = floor(sqrt(D)) (18 bits), so
   distance = root >> 1 (truncated) is floor of the distance in LSB.
#. clearance = distance - r_link - r_obstacle - margin, saturated to
   [-32768, 32767].

The products of a step are exact and their sums are exact, so the only
roundings are the normalizations, the divider and the >> 11 of steps 6
and 9.

Divider
~~~~~~~

div(N, k, D) returns round(4096 N 2^k / D) clamped to [0, 4096], together
with a flag for each clamp. The tile uses one divider for all three
divisions, with these rules:

* D = 0 gives 0 and no clamp flag.
* N < 0 gives 0 and the low clamp.
* Otherwise D is shifted by sd = bitlen(D) - 18 to Dm in [2^17, 2^18),
  and N by k - sd, with the bits shifted out on the right dropped, to X.
  X >= Dm gives 4096 and the high clamp.
* Otherwise 13 restoring steps give the quotient bits of 2^13 X / Dm,
  and the result is (quotient + 1) >> 1 truncated, which lies in
  [0, 4096].

N = 0 is not a clamp, so a point that projects exactly onto P1 stays in
the main branch.

Special cases
~~~~~~~~~~~~~

* Parallel segments (den = 0): t0 = 0, so s is the projection of P2 on the
  link. If it falls outside the link, the endpoint branch finds the
  obstacle point closest to the nearer link endpoint. Both lines are
  solved exactly, so the result is the true distance up to rounding.
* Link of zero length (a = 0): y = z = 0, so t0 = 0, s = 0 and the
  endpoint branch gives the distance from P1 to the obstacle.
* Obstacle of zero length (e = 0): y = 0, so t0 = 0, s is the projection
  of P2 on the link, and t2 = 0 in the endpoint branch.
* Both of zero length: the distance from P1 to P2.

Why the normalized products are safe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The textbook form s = (b f - c e) / (a e - b^2) with b = d1.d2, c = d1.r
and f = d2.r cancels badly for near-parallel segments, since both
products of the numerator and of the denominator are nearly equal. With
each product rounded to 18-bit operands the error of s grows like
1/sin^2 of the angle, and the distance error like 1/sin. We measured
overestimates of up to 227 LSB with that form on near-parallel and crossing
pairs. The cross products y and z above are exact integers and normal to
d1 by construction, so the link direction drops out before anything is
rounded. After that every rounding is relative to a well-conditioned
quantity, and the error of t0 stays of the order 2^-15 of the offset
between the segments, whatever the angle.

Margin
~~~~~~

Any s and t in [0, 1] give two points on the segments, so the distance
between them is never below the true distance. The arithmetic can only
read too far, and the margin makes up for that. It is

   margin = ((bound1 + bound2) >> 13, truncated) + 2

with bound = ``ceil((|dx| + |dy| + |dz| + max(|dx|, |dy|, |dz|)) / 2)``,
which is never below the segment length L, because for sorted magnitudes
u >= v >= w we have u (v + w) >= v^2 + w^2. It ranges from 2 to 33 LSB.
The terms that it covers are:

* t0 is rounded to a step of 1/4096, so the obstacle point is up to
  L2/8192 away from where it should be, and the distance can grow by that
  much.
* s and t2 are rounded the same way, which adds at most L1/8192 (main
  branch) or L2/8192 (endpoint branch). Both are optimal for the other
  point, so the first-order term is along the segment and the growth is
  at most that step.
* The closest points are rounded to half an LSB in each coordinate
  (steps 6 and 9), so the difference moves by at most sqrt(3)/2 LSB.
* The normalizations and the divider add an error of t0 of the order
  2^-15 of the offset between the segments divided by L2, which is below
  one LSB of distance at full range.

The first two terms give (L1 + L2)/8192 and the last two stay under 2 LSB
including the truncation of the shift. The review case of a long link on
the x axis, (-32768,0,0) to (32767,0,0), against the obstacle (8,-400,0)
to (8,400,0), reads 7 LSB before the margin of 10, as the L/8192 term
predicts.

Below the true clearance the tile reads at most the margin plus 2 LSB,
because the square root is truncated (less than 1 LSB) and the rounded
points can also move closer (less than sqrt(3)/2 LSB).

The reference model applies the same rules. On 180,000 pairs (random,
short, parallel, near-parallel, crossing, full-range, zero-length and the
review cases) and a local search for the worst near-parallel and crossing
pairs, every reported clearance lay between the exact clearance minus the
margin minus 2 LSB and the exact clearance, with at least 1.37 LSB to
spare above. The bound of the normalization term is argued, not proven,
so the testbench keeps checking it.

Pipeline
--------

The pool slots are numbered 0 to 29. Slot n runs on multiplier n mod
``MULTIPLIERS`` in phase n div ``MULTIPLIERS`` of every window.

======  ==================================  ======
Slots   Products                            Step
======  ==================================  ======
0-7     y and z (link word: a and H)        1
8-9     squares of e                        obstacle
10-13   p = H g                             3
14-17   den and num                         4
18-20   t0 d2                               6
21-23   v . d1                              7
24-26   w . d2                              8
27-29   s d1 or t2 d2                       9
======  ==================================  ======

A step issues its products in the first window after its operands are
registered. A product leaves ``stage2_reg`` three cycles after its issue,
and every sum of a step is formed as its products leave the pool, so no
product is held in a register of its own. At 6 and 8 multipliers all
products of a sum leave in one cycle, and the sum is written in that
cycle. Where the slots of a sum fall on two phases (slots 4 and 5, 14 and
15, and 24 to 26 at 5 multipliers, slots 6 and 7 at 7), the first product
starts the sum and the next one adds to it.

The sums of step 1 are normalized over the two cycles after they are
complete, the shifts in the first and the rounding in the second. The
sums of step 3 take two cycles as well. Their products can arrive four
cycles apart, so the next pair would overwrite the earlier sum during the
rounding cycle. The shift is therefore found on the sums in the cycle
after they are complete, and the rounding works on a copy of both sums
registered at the end of that cycle. The extra cycle falls into the wait
for the multipliers' next free phase, so the result latency does not
change at any multiplier count. The rounded products t0 d2, s d1 and t2 d2 are registered as
they arrive and combined into v or c in the next cycle. The endpoint
offset w is formed again from P1, d1 and P2 wherever it is used, so the
pair only carries the clamp flag that selects E.

The divider takes one division per cycle, and the three divisions of a
pair fall on different phases of the window. The squarer takes the three
components of c in consecutive cycles, and D is summed as the squares
arrive. The margin is formed over three cycles before the closest points:
the magnitudes of d1 and d2, then their sums and largest values, then
bound1 and bound2.

Multiplier k of the pool is the instance ``g_mul[k].u_mul``. It has two
pipeline stages after its operand registers ``op_a_reg`` and ``op_b_reg``
(18 bits each). The first stage recodes ``op_b_reg`` in radix-4 Booth
digits and reduces the nine partial products with carry-save adders to a
sum row and a carry row, which ``stage1_reg`` (72 bits) holds. Each
partial product is kept to its 19 bits with the sign bit inverted, and a
constant row (0xAAAAC0000) adds the -2^18 of every row once, so no row is
sign-extended to the full 36 bits. The second stage adds the two rows
into ``stage2_reg`` (36 bits). The squarer ``u_square`` is the same
module.

The divider ``u_div`` registers its operands with their bit lengths, then
aligns both in one cycle and resolves two quotient bits a cycle in six
stages. The last quotient bit and the rounding are taken on the way into
the output register, so a quotient appears 9 cycles after its operands.
The square root ``u_sqrt`` resolves two root bits a cycle in nine stages.
After k root bits the remainder is at most twice the root, so each stage
keeps only k + 1 remainder bits.

The depth of the pipeline sets how many obstacles and pairs are in
flight, and so the length of the obstacle ring and of the chains that
carry per-pair values from window to window:

===============  ==========================  ===============  ====================
``MULTIPLIERS``  Result after start, cycles  Ring entries     Control chain, windows
===============  ==========================  ===============  ====================
5                97                          8                17
6                89                          8                18
7                89                          8                18
8                95                          11               24
===============  ==========================  ===============  ====================

Registers
---------

============================  ====================================================
Register                      Contents
============================  ====================================================
Input buffer                  Four entries of P1 or P2, d, radius, slot, pose, kind
                              and the major axis of d
Link set 0 and 1, slot 0, 1   P1, d1, radius, pose, major axis, a, H
Obstacle ring                 P2, d2, radius and e of the obstacles in flight
Control chain                 Valid, link job, set, slot and ring index of each job
Pair chains                   g, q and kq - kg, p', v, s with its branch and clamp
                              flags, the sum of the radii and the margin
Step registers                The sums of each step, t0, t2, the rounded t0 d2,
                              s d1 or t2 d2 products, c, D and the margin terms
============================  ====================================================

A step register holds one pair and is written at a fixed phase of the
window. A value that a later window reads moves along a chain that shifts
once per window.

Clock gating
------------

Almost every register of the tile is written in only one cycle of a
window, or only when its entry is chosen. Such a register runs on a clock
gate (``cdm_clock_gate``) that is open in exactly those cycles, instead of
holding its value through an enable multiplexer. The tile has these gates:

============================  ==================================================
Gate                          Open while
============================  ==================================================
``u_gate_datapath``           Any job is in flight (multipliers, divider,
                              square root)
``g_phase[p].u_gate``         A job is in flight and the window is at phase p
``u_gate_control``            The window is at its last phase (control chain)
``g_entry[k].u_gate``         A word is written into input entry k
``g_link[l].u_gate_word``     A kept link word is written into link register l
``g_link[l].u_gate_terms``    The terms a and H of link register l are written
``g_ring[o].u_gate_word``     An obstacle word is written into ring entry o
``g_ring[o].u_gate_square``   The squared length e of ring entry o is written
``g_sum[s].u_gate``           The products of sum s arrive, for a sum whose
                              products fall on two phases
``u_gate_distance``           The three squares of D arrive
============================  ==================================================

The pin registers and the control counters run on ``clk``. Every gate is
also open while the tile's reset is asserted, so that the clears take
effect at a clock edge too: a reset that is asserted from power-up has no
edge in simulation. The test enable of every gate is
``test_mode | scan_en``, so every gate is open during scan shift.
