Kampen-IPU specification
========================

Kampen-IPU preintegrates IMU samples into factors for the visual-inertial
solver. Samples arrive on a 96-bit valid/ready port and are kept in a
256-sample ring buffer. Each sample is bias-corrected, scaled and turned into a
rotation increment by an SO(3) exponential pipeline. A delta-state unit
accumulates the rotation, velocity and position deltas, and a MAC array
propagates the 15x15 covariance and the bias Jacobians in lockstep. When a
window closes, a factor writer packs the deltas, Jacobians and upper-triangle
covariance into a four-slot factor buffer, which the solver drains over a
48-bit AXI4-Stream master. When the solver relinearizes, it commits new biases
and asks for a numbered window of stored samples to be reintegrated. The block
also carries the camera front end's 128-bit feature bus through two flop
stages.

The ports and registers are specified in the interface specification (Kampen-IPU
interface specification). This document gives the arithmetic, the schedule,
the memories, the clocks and resets, and the floorplan.

Number formats
--------------

All stored data is 24-bit two's complement. A quantity in Qm.f has m integer
bits and f fractional bits beside the sign.

========================================  ==========  ===========================
Quantity                                  Format      Unit
========================================  ==========  ===========================
raw gyro and accelerometer sample         16-bit int  sensor LSB
gyro and accelerometer bias               Q15.8       sensor LSB
gyro and accelerometer scale              Q-9.32      rad or m/s per LSB per sample
rotation increment theta, theta squared   Q1.22       rad, rad squared
velocity increment dv                     Q1.22       m/s per sample
series coefficients A, B, C               Q1.22
rotation delta, increment, right Jacobian Q1.22
MAC coefficients, half period h           Q1.22       h in seconds
velocity and position deltas              Q9.14       m/s, m
covariance and Jacobian entries           Q9.14       solver units (below)
process noise                             Q9.14       solver units
========================================  ==========  ===========================

The scale registers hold an unsigned-looking 24-bit two's-complement integer
S, and the scale is S x 2^-32 per LSB. The sample period is folded into both
scales, so theta and dv come out of one multiply each.

Covariance and Jacobian entries share one format. Because the propagation is
linear in the noise, the solver chooses the unit of the noise registers (for
example 10^-6 of the physical value) so that the covariance of a full window
fits Q9.14 with useful precision. The bias states of the covariance and the
Jacobians are in increments per sample: the gyro bias in rad per sample and the
accelerometer bias in m/s per sample. The solver multiplies by the sample period
to convert.

Rounding and saturation
-----------------------

Products are 24 x 24 bits to an exact 48-bit result. Three operations appear
in every formula below.

* rne(x, s) divides the integer x by 2^s and rounds half to even.
* sat24(x) clamps x to the range -2^23 to 2^23 - 1.
* sat48(x) clamps x to the range -2^47 to 2^47 - 1.

Sums inside the exponential pipeline and the delta-state unit are exact; the
RTL keeps as many bits as the sum needs. Only the MAC lane accumulators are 48
bits wide, and they saturate on every add (sat48). A lane accumulator that
saturates sets the sticky ``SATURATED`` status bit and the saturated flag of
the factor that it belongs to.

Ingress
-------

The sample RAMs hold raw samples, so a new bias applies whenever samples are
integrated again. On the read side, for axis i:

* dg_i = sat24(g_i x 2^8 - bg_i), with g_i the raw gyro sample and bg_i the
  gyro bias.
* da_i = sat24(a_i x 2^8 - ba_i), likewise for the accelerometer.

SO(3) exponential and right Jacobian
------------------------------------

The series in theta squared are truncated after the theta-to-the-fourth term
(order 2). The first omitted term of A is theta^6 / 5040, which stays below half
an LSB of Q1.22 (1.19e-7) for a rotation of up to 0.29 rad per sample. The
supported range is therefore at most 0.29 rad per sample, for example 2,000
degrees per second with a sample period of at most 8.3 ms. The first omitted
terms of B and C are smaller.

For each sample, with all products exact:

* theta_i = sat24(rne(dg_i x sg, 18)) and dv_i = sat24(rne(da_i x sa, 18)),
  with sg and sa the scale registers.
* t2 = sat24(rne(theta_0^2 + theta_1^2 + theta_2^2, 22)).
* s_ij = sat24(rne(theta_i x theta_j, 22)) for ij = 00, 11, 22, 01, 02, 12.
* t4 = sat24(rne(t2 x t2, 22)).
* A = sat24(rne(2^44 + KA1 x t2 + KA2 x t4, 22)).
* B = sat24(rne(KB0 x 2^22 + KB1 x t2 + KB2 x t4, 22)).
* C = sat24(rne(KC0 x 2^22 + KC1 x t2 + KC2 x t4, 22)).
* d_i = sat24(s_ii - t2).

The series constants are Q1.22 integers, the nearest to their fractions.

======  ===========  ==========
Name    Fraction     Integer
======  ===========  ==========
KA1     -1/6         -699051
KA2     1/120        34953
KB0     1/2          2097152
KB1     -1/24        -174763
KB2     1/720        5825
KC0     1/6          699051
KC1     -1/120       -34953
KC2     1/5040       832
======  ===========  ==========

The skew matrix of theta has w(0,1) = -theta_2, w(0,2) = theta_1,
w(1,0) = theta_2, w(1,2) = -theta_0, w(2,0) = -theta_1, w(2,1) = theta_0 and
zeros on the diagonal. With s_ij = s_ji:

* increment R_inc(i,i) = sat24(rne(2^44 + B x d_i, 22)).
* increment R_inc(i,j) = sat24(rne(B x s_ij + A x w(i,j), 22)) for i not j.
* right Jacobian Jr(i,i) = sat24(rne(2^44 + C x d_i, 22)).
* right Jacobian Jr(i,j) = sat24(rne(C x s_ij - B x w(i,j), 22)) for i not j.

These are 37 products a sample, on three shared multipliers.

Pipeline stage table
~~~~~~~~~~~~~~~~~~~~

Every multiplier has exactly two pipeline stages. Cycle 0 is the cycle in which
the sample RAM read is issued. The increment (R_inc and dv) must be in
registers at most 17 cycles later, and an assertion in the RTL checks this at
every sample. The right Jacobian follows in the multiplier slots after the
increment and is needed only at the next pass. The RTL's stage table is listed
in the exponential pipeline section below the lane schedule.

Delta-state unit
----------------

The delta state holds the rotation delta R (Q1.22), the velocity delta v and
the position delta p (Q9.14). At the start of every window R is the identity
(2^22 on the diagonal) and v and p are zero. For each sample, using R, v and p
from before the sample:

* coefficient A21(a,m) = sat24(rne(-(R x [dv]x)(a,m), 22)), where
  (R x [dv]x)(a,0) = R(a,1) dv_2 - R(a,2) dv_1, (R x [dv]x)(a,1) =
  R(a,2) dv_0 - R(a,0) dv_2 and (R x [dv]x)(a,2) = R(a,0) dv_1 - R(a,1) dv_0.
* coefficient E(a,m) = R_inc(m,a), the transposed increment.
* coefficient Gg(a,n) = sat24(-Jr(a,n)).
* coefficient Ga(a,n) = sat24(-R(a,n)).
* u_i = sat24(rne(R(i,0) dv_0 + R(i,1) dv_1 + R(i,2) dv_2, 30)).
* v'_i = sat24(v_i + u_i).
* p'_i = sat24(rne(p_i x 2^22 + h x sat24(v_i + v'_i), 22)), with h the half
  sample period.
* R'(i,j) = sat24(rne(R(i,0) R_inc(0,j) + R(i,1) R_inc(1,j) + R(i,2) R_inc(2,j), 22)).

These are 57 products a sample on one time-shared multiplier.

Covariance and Jacobian propagation
-----------------------------------

The state order is rotation (rows 0 to 2), velocity (3 to 5), position (6 to 8),
gyro bias (9 to 11) and accelerometer bias (12 to 14). The covariance S is
15x15 and the bias Jacobian J is 9x6, with the columns ordered gyro bias, then
accelerometer bias. At the start of every window S and J are zero.

The transition matrix of one sample is

::

    F = | E    0  0  Gg  0       |
        | A21  I  0  0   Ga      |
        | h A21 2hI I 0  h Ga    |
        | 0    0  0  I   0       |
        | 0    0  0  0   I       |

The position rows equal h times the velocity rows plus the velocity and position
identities. The lanes use this to reach a position result with one product.

Column program
~~~~~~~~~~~~~

The array applies the first nine rows of F to a column vector x of 15 entries
(x_r, x_v, x_p, x_g, x_a, each of three). Lane a (0, 1, 2) computes row a of
each three-row block, with the accumulator starting at zero and every add
saturated to 48 bits, in this order:

1. Velocity: acc += A21(a,m) x_r(m) for m = 0, 1, 2, then acc += Ga(a,n) x_a(n)
   for n = 0, 1, 2, then y_v(a) = sat24(rne(sat48(acc + x_v(a) x 2^22), 22)).
2. Rotation: acc += E(a,m) x_r(m) for m = 0, 1, 2, then acc += Gg(a,n) x_g(n)
   for n = 0, 1, 2, then y_r(a) = sat24(rne(acc, 22)).
3. Position: o = sat24(y_v(a) + x_v(a)), acc = h x o, then
   y_p(a) = sat24(rne(sat48(acc + x_p(a) x 2^22), 22)).

These are 13 products a column. We write y = L(x) for the nine results.

Passes
~~~~~~

Each sample takes two passes over the covariance RAMs.

* Pass 1: for each column k = 0 to 14, T(0..8, k) = L(S(0..14, k)). For each
  Jacobian column c = 0 to 5, J'(0..8, c) = L(x) with x_r, x_v, x_p from
  J(0..8, c), and x_g, x_a equal to the unit vector e_c (2^14 in position c,
  else zero).
* Pass 2: for each column j = 0 to 8, S'(0..8, j) = L(x) with x taken from row j
  of T (x_r = T(j,0..2), x_v = T(j,3..5), x_p = T(j,6..8), x_g = T(j,9..11),
  x_a = T(j,12..14)). The diagonal entry then gets its noise:
  S'(j,j) = sat24(S'(j,j) + q(j)).
* The cross block is S'(i, 9+n) = S'(9+n, i) = T(i, 9+n) for i = 0 to 8.
* The bias block is S'(9+m, 9+n) = S(9+m, 9+n), plus q(9+m) on the diagonal
  with sat24.

The noise q(i) is the register of the block that holds i (rotation, velocity,
position, gyro bias or accelerometer bias). The two passes evaluate
F S F^T + Q, rounded at each stored result. Because the two triangles of the
navigation block are rounded separately, S' can differ from its transpose by a
few LSBs in that block. The stored entry for row i of column j is the one
defined above, and the factor carries S'(i,j) for i at most j.

A product count of 13 a column gives 21 x 13 = 273 products in pass 1 and
9 x 13 = 117 in pass 2, 390 lane-cycles of products on each of three lanes.

Windows and factors
-------------------

A live window is a run of consecutive samples of the window length set in
``WINDOW_LENGTH``. Live integration starts at the first sample received after
``LIVE_ENABLE`` is set. When the last sample of a live window has been
integrated, the factor writer packs the factor into the next free slot, and the
next live window starts with the following sample. When all four slots are
full, integration waits until the stream frees a slot. Samples keep arriving
into the ring buffer, and the overwrite rule below applies backpressure on the
IMU port when the ring buffer fills.

Every window (live or reintegrated) loads a working copy of the parameter set
(biases, scales, half period, noise) and of the window length when its first
sample is integrated, and uses only that copy until the window ends. Register
writes change shadow registers. The ``COMMIT`` command copies all shadow
parameters at once into the pending set, which the next window loads. Every
sample of a factor therefore uses one parameter set.

Sample numbers and the ring buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Samples are numbered from 0 after a core reset, in the order in which they are
written, with a 32-bit count that wraps. Sample n is stored at address n mod 256
of both sample RAMs. ``SAMPLE_COUNT`` holds the number of the next sample to be
written, and ``STORED_SAMPLES`` the number of valid samples in the ring
(saturating at 256). The oldest stored sample is SAMPLE_COUNT - STORED_SAMPLES.

A sample is protected while it belongs to the open live window (from the first
sample of that window onwards) or to a running reintegration. A write of sample
n is allowed only when it would not overwrite a protected sample. The check is
made on the write itself, so a sample that has already been accepted into the
port's holding register waits there, and ``imu_ready`` stays low, until its
write is allowed.

Reintegration
~~~~~~~~~~~~~

The solver writes ``REINT_END`` (the number of the last sample of the window,
usually the end number of a factor that it received) and ``REINT_LENGTH`` (N,
1 to 256), commits new biases, and writes ``START_REINTEGRATION``. The command
is taken at the next sample boundary of the integration engine. In the cycle
it is taken, the distance of the window's end from the newest sample is
back = (SAMPLE_COUNT - 1 - REINT_END) mod 2^32, and the command is accepted only
if 1 <= N <= 256 and back + N <= STORED_SAMPLES. Otherwise it is rejected
(``REJECTED`` set, no factor). This rejects a length of 0 or above 256, an end
that has not been received, and a start older than the oldest stored sample. A
sample written in the same cycle counts as stored. A command that arrives while
a reintegration runs is rejected in the same way.

An accepted reintegration discards the partial state of the open live window,
integrates samples REINT_END - N + 1 to REINT_END with the pending parameter
set, and packs a factor marked as reintegrated. The live window is then
replayed from its first sample, which is still protected in the ring buffer,
with the parameter set pending at that time. A new reintegration command
pre-empts the replay, and the replay restarts after it.

Factor layout
~~~~~~~~~~~~~

A factor is 92 words of 48 bits. Slots hold 128 words; slots 0 and 1 are in
``u_factor_ram_0`` (words 0 to 127 and 128 to 255) and slots 2 and 3 in
``u_factor_ram_1``.

=====  ========  ==========================================================
Word   Bits      Content
=====  ========  ==========================================================
0      8:0       window length (1 to 256)
0      16        reintegrated (1) or live (0)
0      17        saturated: a lane accumulator saturated in this window
0      47:24     tag 0x4B4950
1      31:0      number of the last sample of the window
1      47:32     factor sequence number, from 0 after a core reset
2-91   23:0      entry 2(w-2)
2-91   47:24     entry 2(w-2)+1
=====  ========  ==========================================================

Unlisted bits are zero. The 180 entries are, in order: R row by row (9), v (3),
p (3), then the Jacobian blocks dR/dbg, dv/dbg, dv/dba, dp/dbg and dp/dba,
each 3x3 row by row (45), then the upper triangle of S row by row, S(i,j) for
i = 0 to 14 and j = i to 14 (120). The Jacobian blocks are J(0..2, 0..2),
J(3..5, 0..2), J(3..5, 3..5), J(6..8, 0..2) and J(6..8, 3..5). J(0..2, 3..5)
is always zero and is not sent.
