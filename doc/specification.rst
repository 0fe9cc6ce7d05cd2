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

===========================================  ==========  =============================
Quantity                                     Format      Unit
===========================================  ==========  =============================
raw gyro and accelerometer sample            16-bit int  sensor LSB
gyro and accelerometer bias                  Q15.8       sensor LSB
gyro and accelerometer scale                 Q-9.32      rad or m/s per LSB per sample
rotation increment theta, theta squared      Q1.22       rad, rad squared
velocity increment dv                        Q1.22       m/s per sample
series coefficients A, B, C                  Q1.22
rotation delta, increment, right Jacobian    Q1.22
MAC coefficients, half period h              Q1.22       h in seconds
velocity and position deltas                 Q9.14       m/s, m
covariance and Jacobian entries              Q9.14       solver units (below)
process noise                                Q9.14       solver units
===========================================  ==========  =============================

The scale registers hold a 24-bit two's-complement integer S, and the scale is
S x 2^-32 per LSB. The sample period is folded into both scales, so theta and
dv come out of one multiply each.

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

These are 37 products a sample. The three by KA2, KB2 and KC2 are sums of
shifted t4, and the other 34 run on three shared multipliers.

Pipeline stage table
~~~~~~~~~~~~~~~~~~~~

Every multiplier has exactly two pipeline stages. The increment (R_inc and
dv) must be in registers at most 17 cycles after the sample RAM read, and an
assertion in the RTL checks this at every sample. The right Jacobian follows in
the multiplier slots after the increment.


Cycle 0 is the sample RAM read. The corrected sample arrives in cycle 3 and
feeds the multipliers directly. Multiplier k of the three serves the pair
(0,1), (0,2) or (1,2) for k = 0, 1, 2. A product issued in cycle c is in its
product register in cycle c + 2. Products with KA2, KB2 and KC2 are sums of
shifted t4 in the cycle that rounds t4, so they take no multiplier slot.

=====  ==========================  =====================  ====================
Cycle  Multiplier 0                Multipliers 1 and 2    Registered
=====  ==========================  =====================  ====================
3      dg_0 sg                     dg_1 sg, dg_2 sg       da
4      da_0 sa                     da_1 sa, da_2 sa
5                                                         theta
6      theta_0^2                   theta_1^2, theta_2^2   dv
7      theta_0 theta_1             theta_0 theta_2,
                                   theta_1 theta_2
8                                                         s_ii, t2
9      t2 t2                       KA1 t2, KB1 t2         s_ij, d_i
10                                 KC1 t2 (multiplier 1)
11                                                        t4, A, B
12     B d_0                       B d_1, B d_2           C
13     B s_01                      B s_02, B s_12
14     A theta_2                   A theta_1, A theta_0   R_inc(i,i)
15     B theta_2                   B theta_1, B theta_0   B s_ij held
16     C d_0                       C d_1, C d_2           R_inc(i,j)
17     C s_01                      C s_02, C s_12         B theta held
18                                                        Jr(i,i)
19                                                        Jr(i,j)
=====  ==========================  =====================  ====================

R_inc and dv are in registers from cycle 17 and 7. An assertion checks that
R_inc is ready 17 cycles after every sample read.

The cycle-11 stage is the longest of the pipeline. Its adders take the
upper bits of t2 x t2 and the rounding increment of t4 as separate rows, so
t4 is never rounded ahead of them, and a second pair of adders covers a
saturated t4. We estimate the stage at about 4.5 ns of logic at the slow
corner (a carry-save tree of four levels, a 53-bit adder, the saturation
select and the rounding), against about 3.2 ns for the first multiplier
stage.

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

Product order
~~~~~~~~~~~~~

The unit issues one product a cycle on its multiplier. Products are
accumulated exactly, and a sum is rounded in the cycle after it closes and
written back in the cycle after that.

============  =======  ==================================================
Group         Count    Order
============  =======  ==================================================
A21           18       a = 0 to 2, m = 0 to 2, each as two products
                       (R(a,m+2) dv_(m+1), then R(a,m+1) dv_(m+2)
                       subtracted, indices modulo 3)
u             9        i = 0 to 2, R(i,0) dv_0, R(i,1) dv_1, R(i,2) dv_2
R'            27       i = 0 to 2, j = 0 to 2, m = 0 to 2,
                       R(i,m) R_inc(m,j)
p'            3        i = 0 to 2, h sat24(v_i + v'_i)
============  =======  ==================================================

A21 starts when dv is ready, in cycle 7 after the sample read, and is done
by cycle 29. The other 39 products start when the lanes take the coefficients
for the sample, since Ga needs the old R. A row of R' is written when its
last entry is rounded, because the row's later products still read the old
row. v' and the position operand sat24(v_i + v'_i) are written together when
u_i is rounded. The next sample is requested once these 39 products are done.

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
~~~~~~~~~~~~~~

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

Covariance RAM layout
---------------------

A RAM word holds two 24-bit entries, entry 2w in bits 23:0 and the next in
bits 47:24. We store a column of 15 state entries in eight words, and the
same layout serves the S columns in ``u_cov_ram_0`` and the rows of T in
``u_cov_ram_1``. The pairing puts each lane's addends x_v(a) and x_p(a) in
words that the column program reads anyway, and lets pass 2 write two results
of one cycle as one word.

====  ============  ============
Word  Bits 23:0     Bits 47:24
====  ============  ============
0     x_r(0)        x_r(1)
1     x_r(2)        x_p(2)
2     x_v(0)        x_v(1)
3     x_p(0)        x_p(1)
4     x_v(2)        unused
5     x_g(0)        x_g(1)
6     x_g(2)        x_a(0)
7     x_a(1)        x_a(2)
====  ============  ============

========  ========  ============================================================
RAM       Words     Content
========  ========  ============================================================
0         0-71      S column k (k = 0 to 8) at 8k. Rows 9 to 14 hold the cross
                    block X, which is stored only here.
0         72-101    J column c at 72 + 5c, words 0 to 4 of the layout
0         104-106   bias diagonal, word 104 + n holds S(9+n,9+n) and S(12+n,12+n)
1         0-71      row j of T (j = 0 to 8) at 8j, T(j,0..14) as x_r to x_a
========  ========  ============================================================

Pass 1 reads S and J from RAM 0 and writes T into RAM 1 as single entries
through the write mask. A bias column reads its rows 0 to 8 from the
cross-block entries of the nine navigation columns. Pass 2 reads each row of T
as a column stream, writes S'(0..8, j) into RAM 0, and copies words 5 to 7 of
the row, which are X'(j, 0..5), into the same words of S column j.

Two updates stay in RAM 0 during pass 1. The Jacobian columns are read and
then rewritten in place, because their reads and writes fall into different
cycles of the column program. The bias diagonal gets its noise as it is read
for its own column and is written back at offset 10 of that column. Gyro and accelerometer entries of one axis share a word, so that
neighbouring bias columns never read a word that the previous one has just
written.

The bias block of S stays diagonal (it starts at zero and only its diagonal
gets noise), so its off-diagonal operands are forced to zero and never stored.
In the first sample of a window every RAM 0 operand, addend and the bias
diagonal are forced to zero, so RAM 0 is never cleared.

Lane schedule
-------------

Lane a computes row a of each three-row block. A column takes 13 slots, one
product per lane and slot. Slot 0 is the cycle in which the column's first
product enters the lanes' operand stage. The read that feeds slot s is issued
in slot s - 2.

====  =======================  =========================  ===================
Slot  Product                  Operand                    Read (word)
====  =======================  =========================  ===================
0     A21(a,0) x_r(0)          read register, low         0
1     A21(a,1) x_r(1)          read register, high
2     A21(a,2) x_r(2)          read register, low         1
3     Ga(a,0) x_a(0)           read register, high        6
4     Ga(a,1) x_a(1)           read register, low         7
5     Ga(a,2) x_a(2)           read register, high
6     E(a,0) x_r(0)            hold 0                     2 (x_v(0), x_v(1))
7     E(a,1) x_r(1)            hold 1                     4 (x_v(2))
8     E(a,2) x_r(2)            hold 2                     3 (x_p(0), x_p(1))
9     Gg(a,0) x_g(0)           read register, low         5
10    Gg(a,1) x_g(1)           read register, high
11    h o(a)                   half period
12    Gg(a,2) x_g(2)           read register, low         6
====  =======================  =========================  ===================

The velocity sum closes at slot 5 and rounds three cycles later. The position
product at slot 11 skips the accumulator and rounds straight from the product
register, so the rotation sum waits in the accumulator over that slot. The
rotation sum closes at slot 12.

Operands reach the lanes as follows:

* The two read registers sit at the SRAM outputs and are wired to all three
  lanes. Each lane's operand stage selects one entry under the sequencer's
  operand select register, which is common to the lanes.
* Each lane selects its own coefficient under the common coefficient select
  register. The coefficients (E, A21, Gg, Ga of the lane's row) are loaded
  from the exponential and the delta-state unit when a sample starts.
* x_r(0..2) is copied into three hold registers in slots 0 to 2 and reused in
  slots 6 to 8, so those slots are free for the addend reads.
* The addends x_v(a) and x_p(a) are captured by each lane from the read
  register under its own capture strobe.
* The Jacobian columns take x_g and x_a as the unit value 2^14 or zero from
  the operand select, and a bias column takes its diagonal or zero.

Pass 1 runs the S columns 0 to 8, then the bias columns 9 to 14, then the
Jacobian columns 0 to 5. Pass 2 runs the rows 0 to 8 of T. A bias column n
reads x_r from slots 0 to 2, x_v and x_p from slots 3 to 9 and its diagonal
word in slot 9 (gyro bias) or slot n (accelerometer bias).

Results are written at fixed offsets from slot 0 of their column. Noise is
added to the diagonal entry on its way into the RAM, after the position step
has used the noise-free velocity result.

===========================  ======  =======================================
Columns                      Offset  Write
===========================  ======  =======================================
S and bias columns (RAM 1)   9-11    y_v of lanes 0, 1, 2, one entry each
                             14-16   y_p of lanes 0, 1, 2
                             17-19   y_r of lanes 0, 1, 2
bias columns (RAM 0)         10      bias diagonal with noise
J columns and T rows         9       word 2: y_v(0), y_v(1)
(RAM 0)                      10      word 4: y_v(2)
                             14      word 3: y_p(0), y_p(1)
                             16      word 0: y_r(0), y_r(1)
                             17      word 1: y_r(2), y_p(2)
T rows only (RAM 0)          5       word 7 copied from the read register
                             11, 12  words 5 and 6 copied
===========================  ======  =======================================

Each result is written at most seven cycles after its last product enters the
operand stage, which is nine cycles after the read that fed it. Reads and
writes of one RAM never share a cycle, and an assertion in the sequencer
checks this and the nine-cycle distance between a write and a later read of
the same word.

The passes need little turnaround. The six Jacobian columns lie between the
last bias column and the first row of T, so pass 2 starts right after pass 1.
The last writes of pass 2 into RAM 0 overlap the first reads of the next
sample, so we leave a gap of 7 cycles there. The coefficients of the next
sample are loaded in that gap.

* A sample takes 30 columns of 13 cycles and the gap: 30 x 13 + 7 = 397
  cycles.
* With three lanes that is 3 x 397 = 1,191 lane-cycles a sample, of which
  3 x 390 = 1,170 carry products.
* A window of 256 samples takes 256 x 397 = 101,632 cycles, plus about 30
  cycles before the first sample starts and 184 cycles of factor read-out:
  101,849 cycles from the first sample request to ``factor_done`` in
  simulation.

MAC lane stages
---------------

The estimates use slow-corner library delays of about 0.3 ns for a
full-adder level or a four-input mux, 0.2 ns a level for the 48-bit
carry-lookahead adder, 0.3 ns clock to output and 0.1 ns setup.

==========  =====================================================  ==========
Stage       Logic                                                  Estimate
==========  =====================================================  ==========
read        SRAM access into the read register                     SRAM
operand     operand select (10 inputs) and coefficient select      3.2 ns
            (13 inputs), Booth recoding and selection, three
            carry-save levels from 13 rows to 4
product     two carry-save levels, 48-bit adder                    2.8 ns
accumulate  49-bit add, overflow test, saturation to 48 bits       2.7 ns
round       source select, addend add, half-even rounding,         2.7 ns
            saturation to 24 bits
write       result select, noise add and saturation into the       SRAM
            SRAM inputs
==========  =====================================================  ==========

The operand stage is the tightest. Every other stage lies within 0.5 ns of it
by this estimate.

Windows and factors
-------------------

A live window is a run of consecutive samples of the window length set in
``WINDOW_LENGTH``. Live integration starts at the first sample written after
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

Ring buffer
-----------

Sample n is stored at address n mod 256, its gyro axes in
``u_sample_ram_gyro`` and its accelerometer axes in ``u_sample_ram_accel``.
An accepted sample waits in the port's holding register until its write is
made. The write is made in a cycle in which the window control issues no read
and the protection rule allows it. A read and a write in the same cycle are
ordered read first, so the write waits. ``imu_ready`` is a register that is low
while the holding register is full, so it is low in the cycle after every
transfer and rises in the cycle after the write. The holding register loads on
every cycle in which ``imu_ready`` is high, so ``imu_valid`` only decides whether
it counts as full.

A read is issued by the window control (cycle 0) and delivered to the
preintegrator three cycles later.

=====  ===========================================================
Cycle  Step
=====  ===========================================================
0      ``sample_read``, RAM address and enable
1      RAM access
2      read registers at the RAM outputs, then the bias correction
       dg_i = sat24(g_i x 2^8 - bg_i) and da_i likewise
3      corrected sample registers, ``sample_valid``, ``window_first``,
       ``window_last``
=====  ===========================================================

A protected run starts at sample s and extends to the newest sample. The open
live window is such a run from its first sample for as long as it is open, and
a reintegration from its first sample until its factor has been written. The
write of sample n replaces sample n - 256, so it is allowed only if
(n - s) mod 2^32 < 256 for every active run. The check is made on the write
itself, against the runs as they stand in that cycle. A sample that was
accepted into the holding register in the cycle a reintegration was taken is
therefore checked against the new run before it is written. The live run also
covers samples that arrive while integration waits for a factor slot while
``LIVE_ENABLE`` is 1, so a long stream stall holds the IMU port instead of
losing samples.

A reintegration command is checked in the cycle it is taken, with

    back = (SAMPLE_COUNT - 1 - REINT_END) mod 2^32

and it is accepted iff 1 <= N <= 256 and back + N <= STORED_SAMPLES, where N is
``REINT_LENGTH``. A ring write in the same cycle counts as done, so
``SAMPLE_COUNT`` and ``STORED_SAMPLES`` are taken after it. Because the write is
decided late in the cycle, both outcomes are prepared and the write selects
one. With d = SAMPLE_COUNT - REINT_END the rule becomes
1 <= d <= STORED_SAMPLES - N + 1, which needs one 32-bit subtraction and a
10-bit comparison.

Window control
--------------

The window control runs one window at a time through the preintegrator. A
window is a live window, a reintegration or a replay of a live window.

==================  ================================================================
State               Meaning
==================  ================================================================
``WINDOW_IDLE``     no window in the engine
``WINDOW_RUN``      samples of the current window are issued as they become
                    available and the preintegrator requests them
``WINDOW_DRAIN``    the last sample is issued; wait for ``window_done``
``FACTOR_WAIT``     wait for a free slot and ``engine_idle``, then ``factor_start``
``FACTOR_PACK``     wait for ``factor_done``
==================  ================================================================

A sample is available when its number differs from ``SAMPLE_COUNT``. The
window's first sample is issued with ``window_first``, and the count of samples
(``WINDOW_LENGTH`` for a live window, N for a reintegration) is loaded at that
issue. The sample boundary is a cycle in which ``engine_idle`` is high and no
sample was issued in the four cycles before, so a sample on its way through the
read pipeline counts as in flight.

* A live window opens when ``LIVE_ENABLE`` is set and none is open. Its first
  sample is the next one written. After its factor is packed the next live
  window starts with the following sample.
* A ``START_REINTEGRATION`` command is recorded at once. While it waits, no
  further sample of the current window is issued. It is taken at the next
  sample boundary in ``WINDOW_IDLE`` or ``WINDOW_RUN``. A window whose last
  sample has been issued is finished and packed first.
* An accepted command replaces the window in the engine. A live window loses
  its partial state, keeps its protection and is replayed from its first sample
  once the reintegration's factor is packed. A command that arrives while
  another one waits or runs is rejected and sets ``REJECTED``.
* When ``LIVE_ENABLE`` is cleared, issue stops and the open live window is
  discarded at the next sample boundary, or at once if it is not in the engine.
  A window whose last sample has already been issued is packed.

The parameters pass through three sets:

=======  ==================  ===============================  ==================================
Set      Held in             Loaded                           Used by
=======  ==================  ===============================  ==================================
shadow   register file       register writes to 0x10 to 0x1D  register reads
pending  register file       ``COMMIT``, all at once          the next window to start
working  window control      at the issue of every window's   preintegrator, ingress biases
                             first sample
=======  ==================  ===============================  ==================================

A commit and a window start in the same cycle give the window the pending set
from before the commit. Each set has its own clock gate, as do the control and
window registers. The gates of the register file are held open during reset,
so that the groups also reset when a simulation starts with the reset already
low.

``SAMPLE_CYCLES`` takes the largest distance between the ``sample_begin`` pulses
of consecutive samples of a window, saturating at 0xFFFF, when the window's
``window_done`` arrives. ``WINDOW_CYCLES`` counts from the cycle in which an
accepted command is taken to the cycle in which the last word of its factor is
written, which is the second header word.

Factor buffer and stream
------------------------

Slot s (0 to 3) occupies words 128 x (s mod 2) to 128 x (s mod 2) + 127 of
``u_factor_ram_0`` for s < 2 and of ``u_factor_ram_1`` otherwise. The factor
writer fills slots in order. Each data word from the preintegrator goes to word
2 + index of the slot through one register stage. After ``factor_done`` the two
header words follow, word 0 and then word 1, and only then is the slot marked
ready, so the stream never reads a slot that is partly written. The sequence
number counts written factors from 0 after a core reset. A factor writer write
has priority over a stream read of the same RAM, and the read waits a cycle.

The stream reads its slot word by word. A read reaches the output FIFO after
three cycles: the RAM access, the read register at the RAM outputs, and the
mux between the two RAMs into the FIFO. The FIFO has five entries in front of
the output register. A read is issued only while the words in the FIFO plus the
reads in the two pipeline stages are fewer than five, so every word in the read
pipeline has a FIFO place waiting. Five entries also cover the loop from a FIFO
pop to the next issue, so the stream sends a word in every cycle while
``m_axis_tready`` is high, except that each factor writer write into the RAM
that the stream reads costs it a cycle.

The output register loads from the FIFO when ``m_axis_tvalid`` is low or
``m_axis_tready`` is high. ``m_axis_tready`` drives that load enable directly, so
a word taken at an edge is replaced at the same edge and never sent twice. A
slot is freed when its word 91, which carries ``m_axis_tlast``, is taken.
``SLOTS_FULL`` reads 1 while all four slots hold finished factors.

Clocks and resets
-----------------

The block has two clock domains. The register port front end is the only logic
in ``reg_clk``, and everything else, the register file included, is in ``clk``.

===========  ========  ===================================================================
Clock        Period    Contents
===========  ========  ===================================================================
``clk``      7.30 ns   register file, ingress, window control, preintegrator, factor
                       writer, stream, feature pipe, clk half of the register port
``reg_clk``  20.0 ns   request capture and held fields, acknowledge synchronizer,
                       ``reg_ack`` and ``reg_rdata`` registers
===========  ========  ===================================================================

Each domain has a reset synchronizer of two flops that asserts asynchronously
and releases on the second rising edge. ``u_reset_core`` takes ``rst_n`` and
resets the ``clk`` domain. ``u_reset_reg`` takes ``rst_n`` and ``reg_rst_n``
combined by an AND gate, so the ``reg_clk`` front end is held by either reset.
In scan mode (``scan_mode`` = 1) both synchronizers pass their raw input, so
the tester drives every reset directly.

Each reset is carried into the handshake logic of the other domain:

* ``rst_n`` reaches the ``reg_clk`` side through the AND gate in front of
  ``u_reset_reg``. It is asserted there asynchronously and released on
  ``reg_clk``, so ``reg_ack`` falls at once when ``rst_n`` falls.
* The ``reg_clk`` reset reaches the ``clk`` side through a plain two-flop
  synchronizer (``u_port_reset_sync``), for assertion and release alike. Its
  output clears the ``clk``-side acknowledge on a clock edge. We do not use an
  asynchronous clear there, because the register file's write enable is formed
  from that state, and an enable that changes between edges could corrupt a
  configuration register.

The two valid flops of the feature pipe take the synchronized core reset like
every other flop in ``clk``. Features offered during the reset and in the first
cycles after its release are dropped, as the interface specification states.

The minimum reset length follows from the one reset that must be seen by the
other clock while it is asserted. ``reg_rst_n`` reaches the ``clk`` side after
two synchronizer stages and clears the acknowledge on the next edge. With one
more period for a metastable first stage that is 4 x 7.30 ns = 29.2 ns.
``rst_n`` needs no clock edge in either domain, since it clears both
asynchronously. The requester is reset with ``reg_rst_n`` and must lower
``reg_req`` while it is asserted. A requester that synchronizes its reset as
this block does needs two stages and one edge of ``reg_clk`` for that, plus one
period for metastability, 4 x 20.0 ns = 80 ns. We therefore ask for at least
100 ns on each reset, five ``reg_clk`` periods.

Register port crossing
----------------------

A transfer crosses by a four-phase handshake between a ``request`` flop in
``reg_clk`` and an ``acknowledge`` flop in ``clk``:

1. In ``reg_clk``, when ``reg_req`` is high, no transfer is in progress and the
   synchronized acknowledge is low, ``reg_we``, ``reg_addr`` and ``reg_wdata``
   are copied into the held registers and ``request`` is set.
2. ``request`` passes ``u_request_sync`` into ``clk``. In the first cycle in
   which it is seen high, with the port out of reset and ``acknowledge`` low,
   the access is made: a write strobe goes to the register file with the held
   fields, and the register file's read data is loaded into the read hold
   register. ``acknowledge`` is set at the same edge.
3. ``acknowledge`` passes ``u_acknowledge_sync`` into ``reg_clk``. When it is
   seen high, ``request`` is cleared, ``reg_ack`` is set and ``reg_rdata`` is
   loaded from the read hold register.
4. The ``clk`` side sees ``request`` low and clears ``acknowledge``.
5. ``reg_ack`` falls in the cycle after ``reg_req`` is seen low. A new request
   waits in step 1 until the synchronized acknowledge is low again.

Only ``request``, ``acknowledge``, ``reg_ack``, ``reg_rdata`` and the
synchronizers are reset. The held write flag, address and data and the read
hold register have no reset, so a reset on either side never changes data that
the other side may be sampling.

==========================  ==============  =====================================
Signal                      Direction       Crossing
==========================  ==============  =====================================
``request``                 reg_clk to clk  two-flop synchronizer
``acknowledge``             clk to reg_clk  two-flop synchronizer
reg_clk reset               reg_clk to clk  two-flop synchronizer
held write flag, address,   reg_clk to clk  held data, used only in the access
data                                        cycle that the synchronized request
                                            starts
read hold register          clk to reg_clk  held data, sampled only after the
                                            synchronized acknowledge is seen
==========================  ==============  =====================================

From ``reg_req`` rising to ``reg_ack`` rising takes one ``reg_clk`` cycle to
capture, at most four ``clk`` cycles (29.2 ns, under two ``reg_clk`` cycles) for
the request synchronizer and the access, two ``reg_clk`` cycles for the
acknowledge synchronizer and one for ``reg_ack``, six cycles in all. The
simulations measured six at every clock phase, within the 12 of the interface
specification.

The outcome of a reset alone in each phase is listed below. The phases are
those of the interface specification (section Register port). Both resets
together behave as ``rst_n`` alone, except that the requester is reset as well.

=====================  ========================================  ========================================
Phase                  ``reg_rst_n`` alone                       ``rst_n`` alone
=====================  ========================================  ========================================
1, request raised      Performed once if the request was seen    The access, if made, is undone by the
                       on the ``clk`` side before the            reset. ``reg_req`` is still high, so the
                       synchronized reset, otherwise not at      transfer is made exactly once after
                       all. ``reg_ack`` stays low.               both sides leave reset.
2, access made         Performed once. ``reg_ack`` never rises   As in phase 1.
                       and the requester, reset too, reads
                       ``STATUS`` to find out.
3, ``reg_ack`` high    ``reg_ack`` falls. Nothing is repeated.   ``reg_ack`` falls at once. A request
                                                                 still high at release is taken as a new
                                                                 request and made once.
4, return to zero      No access is pending. The next request    As for ``reg_rst_n``.
                       waits until both sides are out of reset.
=====================  ========================================  ========================================

Sizing
------

The plan estimated 32,000 cells, about half of them in four lanes. The
synthesized design is the planned size from here on: 56,193 cells, that is
47,794 logic cells and 8,399 registers without buffers and ties (59,839 with
them), with ``NUM_LANES`` at 3. The counts below come from the synthesis of
the signed-off netlist (slow corner, registers kept, run S4). Synthesis
optimizes across module borders, so the split is approximate.

=================================  ========  ======  ==========  =======
Unit                               Estimate  Logic   Registers   Total
=================================  ========  ======  ==========  =======
SO(3) exponential (3 multipliers)  8,000     17,548  1,854       19,402
delta-state unit                   3,000     6,201   1,079       7,280
MAC lane, each of three            4,000     4,679   804         5,483
MAC array broadcast                          417     0           417
sequencer and covariance RAM hub   1,200     2,561   337         2,898
preintegrator glue                           1,094   97          1,191
ingress                            1,500     988     388         1,376
register port and file             1,500     1,450   840         2,290
window control                               1,022   586         1,608
factor writer and stream           1,500     1,230   544         1,774
feature pipe                       300       0       258         258
reset synchronizers                          0       4           4
top-level glue                               1,246   0           1,246
total                              32,000    47,794  8,399       56,193
=================================  ========  ======  ==========  =======

The lane logic is the mean of the three lanes (4,670, 4,668 and 4,699). The
causes of the differences, unit by unit:

* Exponential, 11,400 over. Each of the three two-stage 24 x 24 multipliers
  takes about 2,700 cells (Booth rows, the reduction tree and a 48-bit
  adder), so the multipliers alone use the whole estimate. The exact sums
  then need rounding adders of up to 53 bits beside them, and 1,134 registers
  hold the stage table's intermediate values.
* Delta state, 4,300 over. Its time-shared multiplier is a further 2,700
  cells, and the 57 products of a sample are accumulated exactly and rounded
  into nine rotation, three velocity and three position entries. 1,079
  registers hold R, v, p and the coefficient blocks that the lanes load.
* MAC lane, 1,500 over each. The multiplier is again about 2,700 cells. The
  saturating 48-bit accumulator, the half-even rounding, the 10-input operand
  select and 12 coefficient registers of 24 bits (288 of the 804 registers)
  take the rest. Three lanes in place of four keep the array at 16,449 cells,
  near the 16,000 of the plan.
* Sequencer and covariance RAM hub, 1,700 over. The write-back selects and
  masks in front of the two covariance RAMs (929 cells in their wrappers) were
  not in the estimate.
* Register port and file, 800 over. The shadow and pending parameter sets are
  726 flops.
* Window control, 1,600 and not estimated. It holds the working parameter
  copy (336 flops) and the ring buffer's protection compares.
* Factor writer and stream, 300 over, mostly the five-entry output FIFO.
* Ingress and the feature pipe are within their estimates. The glue of the
  top level and of the preintegrator (2,437 cells) was not estimated.

Each further lane would add about 5,500 cells. Three lanes give the count
nearest 32,000 within the accepted range of 3 to 5, and three is also the
count that the schedule uses, one lane for each row of a three-row block, so
``NUM_LANES`` is 3. Nothing was added or removed to approach the estimate.

Release 1.1 adds 26 clock gates with their enable logic, four enable flops,
and a load condition on the bias correction and the feature pipe's second
stage, which loaded in every cycle before. Its synthesis (run S9) gives 56,750
cells without buffers and ties, 48,347 logic cells and 8,403 registers, and
60,099 cells with them. The feature pipe grew by 258 cells and the ingress by
165 (the two load conditions), the preintegrator by 164 and the window control
by 24 (gates and enables), and the top level's glue shrank by 65. The planned
size is 56,750 cells from release 1.1 on.

Release 1.2 adds the memory test and the gate observation flops. Its
synthesis gives 60,869 cells without buffers and ties, 51,712 logic cells and
9,157 registers, and 64,087 cells with them (run S11), 4,119 more than
release 1.1.

========================================  ======  ==========  =======
Added in release 1.2                      Logic   Registers   Total
========================================  ======  ==========  =======
memory-test controller ``u_memory_test``  916     429         1,345
six collars and ``read_done`` flops       1,561   276         1,837
observation flop of each of 43 gates      0       43          43
register file (memory-test registers)     39      26          65
========================================  ======  ==========  =======

The collars are counted as the growth of the six wrappers, less the 288
read-register flops that moved in from their units. The rest, about 830
cells, is synthesis noise in unchanged units. The layout adds the
``scan_en`` tree's 1,316 buffers.

Release 1.3 leaves release 1.2's synthesized logic as it is. The ECO adds
cells to the routed layout (section ECO stage). In the ECO stage run of commit
514c2c0 it added 605:

=====================  =====  ====================================================
Cell                   Count  Use
=====================  =====  ====================================================
``sg13g2_xor2_1``      274    fold gates
``sg13g2_mux2_1``      288    read register input, one for each bit
``sg13g2_buf_4``       43     ``scan_mode`` tree: one root, six branches and 36
                              leaves of up to 8 selects
``sg13g2_antennanp``   0      antenna diodes
total                  605
=====================  =====  ====================================================

The fold gates, multiplexers and buffers follow from the fold table and do not
depend on the route. The diodes do, and that run needed none. The ECO's goal
is at most 1,000 added cells.

Release 1.4 adds no cell. Its timing ECO gives nine combinational cells of
release 1.3's layout another drive strength on the paths that fail at
150 MHz, and five of them take free sites beside them (section Speed grades
(release 1.4)). The antenna checks of that ECO found no violation, so it
added no diode, and the count stays at release 1.3's.

Memories
--------

Six ``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros (596.48 x 118.78 um, pins on
Metal2 along one long edge, Metal1 to Metal4 blocked) sit behind the
``sram_256x48`` wrapper, which also holds the macro's read register and its
memory-test collar (section Memory test).

.. list-table::
   :header-rows: 1

   * - Instance
     - Use
     - Place and orientation
   * - ``u_sample_ram_gyro``, ``u_sample_ram_accel``
     - ring buffer of raw samples, one sample per address
     - south-west and south-east corners, pins facing north
   * - ``u_cov_ram_0``, ``u_cov_ram_1``
     - S, J, T, two entries per word, ping-pong between passes
     - centre, a facing pair; ``u_cov_ram_1`` above with pins facing south
   * - ``u_factor_ram_0``, ``u_factor_ram_1``
     - four factor slots, two per macro
     - north-west and north-east corners, pins facing south

Read access at the slow corner is about 5.3 ns of the 7.30 ns period, so every
read is captured in a register at the macro's outputs with no logic in between.
A mux between the two RAMs of a pair is in the following stage. Release 1.3
puts one multiplexer between the outputs and the read register, which selects
``A_DOUT`` outside scan mode (section Observation of the SRAM inputs (release
1.3)).

Memory test
-----------

Release 1.2 adds a built-in test of the six SRAM arrays. One controller,
``u_memory_test`` in ``clk``, runs March C- on all six macros in parallel
through each macro's own test port, and a collar beside every macro drives that
port and checks what the macro reads back. The test is started and read through
the register port (interface specification, section Memory test). It destroys
the contents of every SRAM, so it runs only while the integration path is idle,
and it leaves the ring buffer and the factor slots empty.

The test must run with ``scan_mode`` at 0. While ``scan_mode`` is 1 each
collar holds ``A_BIST_EN`` low, so a test reaches no array and makes no
compare: it ends with ``DONE`` and no fail bit, and its signature, 0x80BEEECC,
differs from the healthy one, 0xA44E0E29, which still rejects the part.

Macros are numbered in the status registers as follows.

======  ========================================
Number  Instance
======  ========================================
0       ``u_ingress.u_sample_ram_gyro``
1       ``u_ingress.u_sample_ram_accel``
2       ``u_preintegrator.u_cov_ram_0``
3       ``u_preintegrator.u_cov_ram_1``
4       ``u_factor_writer.u_factor_ram_0``
5       ``u_factor_writer.u_factor_ram_1``
======  ========================================

Wrapper and collar
~~~~~~~~~~~~~~~~~~

The ``sram_256x48`` wrapper holds the macro, the macro's read register with its
clock gate, and the collar ``u_collar``. ``A_BIST_CLK`` takes the same net as
``A_CLK``, so both ports are clocked from the macro's early tap, and ``A_DLY``
is tied to 1. The functional inputs (``A_MEN``, ``A_WEN``, ``A_REN``,
``A_ADDR``, ``A_DIN``, ``A_BM``) are driven exactly as in release 1.1, with no
new logic and no new load, because the tightest paths of the block end there.
Release 1.3 adds one tap to each of these nets, to each tie net and to the
net on ``A_BIST_EN`` (section Observation of the SRAM inputs (release 1.3)).
``A_BIST_EN`` comes from the collar's enable flop and not from ``scan_mode``,
and it is held low while ``scan_mode`` is 1, so scan shift and capture never
hand a macro to its test port, whose datasheet allows no access next to an
``A_BIST_EN`` edge.

The read register (``read_register``, 48 flops) moved into the wrapper from
the units that own the macros. Its gate opens on ``read_done``, a flop that
holds, one cycle late, the read that the macro performs on either port. The
functional half is the unit's own read strobe, as in release 1.1 (for the
covariance RAMs the enable and not write, for the others the read request), and
the test half is the collar's registered test enable, memory enable and read.
A functional read never meets an active test port, because the test starts
only with the integration path idle. The units read the register as before,
and its timing is unchanged.

The collar registers each command from the controller next to the macro's
pins. The command register holds the test port's enable, memory enable, write,
read and address, and the data and mask already expanded into one value for
the even bits and one for the odd bits, so the 48 data and 48 mask pins are
driven from four flops through buffers. The expected value of a read travels
two more stages beside the read, and the collar compares it with the read
register in the cycle after that register was loaded. The comparator takes the
read register through 48 AND gates of its own (``sg13g2_and2_1``), whose other
input is the collar's compare enable, a flop that is high only while a test
runs. The loads on the covariance broadcast don't grow, and in functional use
the comparator and the fold don't switch. The collar returns a fail bit and a
16-bit fold of the read word (bits 15:0 xor 31:16 xor 47:32) in a register.

Controller
~~~~~~~~~~

The controller broadcasts one command a cycle from its command register. A
command reaches the macro pins two cycles after the controller issues it, and
the fail bit and fold of a read are back in the controller's return register
five cycles after the read was issued. All six collars have the same depth, so
the sequence at every macro is the controller's sequence, delayed by two
cycles. The controller and each collar sit behind their own clock gate, whose
enable is a flop of the controller that is set when a test is accepted and
cleared when it has finished, so the workload's power does not change.

The test is one sequence of 13 steps, one operation a cycle with no gap
between steps. Addresses count up (⇑) from 0 to 255 or down (⇓) from 255 to
0. In a step with several operations, all of them are done at one address
before the next address.

====  ==========  =======  ===============================  ==========
Step  Background  Order    Operations at each address       Operations
====  ==========  =======  ===============================  ==========
0     solid       ⇑        w0                               256
1     solid       ⇑        r0, w1                           512
2     solid       ⇑        r1, w0                           512
3     solid       ⇓        r0, w1                           512
4     solid       ⇓        r1, w0                           512
5     solid       ⇑        r0                               256
6-11  checker     as 0-5   as 0-5                           2,560
12    mask        ⇑        w1 under M, w0 under not M, rM   768
====  ==========  =======  ===============================  ==========

The 5,888 operations are numbered from 0 in the order of the table. The
data of ``0`` at address ``a``, bit ``i``, is 0 with the solid background and
``a[0] xor i[0]`` with the checkerboard, and ``1`` is its inverse. Every write
of steps 0 to 11 writes all 48 bits. Step 12 starts from the checkerboard that
step 11 read and checks the bit mask: at each address it writes all ones under
the mask M = not checkerboard(a), then all zeros under not M, and reads M back.
A mask bit stuck at 0 leaves the checkerboard, which is not M, and a mask that
writes every bit leaves all zeros, so both are found at every address.

The command word of an operation, which also enters the signature, is 16 bits:

=======  ==========================================================
Bits     Field
=======  ==========================================================
7:0      address
9:8      operation: 01 write, 10 read
10       data value (the march's 0 or 1)
11       background: 0 solid, 1 checkerboard
13:12    mask: 00 all bits, 01 not checkerboard(a), 10 checkerboard(a)
15:14    0
=======  ==========================================================

Step 12's writes are coded with the solid background and data 1 then 0, and
its read with the checkerboard and data 1.

Signature and first failure
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two 32-bit multiple-input shift registers (MISR) compress the test. Each
starts at 0xFFFFFFFF and steps as

    s' = (s << 1) xor (s[31] ? 0x04C11DB7 : 0) xor w

The command MISR steps once for every operation in order, with w the command
word. The read MISR steps once for every read in order, with w = {f1 xor f3
xor f5, f0 xor f2 xor f4}, where fn is the fold of macro n's read word. The
signature is the xor of the two. The command MISR checks the order of the
steps, the backgrounds and the mask step end to end, and the read MISR every
word that was read. The model gives the signature for healthy memories.

Each fail bit is sticky. The first cycle with a fail bit set records the lowest
failing macro number, and the address, step and operation number of that read,
which a delay line beside the command pipeline keeps.

The self-check register flips one expected bit (``BIT``) of one macro
(``MACRO``) on the read of one address (``ADDRESS``) in one step (``STEP``).
The controller copies it when the test starts. On healthy memories that macro
fails first at that read, and the signature is unchanged, because the flip
acts on the comparison alone. The first read of address A is operation
256 + 2A in step 1, 1280 + 2(255 - A) in step 3, 3840 + 2(255 - A) in step 9
and 5120 + 3A + 2 in step 12. The model gives the operation for every step.
A step without reads (0 and 6) flips nothing.

Hand-over
~~~~~~~~~

The macro allows no access in the cycle before and the cycle after
``A_BIST_EN`` changes, with ``A_MEN`` and ``A_BIST_MEN`` both low. The
controller counts the sequence at the collars' depth:

#. The start is accepted only while the integration path is idle: live
   integration disabled and no live window open, no reintegration running or
   waiting, the preintegrator idle, no factor being written, no factor slot
   full and no stream word in flight (``m_axis_tvalid`` low). Otherwise it is
   refused and ``TEST_REFUSED`` is set.
#. From the cycle after acceptance ``imu_ready`` is held low. A sample taken in
   the acceptance cycle is written to the ring buffer as usual, and the
   controller waits until the IMU holding register is empty.
#. The controller then issues one idle command with ``A_BIST_EN`` low and one
   with it high, and the first write follows.
#. After the last read it issues one idle command with ``A_BIST_EN`` high and
   one with it low.
#. When the last collar has taken that command and the last read's result is
   back, the end of the test clears the ring buffer and the factor slots, and
   done, the status and ``MEMTEST_CYCLES`` are loaded in one cycle. Busy,
   ``imu_ready``, the acceptance of commands and the test's clock gates change
   only after that cycle.

While the test runs, reintegration commands are refused (``REJECTED``), a new
start is refused (``TEST_REFUSED``), and the feature bus, the register port and
``COMMIT`` work as usual. The whole test takes 5,895 cycles (43.0 us): one to
drain the holding register, one idle cycle with the test port enabled, the
5,888 operations, and five more for the two closing idle commands and the
last read's result. A sample that waits in the holding register adds one.

End of test and resets
~~~~~~~~~~~~~~~~~~~~~~

The end of the test leaves the block as after a core reset, with the
configuration registers kept: ``SAMPLE_COUNT`` and ``STORED_SAMPLES`` are 0,
the window control is idle with no live window open, the factor slots are
empty, and the slot pointers and the factor sequence number of the factor
writer and the stream are back at their reset values. The status bits
``REJECTED``, ``SATURATED`` and ``CORE_RESET`` keep their values. Of these
registers only the live window's first sample number (``live_first``) sits
behind a release 1.1 gate that opens only on its own loads, so the end-of-test
clear joins that gate's enable; the others are on the free clock. The clear
is the only synchronous clear of the block.

A core reset during the test aborts it. It clears the controller and the
collars asynchronously, so ``A_BIST_EN`` falls at once and every macro is
handed back to its functional port, but the contents of the SRAMs are then
undefined, because an asynchronous clear can't keep the idle cycles around
``A_BIST_EN``. The block leaves that reset as from any other, with an empty ring
buffer and empty slots. A register-port reset alone does not stop the test.

Timing budgets
--------------

All budgets are at the slow corner (1.08 V, 125 C) with 0.22 ns of setup
uncertainty and 5% OCV.

* SRAM read: 7.30 - 0.22 - 5.3 x 1.05 - 0.2 (capture setup) leaves about
  1.3 ns for the wire to the read register, plus the early SRAM clock of
  0.5 ns.
* Multiplier: a whole 24x24 product is about 5.9 ns of logic (Booth select
  1.2 ns, a 13-to-2 reduction 2.5 ns, a 48-bit adder 1.6 ns, with clock to
  output and setup), so each of its two stages holds about 3 ns. Light work
  (accumulate, round, saturate, pack) is merged into neighbouring stages, so
  every stage of a lane and of the exponential pipeline lands within 1.5 ns of
  the tightest stage's slack, SRAM access stages aside.
* Feature bus: pin to first stage 7.30 - 3.3 - 0.22 leaves about 3.7 ns; stage
  to stage about 6.5 ns for some 1.2 mm of buffered wire; last stage to pin
  about 3.7 ns.
* AXI4-Stream: ``m_axis_tready`` drives the load enable of the 50 flops of the
  output register, 7.30 - 3.65 - 0.22 leaves about 3.4 ns for a two-level
  enable tree and the mux. The output flops sit next to their pins.
* IMU port: 7.30 - 2.9 - 0.22 leaves about 4.2 ns from the pin to the holding
  register.
* Register port: 8 ns in and out of the 20 ns period, with the port registers
  at the south edge.
* Crossings between ``clk`` and ``reg_clk`` are bounded by
  ``set_max_delay -ignore_clock_latency`` of 7.3 ns, with
  ``set_false_path -hold`` on the same paths. Only the handshake's registers
  start such paths: ``request``, the held fields and the ``reg_clk`` reset
  into ``clk``, and ``acknowledge`` and the read hold register back.
* In the functional mode the asynchronous reset inputs get the same bound and
  no hold check. It reaches only the two synchronizers' flops and their scan
  bypass multiplexers. In scan shift the bypass hands the resets straight to
  every flop, and the tester holds them inactive, so the mode holds them at 1.

Floorplan
---------

The data flows from south to north: samples enter at the south edge, the
exponential pipeline and the delta-state unit sit above the sample RAMs, the
MAC array surrounds the covariance pair in the middle, and the factor writer and
AXI4-Stream port are at the top.

::

    north   [ factor_ram_0 ]   AXI pins, stream out   [ factor_ram_1 ]
                factor writer, feature pipe band (bus runs straight W to E)
            lanes              [ cov_ram_1  (pins S) ]        lanes
    west    lanes        hub: read registers, sequencer       lanes      east
    feat    lanes              [ cov_ram_0  (pins N) ]        lanes      feat
    in             exponential pipeline, delta-state                      out
    south   [ sample_ram_gyro ]  IMU, register, clock pins  [ sample_ram_accel ]

* The covariance RAMs face each other across a channel of about 150 um that
  holds registers only: both read registers, the write-back data, mask,
  address and control registers, and the cloned select and write-enable
  registers. The sequencer's schedule logic sits just north of
  ``u_cov_ram_1``. Operands are broadcast sideways along the channel, so no
  per-cycle path crosses an SRAM.
* The feature bus runs straight across the band north of the covariance pair
  on Metal5 and Metal3. Its first stage sits within about 300 um of the west
  edge and its second within about 300 um of the east edge.
* The memory-test collars of the four corner macros sit by guides in a
  40 um strip beyond their read registers, so the 48 data and mask pins of
  each test port are driven from a few flops over short wires. The collars of
  the covariance pair are left to the placer, because the middle of the
  channel holds the write-back registers, and they settle at the channel. The
  controller sits by a guide west of the covariance pair at the channel's
  height, so its broadcast and return wires to the corner macros are 1.2 to
  1.9 mm long, well inside one cycle with repeaters.
* Macros have a 20 um halo. Soft blockages cover the mouths of the channels
  beside the SRAMs.
* Signals route on Metal1 to Metal5. TopMetal2 belongs to the chip.

Only the SRAMs, the capture registers, the feature stages, the sequencer and
the memory-test controller are placed by guides; the placer puts the other units. In release 1.1 (run
S9) it put the delta-state unit north of the covariance pair and the three
lanes east of it, where release 1.0 had them west.

Outline
~~~~~~~

The RTL was frozen at commit d7c2454, and the outline with it. Commit 0b51edc
later declared eleven register arrays of the lanes and the sequencer as packed
arrays, so that their bits keep one name through synthesis. Their function is
unchanged, and so is the outline. The core holds
the synthesized cells with scan flops (1,029,013 um2) and the six SRAMs
(425,099 um2) at 53% utilization, in a rectangle 1.6 times as wide as it is
tall, with margins of 10.08 um at the sides and 11.34 um at top and bottom.
Rounded up to the site and row grid, that gives:

=============  ========================  ============
Outline        Width x height            Area
=============  ========================  ============
die            2,123.52 x 1,326.78 um    2.817 mm2
core           2,103.36 x 1,304.10 um    2.743 mm2
=============  ========================  ============

The starting utilization is 52.9%. Clock tree, repair and cloning bring it to
56.2% after routing (run S4). The plan had estimated 600,000 um2 of cells and a die of
about 1,760 x 1,100 um; the larger exponential and delta-state units explain
the difference (section Sizing).

Power grid
----------

Metal1 follow-pins carry the rows, with Metal5 horizontal and TopMetal1 vertical
straps above. The block's supply pins are the TopMetal1 straps, which the
chip's TopMetal2 feeds. Every SRAM has its own macro grid of Metal5 straps at a
pitch of 30 um or less, tied to TopMetal1 and placed by the macro's orientation
so that they cross the ``VDD!`` band (38.8 um next to the pin edge), the
``VDDARRAY!`` band (73.3 um at the far side) and ``VSS!``.

The plan sized the grid for an estimated 40 mW. Release 1.0 drew more, so the
grid was derived from what was measured on the workload (run S4, same activity
at every corner). Release 1.1 draws less (run S9):

==========  =======  ==========  ==========  ==========
Corner      Supply   Power, S4   Power, S9   Current, S9
==========  =======  ==========  ==========  ==========
typical     1.20 V   59.3 mW     41.5 mW     34.6 mA
slow        1.08 V   48.6 mW     34.3 mW     31.8 mA
fast        1.32 V   72.5 mW     50.8 mW     38.5 mA
==========  =======  ==========  ==========  ==========

TopMetal1 straps of 2.2 um at a pitch of 100.8 um, 21 a rail, carry the
current across the block, and Metal5 straps of 1.2 um every 26 rows (98.3 um)
spread it over the rows. With the chip feeding each TopMetal1 strap only at
its two ends, the sign-off's static analysis at the typical corner gives a
worst drop of 10.1 mV (0.84%) at 49.4 mA, so the grid acts as about 0.20 ohm
from the feed points to the worst row. At the fast corner's 54.9 mA the same
grid drops about 11.2 mV, 0.85% of 1.32 V, and less in practice, because the
metal's resistance falls at low temperature. The specification's limit of 3%
on each rail is 36 mV at 1.20 V. The chip's own drop in TopMetal2 adds to the
block's, so we keep the 100.8 um pitch and leave the chip over 2% of the 3%.
Half as many TopMetal1 straps would roughly double the block's drop, which
would still meet its limit but leave the chip less than that.

Release 1.1 gates the holding registers (section Clock tree, clock gating and
scan). At its 34.6 mA the sign-off gives a worst drop of 6.2 mV (0.52%) on
``VDD`` and 5.8 mV (0.48%) on ``VSS`` at the typical corner (run S9), and the
grid stays as it is. The SRAMs' ``VDDARRAY!`` pins are on ``VDD``.

Clock tree, clock gating and scan
---------------------------------

* ``clk`` enters at the south edge. Leaf clusters hold at most 8 sinks, the
  kit's fanout limit. The six SRAM clock pins are clocked 0.5 to 1.0 ns ahead of
  the register tree's mean, which gives the read paths room and eases hold at
  the SRAM inputs (0.85 to 1.4 ns of hold at the slow corner); hold buffers make
  up the rest.
* Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper
  with the test enable tied to ``scan_en``: one for each lane, the exponential
  pipeline, the delta-state unit and the factor writer, and one for each group
  of configuration registers. Release 1.1 adds the holding-register gates of
  the next list.
* Full scan: flops are swapped for scan flops after the floorplan and stitched
  by location after the first global placement, 8 chains in ``clk`` and 1 in
  ``reg_clk``. No chain mixes clocks and none ends on a synchronizer's first
  stage. ``scan_mode`` bypasses the reset synchronizers so that the tester
  controls every reset, and ``scan_en`` has its own buffer tree.
* ``scan_en`` is buffered by a planned tree, built by the flow after placement
  and kept out of repair: one buffer next to the pin, then branches by region,
  each buffer with at most 8 loads placed at the centre of its loads. It
  reaches every scan flop's ``SCE`` and every clock gate's test enable in at
  most 7 cells. The floorplan check fails a deeper tree. Its depth and
  insertion delay at each corner are given under Scan capture.
* Every clock gate drives one scan flop of its own (``gate_observed`` in the
  ``clock_gate`` wrapper) whose input is its own output xor ``scan_mode``. In
  functional use it holds its value. In capture it toggles on every pulse of
  the gated clock, so a gate that pulses when its enable is low, from an
  enable net, the gate's enable pin or its latch stuck at 1, shows in the
  captured state, and so does a gate that never opens. No gated register can
  show such a fault, because each keeps its own load condition.
* Registers in the lanes and the sequencer that drive more than 24 loads after
  placement are cloned. The list of cloned registers with their loads is a
  hand-off report, and equivalence must hold after cloning.

Holding-register gates
~~~~~~~~~~~~~~~~~~~~~~

A flop that is clocked while it holds its value draws about 5 uW at the
typical corner, and its share of the leaf tree about 2 uW more (run S5). Most
registers outside the lanes' pipeline stages load in a small fraction of the
cycles, so release 1.1 puts each such group behind a gate of its own. The rules
for every gate:

* A register keeps its load condition in logic, and the gate opens whenever
  that condition can be true, so the gate only stops clocks that load nothing.
  The SRAM read registers are the exception: they take the RAM outputs
  straight, with no logic in front, and load on every edge of their gated
  clock.
* The enable comes from registered state, never straight from an input port,
  and every flop behind it has a known enable after reset. A register that
  must change during reset or just after its release is not gated.
* The enable path is timed to the gate's clock pin, about 0.45 ns ahead of
  the flops at the slow corner, with the margins of every other path.
* The lanes' pipeline stages, their tag flops, the accumulator and the step
  operand stay on the lane gate, which is open in 98.9% of the cycles. A stage
  that stopped with a valid tag would add its product again.
* Each SRAM's read register loads only in the cycle after a read of that
  macro, whichever unit asked for it. The macro's output changes only on a
  read (its read enable is low during a write), so the register holds the
  same value in every cycle as a register that loads always.
* The stream's data gate opens for a word in the read pipeline or the FIFO.
  ``m_axis_tvalid`` and ``m_axis_tlast`` stay on the free clock and
  ``m_axis_tready`` only on the output register's load enable, so a taken last
  word always clears ``m_axis_tvalid``.

Duty is the fraction of the workload's cycles in which the enable is high, read
from the activity of the sign-off's power run on release 1.0 (S5 layout). The
saving is about 7 uW for each flop in each cycle that the gate stays closed.

===================  =========================  =====  ===================================  =====  ========
Gate                 Registers                  Flops  Enable                               Duty   Saving
===================  =========================  =====  ===================================  =====  ========
lane coefficient     12 coefficient words       288    ``load_coefficients``                0.25%  2.0 mW
lane hold            three hold words           72     any ``hold_load`` bit                7.5%   0.47 mW
lane addend          velocity, position addend  48     ``capture_velocity`` or              15%    0.29 mW
                                                       ``capture_position``
lane result          three results              72     velocity or rotation round tag,      22%    0.39 mW
                                                       position accumulate tag
covariance read (2)  read register of each RAM  96     that RAM's read, one cycle later     43%,   0.46 mW
                                                                                            20%
sample read (2)      gyro, accel read           96     ``read_stage_one``                   0.25%  0.67 mW
bias correction      corrected sample           144    ``read_stage_two``                   0.25%  1.0 mW
factor read (2)      stream read registers      96     that RAM's read, one cycle later     0.3%   0.67 mW
stream data          FIFO, ``m_axis_tdata``     293    word in read stage two or FIFO       0.3%   2.0 mW
feature stage two    second data stage          128    ``stage_one_valid``                  50%    0.45 mW
IMU holding          ``hold_data``              96     ``imu_ready``                        56%    0.30 mW
reintegration        first sample and length    41     command taken                        0%     0.29 mW
command
window counter       ``window_counter``         32     command taken or reintegration       44%    0.13 mW
                                                       running
report               window and sample cycles   64     factor written, window done, first   0.5%   0.45 mW
                                                       issue, sample begin
live window          ``live_first``             32     live start or factor packing         2%     0.22 mW
===================  =========================  =====  ===================================  =====  ========

The lane rows count once for each of the three lanes, which gives 9.5 mW for
the lanes and about 16 mW in all, so the estimate for release 1.1 is 42 to
44 mW. The feature pipe's first stage stays on the free clock because its only
valid is the input port, and the second stage's gate also stops the output
repeaters from switching while ``feat_out_valid`` is low. The sequencer's
schedule state advances in every cycle of a sample, so it is not gated. Larger
leaf clusters are no lever, because the sign-off holds clock nets to the kit's
fanout of 8. The schedule's repeated SRAM reads (about 0.4 mW) are not removed
in this release.

Every gate takes ``clk`` itself, never the output of another gate. Every
enable is decoded from flops with an asynchronous reset, and no enable source
sits behind the gate that it drives. The gated registers have an asynchronous
reset or none. The only synchronous clear behind a gate is the memory test's
clear of ``live_first``, which is in that gate's enable.

Measured on the layout of release 1.1 (run S9), the block draws 41.5 mW, 17.6
mW less than release 1.0. The lane gates saved 9.1 mW, the SRAM read and
correction gates 3.7 mW, the stream 1.5 mW, the feature pipe 1.5 mW and the
window control with the IMU holding register 1.2 mW, on builds that still had
an enable multiplexer in front of each SRAM read register (one build for each
step, run record S9). The duties of the table held on the workload except the lane
hold gate's, which is open in 22% of the cycles against 7.5%, because the
three ``hold_load`` bits load in different cycles.

Sign-off modes
--------------

=======  ==========================  =====================================
Mode     Clocks                      Case analysis
=======  ==========================  =====================================
func     ``clk`` 7.30 ns,            ``scan_en`` = 0, ``scan_mode`` = 0
         ``reg_clk`` 20.0 ns
shift    both 40 ns (25 MHz)         ``scan_en`` = 1, ``scan_mode`` = 1,
                                     ``rst_n`` = 1, ``reg_rst_n`` = 1
capture  both 40 ns (25 MHz)         ``scan_mode`` = 1, ``rst_n`` = 1,
                                     ``reg_rst_n`` = 1; ``scan_en`` free
=======  ==========================  =====================================

Uncertainty is 0.22 ns for setup and 0.05 ns for hold on every clock in every
mode. OCV is 5% early and late on cells and nets. Setup and hold are closed at
every corner in every mode.

Scan capture
~~~~~~~~~~~~

The ``capture`` mode times the launch and capture around a ``scan_en`` edge.
``scan_en`` is an input with the scan budgets (10 ns each way against the
mean clock arrival), so its tree to every ``SCE`` and every gate's test enable
is timed, and every functional path is timed at the tester's clock. The
crossings between ``clk`` and ``reg_clk`` keep their bounds
(``set_max_delay -ignore_clock_latency``) without a hold check, because the
capture procedure pulses one clock domain at a time. The pattern generator
must therefore either pulse ``clk`` and ``reg_clk`` in separate capture
cycles, or mask the flops that capture across domains (integration notes).
The reset ports are held at 1, as in ``shift``. Because ``scan_en`` reaches
both domains, the crossings' bounds and their removed hold checks start at the
handshake registers, and ``scan_en`` is timed against both clocks, which the
tester drives from the same edges.

The ``scan_en`` tree of the release layout (run S11) starts with a delay
cell (``sg13g2_dlygate4sd3_1``) and a ``sg13g2_buf_16`` at the pin, with four
levels of ``sg13g2_buf_4`` to ``sg13g2_buf_16`` below them, 1,341 cells in
all, each with at most 8 loads. Every one of the 9,358 ``SCE`` pins is 6 cells
from the port. In capture ``scan_en`` launches from the mean clock arrival of
either clock, and ``reg_clk``'s short tree puts its launch about 0.7 ns ahead
of ``clk``'s at the fast corner, so the late-clocked ``clk`` flops missed hold
by up to 0.05 ns without the delay cell (run I2). The delay shifts every
branch alike, out of the capture cycle's setup margin. The insertion from the
port is:

=======  ===============  ===============
Corner   Earliest (ns)    Latest (ns)
=======  ===============  ===============
slow     1.697            2.790
typical  1.116            1.895
fast     0.776            1.360
=======  ===============  ===============

The scan enable report fails at more than 3 ns at the slow corner, which
leaves the 40 ns capture cycle its margin. In release 1.1 the chain that
repair built was up to 21 buffers deep and took 0.40 to 8.05 ns.

Observation of the SRAM inputs (release 1.3)
--------------------------------------------

In release 1.2 the functional inputs of the six macros end at a black box for
scan, and the memory test reaches the arrays only through the test port. A
stuck-at fault in the logic, buffers, tie cells and wires in front of those
pins escapes both. Release 1.3 lets scan observe them. In scan mode each
wrapper's read register captures an XOR fold of the nets on its macro's
functional inputs and test enable in place of ``A_DOUT``. The change is made
as an ECO on release 1.2's routed database (section ECO stage), so the
floorplan, placement, clock tree and chains stay as they are.

Wrapper
~~~~~~~

The wrapper ``sram_256x48`` takes a parameter ``MACRO`` (0 to 5, numbered as
in section Memory test), which selects its macro's fold in the generated
module ``sram_fold``. A multiplexer under ``scan_mode`` sits in front of the
read register:

=============  ==========================================
``scan_mode``  Read register input
=============  ==========================================
0              ``A_DOUT``, as in release 1.2
1              the fold of the macro's input nets
=============  ==========================================

The read register's gate is unchanged. It opens on ``read_done`` or, through
the gate's test enable, on ``scan_en``. No flop, clock gate or clock-tree sink
is added, so the chains and their lengths stay as in release 1.2.

The folded pins are the functional inputs ``A_MEN``, ``A_WEN``, ``A_REN``,
``A_ADDR[7:0]``, ``A_DIN[47:0]``, ``A_BM[47:0]`` and ``A_DLY``, and the test
enable ``A_BIST_EN``, 109 pins on each macro. The clock pins are not folded,
and neither are the other pins of the test port, which the memory test checks.

``A_BIST_EN`` is folded because the memory test cannot see its worst fault. A
stuck-at-1 on the part of its net that serves only the macro pin hands the
macro to its test port for good, so every functional access fails. The memory
test raises ``A_BIST_EN`` anyway and passes, and in release 1.2 scan does not
see the pin. In scan mode the net is held at 0 (section Memory test), so the
fold finds the stuck-at-1. A stuck-at-0 keeps the macro off its test port,
which the memory test's reads show.

Taps
~~~~

The fold is built from nets, not pins. Every distinct net that reaches a
folded pin is tapped once, on that net itself, after the last repair or
hold buffer, so that every cell and wire up to the pins lies inside the fold.
A net that reaches several pins gets one tap. A covariance mask net reaches
one to six ``A_BM`` pins (``net15124`` of ``u_cov_ram_1`` reaches
``A_BM[35]`` alone), and 16 write-data nets of ``u_cov_ram_1`` reach both
``A_DIN[k]`` and ``A_DIN[k+24]``. The nets carry the layout's names,
which the ECO stage finds from the macro pins by query.

Tied pins are observed too. The sample and factor RAMs tie every ``A_BM`` pin
to 1 through a tie cell of its own, and every macro ties ``A_DLY`` to 1. A
mask tie stuck at 0 leaves its bit unwritten in every functional write, and
neither scan nor the memory test, which writes through ``A_BIST_BM``, would
see it. Each tie net therefore gets one tap like any other net. The RTL gives
such a term as its constant (``1'b1``), and the ECO stage connects the gate to
the tie net of the layout. No functional pin is tied to 0, and the generator
fails on one that is.

======================  ===========  ========  =========
Macro                   Tapped nets  Tie nets  XOR gates
======================  ===========  ========  =========
``u_sample_ram_gyro``   109          49        61
``u_sample_ram_accel``  109          49        61
``u_cov_ram_0``         71           1         23
``u_cov_ram_1``         55           1         7
``u_factor_ram_0``      109          49        61
``u_factor_ram_1``      109          49        61
total                   562          198       274
======================  ===========  ========  =========

Every bit is a chain. Its first two nets enter the first XOR gate, and every
further net enters the next gate together with the previous gate's output, so
a macro with n tapped nets needs n - 48 gates, and a bit with one net goes
straight to its multiplexer. No chain holds more than three nets, so at most
two XOR gates and the multiplexer lie in front of a read register.

Signals that cancel
~~~~~~~~~~~~~~~~~~~

An XOR gate whose two inputs are equal or complementary in every state has a
constant output, and a fault ahead of both inputs is lost. The design has
three kinds of such signals.

* ``A_REN`` is the inverse of ``A_WEN``.
* Each covariance RAM's mask carries two signals, one on ``A_BM[23:0]`` and
  one on ``A_BM[47:24]``, and each reaches its 24 pins over five nets. In
  ``u_cov_ram_0`` each half comes from one gate, in ``u_cov_ram_1`` from a
  sequencer register and its clone.
* Nets behind one source through buffers and inverters carry one signal, for
  example the two write-data nets of ``u_cov_ram_1`` that one gate drives for
  ``A_DIN[k]`` and ``A_DIN[k+24]``.

The generator puts every tapped net into a class, and nets of one class are
equal or complementary in every state. ``A_WEN`` and ``A_REN`` form one
class, each mask half another. Every other net belongs to the class of its
source, the first cell behind it that is not a buffer, inverter or delay cell,
with a clone counted as its original. The net on ``A_BIST_EN`` thus has a
class of its own. Tie nets are constants.

The nets are taken in pin order (``A_DIN``, ``A_ADDR``, ``A_MEN``, ``A_WEN``,
``A_REN``, ``A_BM``, ``A_DLY``, ``A_BIST_EN``). Net n tries bit n mod 48 first
and then the following bits, and it is not added to a bit

* that already holds a net of its class, or
* whose chain so far would give the new gate two inputs that are equal or
  complementary in every state. A tie net needs a chain that is not constant,
  and a functional net needs a chain that is not its own class alone.

The generator then checks every gate of every chain once more, and fails on a
gate with two such inputs, on a bit with two nets of one class and on a bit
without a net. The classes come from the structure of release 1.2's database
and not from a proof, so two different gates that compute one function would
not share a class.

The sample and factor RAMs have 49 tie nets and 48 bits, so one bit holds
two. Bit 11 takes ``A_DIN[11]``, the tie net of ``A_BM[0]`` and the tie net of
``A_DLY``, in that order. Its first gate takes ``A_DIN[11]`` and one tie, the
second takes their XOR and the other tie, so neither gate takes two
constants. The two constants cancel in the fault-free value, but a tie net
stuck at 0 still inverts the bit.

In scan mode the net on ``A_BIST_EN`` is a constant 0 as well. It is the last
net of bit 12 on the sample and factor RAMs, after ``A_DIN[12]`` and the tie
of ``A_BM[1]``, of bit 22 on ``u_cov_ram_0`` after ``A_DIN[22]``, and of bit 6
on ``u_cov_ram_1`` after ``A_DIN[6]``. Each of these chains holds a
write-data net, so no gate takes two constants.

Loads of the registers behind the taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tap is one more load on its net. The limit of 24 loads on a lane or
sequencer register counts through repeaters, as the clone check does, so a tap
on a net that only buffers and inverters lead to from such a register counts
against that register. Before the patch we counted every such register with
its taps on release 1.2's database. The loads of each source are listed with
the tapped nets below. Five sequencer registers lie behind tapped nets, all of
them at ``u_cov_ram_1``:

================================================  =====  ====  =====
Register in ``u_preintegrator.u_sequencer``       Loads  Taps  Total
================================================  =====  ====  =====
``ram_write_1`` (``A_WEN`` and ``A_REN``)         21     2     23
``ram_write_mask_1[0]``                           13     2     15
``ram_write_mask_1[0]``, clone ``copy0``          14     3     17
``ram_write_mask_1[24]``                          14     3     17
``ram_write_mask_1[24]``, clone ``copy1``         13     2     15
================================================  =====  ====  =====

No register passes 24, so the ECO adds no clone. The other tapped nets come
from gates, from tie cells or from registers outside the lanes and the
sequencer (the IMU holding register, the factor writer's write data), which
the limit does not bind. The generator fails if a register would pass 24.
Such a register would be cloned in the ECO by a scan flop next to its
original in the same chain, clocked from the original's leaf buffer, and the
clone would be listed in the clone list and under the exceptions of the
sign-off's ``[frozen]`` check with its reason. The clone check runs again on
the ECO's final netlist, where it also counts the input of every antenna diode
as a load (section Antennas).

Timing
~~~~~~

* In ``func``, ``scan_mode`` is 0 by case analysis, so the multiplexer passes
  ``A_DOUT`` and the fold is not timed. The multiplexer adds one cell to the
  SRAM read path, which had +1.874 ns on the release 1.2 layout (S11). Every
  tapped net gets one more pin and the wire to it.
* In ``capture`` both clocks run at 40 ns with ``scan_mode`` at 1. The fold is
  timed from the registers behind the tapped nets through the chain and the
  multiplexer into the read register.
* In ``shift`` the read register takes its scan input as before. The
  multiplexer lies on its data input only.

The route stage reports the worst slack on the global routes in ``func``
(section Repair). In the ECO stage run of commit 514c2c0 it was +0.57 ns for
setup and +0.09 ns for hold at that estimate. The ECO's sign-off gives the
routed figures of every mode and corner.

The release layout gave these figures in release run S12:

==================================  ==========  ==========
Worst slack (ns)                    S11         S12
==================================  ==========  ==========
setup, func, slow corner            +0.528      +0.479
hold, every mode, fast corner       +0.067      +0.079
SRAM read, slow corner              +1.874      +1.697
SRAM write, ``u_cov_ram_0``         +0.593      +0.617
``A_DIN[45]``, slow corner
setup, capture, slow corner         +1.403      +1.403
==================================  ==========  ==========

In both runs the worst setup path in ``func`` runs from the memory test's
self-check bit into a collar's comparator, and the worst in ``capture`` is a
crossing bound between the clocks. The multiplexer costs the read path
0.18 ns.

Fold table
~~~~~~~~~~

The tables below are generated, together with ``sram_fold``, from release
1.2's database. ``make`` generates them again from the rebuilt database and
fails if they differ from the committed ones (section ECO stage). For each
macro they give every bit's nets in chain order, and then every tapped net
that logic drives, with its driver, its source and the source's loads before
the taps.

.. include:: fold_table.rst

ECO stage
---------

Release 1.2's RTL, testbench, constraints, layout scripts and synthesis script
stay exactly as they are and are held in the lock, so ``make`` rebuilds
release 1.2's database. The ECO works on copies. Its RTL change is the
wrapper patch and the generated ``sram_fold`` module, its testbench change a
patch as well, and its layout change a script on a copy of release 1.2's
final database. The stages run in this order:

.. list-table::
   :header-rows: 1
   :widths: 4 16 50 30

   * - #
     - Stage
     - Work
     - Kept
   * - 1
     - release 1.2
     - the flow from the checkout to ``12_final``
     - everything, as committed
   * - 2
     - table check
     - lists every net on a folded macro pin of ``12_final`` with its
       driver, source and the source's loads, builds the table, the fold
       module and the text of the fold table, and fails if one of them
       differs from the committed file or a register would pass 24 loads
     - the database (read only)
   * - 3
     - patched copy
     - applies the patches to a copy of ``rtl`` and ``tb`` (no offset, no
       fuzz), adds ``sram_fold``, and synthesizes the copy with release 1.2's
       synthesis script and constraints
     - release 1.2's sources
   * - 4
     - ``1_cells``
     - removes the fillers, adds the XOR gates, multiplexers and the
       ``scan_mode`` tree on free sites clear of the clock nets' Metal1
       runs, connects the taps, moves each read register flop's data input
       from ``A_DOUT`` to its multiplexer, and checks the placement
     - every start cell, its place and orientation
   * - 5
     - ``2_route``
     - removes the wires of every net on a pin of a new cell and routes those
       nets again, incremental global route and then detailed route; reports
       the worst slack and the slew, capacitance and fanout violators on the
       global routes
     - every clock net's wires; the router may rewire signal nets near new
       cells
   * - 6
     - antenna check
     - OpenROAD's check of ``2_route``'s DEF, which names the gate pins that
       get a diode
     -
   * - 7
     - ``3_final``
     - a diode beside each named gate pin, the incremental route of those
       nets, fill, the placement check, and the database, DEF and netlists;
       OpenROAD's check of the final DEF must find no violation
     - as in ``2_route``
   * - 8
     - GDS
     - the merge of the final DEF with the kit's cells and the SRAM
     -
   * - 9
     - tap check
     - the taps on the final database, after the last route
     - the database (read only)
   * - 10
     - clock wires
     - compares every clock net's wiring in the final DEF with release 1.2's
       final DEF, and fails on a clock net that differs or is new
     - the DEFs (read only)

In the ECO stage run of commit 514c2c0 the route stage routed 1,456 changed
nets again. The detailed route had 484 violations after its first pass and
none after the next.

The ECO builds its cells from the fold table and not by copying cones of the
synthesized netlist, because the layout's nets carry names that synthesis
does not know. Equivalence ties the two. The patched RTL is proved against its
synthesized netlist, and that netlist against the ECO's final netlist with the
clones folded back into their originals.

What stays frozen
~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration has the level's limits and a ``[frozen]``
check, which holds ports, pins, pin order, outline, placement and the clock
tree to the rebuilt ``12_final`` DEF. Its goals repeat the level's (power at
most 48 mW, memory test at most 8,000 cycles) and add one of at most 1,000
added cells. The stages keep to it in this way:

* No start cell moves or is removed. Only fillers are removed, and the last
  stage fills again.
* Repair may size the driver of a tapped net (section Repair). A size change
  keeps the cell's name and place, which the ``[frozen]`` placement check
  allows.
* No flop, clock gate or clock buffer is added, so the chains and the clock
  tree are those of release 1.2.
* Only the nets on pins of new cells are routed again, but the detailed router
  may still rework the wires of a signal net near a new cell where it needs
  room. Clock nets are held by the keep-clear rule of section Placement on
  free sites and checked. The clock-wire comparison fails on any clock net
  whose wiring differs from release 1.2's final DEF, and its bad case, one
  clock wire moved by a track, must fail. In the ECO stage run of commit
  514c2c0 it compared 1,645 clock nets and found none changed.

Placement on free sites
~~~~~~~~~~~~~~~~~~~~~~~

On the routed layout the router's legalizer keeps new cells off sites that
routed wires cross, and in a trial it put them up to 790 um from their
targets. The ECO therefore places each new cell itself, on the free run of
sites nearest to its target, from the gaps between the placed cells of each
row once the fillers are removed. The targets are:

* for each bit's multiplexer and XOR gates, the read register flop of that
  bit,
* for a leaf buffer of the ``scan_mode`` tree, the centre of its eight
  multiplexers, taken in bit order,
* for a macro's branch buffer, the centre of its six leaves, and for the root,
  the mean of the port and the six branches.

The tree is one root on the ``scan_mode`` net, one branch for each macro and
36 leaves of ``sg13g2_buf_4``. The placement check runs at the end of the
stage.

New cells also keep clear of the clock nets' Metal1 runs, with two sites
either side. In the first trial of the stage a new cell under the Metal1 run
of a clock leaf made the router rewire that leaf
(``clknet_leaf_1_u_preintegrator_u_cov_ram_1__065_``). The runs are read from
release 1.2's final DEF before the cells stage, and the sites under them count
as taken, so the router has no reason to touch the tree's wires.

Repair
~~~~~~

The stages do no repair. After the global route the route stage estimates
parasitics, reports the worst setup and hold slack, and writes the slew,
capacitance and fanout violators to ``electrical_global_route.txt``. In the
ECO stage run of commit 514c2c0 that file listed none and the slack was
positive (section Timing), so nothing needed repair.

Where a run needs repair, it may size the drivers of tapped nets but adds no
buffer on them. A buffer between a tap and its pins would leave the buffer and
its wire outside the fold, and a fault-free capture would still match, because
the buffer doesn't invert. The tap check fails on such a buffer.

Antennas
~~~~~~~~

The router checks antennas after the detailed route, but in the trial obs_t1
its check passed a tap that OpenROAD's check of the routed DEF found. The XOR
input on the net of ``u_sample_ram_gyro``'s ``A_ADDR[2]`` (``net10874``) saw a
cumulative Metal3 ratio of 225 against 200. The ECO therefore takes the gate
pins to repair from OpenROAD's check of the routed DEF. Only the last stage
adds diodes. It puts an ``sg13g2_antennanp`` (``eco_observe_antenna_N``) on the
nearest free sites beside each such pin, connects it to the net, and routes
that net again. The check of the final DEF must find no violation. In the ECO
stage run of commit 514c2c0 the check of the routed DEF found none, so no
diode was added.

A diode is a load but not a tap. The tap check counts only the fold's own
cells as taps, so a diode on a tapped net does not disturb it. The clone check
on the ECO's final netlist counts a diode's input as a load, so a diode on a
net behind a lane or sequencer register counts against that register's limit
of 24. The placement check of the last stage runs after the diodes and the
fill.

Tap check
~~~~~~~~~

The tap check reads the final database and fails unless, for every net of
the table,

* all the macro pins that the table gives for the net are still on that one
  net, with no cell between,
* the net carries exactly one load among its macro's new cells, and that load
  is the chain input that the table gives (the multiplexer's fold input for a
  bit with one net),
* every XOR gate feeds the next gate of its chain or the multiplexer, the
  multiplexer's other input is ``A_DOUT`` of that bit, and the multiplexer
  drives one read register flop.

Its bad case moves one tap to the net ahead of the buffer that drives its
macro pin, and the check must fail on it. In the ECO stage run of commit
514c2c0 it passed all 562 nets. The capture test covers the values (section
Test model of a wrapper in scan mode).

Test model of a wrapper in scan mode
------------------------------------

The pattern generator holds ``scan_mode`` at 1 for the whole scan test, as in
release 1.2. Each SRAM read register bit b then behaves as follows:

===========  ==============  ===============================================
``scan_en``  ``read_done``   Read register bit b at a ``clk`` edge
===========  ==============  ===============================================
1            any             takes its scan input (shift)
0            1               takes fold bit b of its macro (capture)
0            0               holds, because its gate is closed
===========  ==============  ===============================================

Fold bit b is the XOR of the values of the nets that the macro's fold table
gives for bit b, with every tie net at 1 and the net on ``A_BIST_EN`` at 0,
where ``scan_mode`` holds it. In a capture cycle these are the values that the
logic drives from the loaded chains before the capture edge.
``read_done`` is an ordinary scan flop of the wrapper, and the gate's latch
takes it while ``clk`` is low, so the value shifted into it decides whether
that macro's register captures.

* With ``scan_mode`` at 1 the only load of ``A_DOUT`` is the multiplexer's
  deselected input, so the macro's outputs reach no flop, and the macro can be
  modelled as a black box with unknown outputs. It is still clocked in shift
  and capture and may write its array, which no pattern depends on.
* Every tapped net is a fault site, the tie nets included. An XOR chain passes
  every change of one input, so a stuck-at fault on a tapped net is found by
  any pattern that opens the gate and drives the net to the other value. A
  tie net can only be seen at 1, so its stuck-at-0 fault is found by any
  pattern that opens the gate, and its stuck-at-1 fault is not testable.
  In the same way the net on ``A_BIST_EN`` is 0 throughout the scan test, so
  its stuck-at-1 fault is found by any pattern that opens the gate, and its
  stuck-at-0 fault is left to the memory test.
* The read registers are in ``clk``, so the rule of section Scan capture for
  captures across the clock domains applies unchanged.

The fold is also visible at the ports with ``scan_mode`` at 1, ``scan_en`` at
0 and the block otherwise run as in functional use: a factor RAM's read
register then loads the fold in the cycle after each stream read, and the
stream sends it in place of the stored word. The factor writer's write-data
register loads only when a word is written, so while the writer is idle both
factor RAMs' ``A_DIN`` hold the last word of the last factor packed, and
``A_WEN`` and ``A_BIST_EN`` are 0. The testbench's observation phase relies on
both.

In the final netlist, with W the wrapper's instance (for example
``u_ingress.u_sample_ram_gyro``) and M its last name, the cells are:

=============================================  ===============================
Cell                                           Role
=============================================  ===============================
``W.read_data[b]$_DFF_P_``                     read register bit b
``W.read_done$_DFF_PP0_``                      gate enable of the read register
``eco_observe_M_xor_b_k``                      XOR gate k of bit b (k from 1)
``eco_observe_M_mux_b``                        multiplexer of bit b
``eco_observe_mode_root``,                     ``scan_mode`` tree
``eco_observe_M_mode_branch``,
``eco_observe_M_mode_k``
``eco_observe_antenna_N``                      antenna diode, not a tap
=============================================  ===============================

The memory test must run with ``scan_mode`` at 0. With ``scan_mode`` at 1 it
reaches no array and ends with a signature other than the healthy one, so
healthy parts are rejected (section Memory test).

The capture test checks this model on the ECO's final netlist. It loads the
chains with random patterns, gives one ``clk`` capture pulse with ``scan_en``
low and unloads the chains. Every read register whose gate was open must hold
the fold that the table gives for the values that the simulation shows on its
macro's pins before the edge, computed from the table and not from the
netlist. A net counts as seen at 0 or at 1 only in a pattern in which its
macro's read-register gate was open. Over the patterns every functional net
must be seen at 0 and at 1, every tie net at 1 only and the net on
``A_BIST_EN`` at 0 only. Its bad cases, a netlist with one tap tied to 0 and
one with two taps swapped between bits, must fail at that macro and bit.

Speed grades (release 1.4)
--------------------------

Release 1.4 signs off one layout at two speed grades. The base grade runs
``clk`` at 7.30 ns (137 MHz), as every earlier release did, and the fast grade
runs it at 6.667 ns (150 MHz). ``reg_clk`` stays at 20 ns and shift and
capture at 40 ns, and the uncertainty (0.05 ns for hold, 0.22 ns for setup),
the 5% OCV and the corners are those of section Sign-off modes. The layout is
release 1.3's with a few cells resized by a timing ECO (section ECO stages at
150 MHz).

=======  ========  =================================  ==========================================
Grade    ``clk``   Sign-off configuration             SDC files (func, shift, capture, crossings)
=======  ========  =================================  ==========================================
137 MHz  7.30 ns   ``signoff/kampen_ipu_137.toml``    ``constraints/func.sdc``, ``shift.sdc``,
                                                      ``capture.sdc``, ``crossings.sdc``
150 MHz  6.667 ns  ``signoff/kampen_ipu_150.toml``    ``constraints/func_150.sdc``,
                                                      ``shift_150.sdc``, ``capture_150.sdc``,
                                                      ``crossings_150.sdc``
=======  ========  =================================  ==========================================

Only ``func_150.sdc`` runs ``clk`` at 6.667 ns. ``shift_150.sdc`` and
``capture_150.sdc`` keep both clocks at 40 ns, as their 137 MHz twins do, and
differ from them only in the crossing bounds, which ``crossings_150.sdc`` and
``capture_150.sdc`` set at 6.667 ns. Both configurations sign off the same
database, and the hand-off carries the SDC of every mode for each grade.

Port budgets and bounds
~~~~~~~~~~~~~~~~~~~~~~~

The external delays are the neighbours' delays, so they stay in nanoseconds,
and the block's own share loses the whole 0.633 ns. The share is the period
less the external delay and the 0.22 ns of setup uncertainty.

=============  ==============  ==============  ==============
Port           External delay  Share, 137 MHz  Share, 150 MHz
=============  ==============  ==============  ==============
IMU            2.9 ns          4.18 ns         3.55 ns
AXI4-Stream    3.65 ns         3.43 ns         2.80 ns
feature bus    3.3 ns          3.78 ns         3.15 ns
register port  8.0 ns of 20    11.78 ns        11.78 ns
=============  ==============  ==============  ==============

The paths between ``clk`` and ``reg_clk`` and, in func, the asynchronous reset
inputs are bounded at one core period by ``set_max_delay
-ignore_clock_latency``, 7.3 ns at 137 MHz and 6.667 ns at 150 MHz. The
bounds start at the handshake registers and the reset ports (section Timing
budgets), and the same paths keep ``set_false_path -hold``.

The self-check path
~~~~~~~~~~~~~~~~~~~

At 6.667 ns the worst endpoint of release 1.3's layout is the memory test's
self-check, from the field ``check_bit`` (output ``test_flip_bit``) through a
collar's flip mask and comparator into ``u_cov_ram_1.u_collar.test_fail``, at
-0.154 ns in the sign-off's timing of that layout under the 150 MHz
constraints. The field is loaded only at an accepted start command, and the
first compare comes after the first March step has written all 256 addresses.
In simulation the nearest compare came 261 cycles after a change of the field.
The path could therefore be timed over two cycles, but the ECO's sizing closed
it (section Resizing), so no multicycle exception is used and the SDC files of
both grades hold none.

The patch ``eco/fast/rtl.patch`` adds two assertions to ``memory_test`` and
nothing else, and synthesis of the patched RTL gives a netlist byte-identical
to release 1.3's:

* ``check_bit_only_at_start`` holds that the field changes only at a start
  command. A start is accepted only while the test is idle, which the
  existing assertion ``start_only_when_idle`` holds, so the field can't change
  in the middle of a test.
* ``no_compare_after_check_bit_change`` holds that no compare
  (``read_line[3]``, in step with each collar's ``compare[1]``) comes in the
  cycle of a change of the field or in the two after it.

Together they make a two-cycle path from the field to the six ``test_fail``
flops safe, should the grade ever need one. ``test_fail`` takes the
comparator's result only at the edge that ends a cycle with ``compare[1]``
high, and loads 0 at every other edge, so the second assertion puts every
edge that can see the field at least three cycles after the edge that changed
it. The hold check would stay at the launch edge. The fault case of the
150 MHz configuration also clears the field when the test leaves, while the
last reads are still compared, and the testbench's ``registers`` run must fail
on both assertions. ``read_line[3]`` is in step with each collar's
``compare[1]`` by construction, three stages with the same reset behind the
same command bits. No assertion ties the six collars' stages to it, so a
two-cycle exception would first need that assertion in each collar. Since no
exception is used, nothing rests on it today.

Power and IR drop
~~~~~~~~~~~~~~~~~

The block's budget is 48 mW at both grades, on the workload at the typical
corner. The 150 MHz workload runs the testbench clock at 6.667 ns
(``+period_ns=6.667``), so that the data nets switch at the grade's rate and
not only the clock nets. Nearly all of the 42.13 mW of release run S12 is
dynamic, so the estimate at 150 MHz is 42.13 x 150/137 = 46.1 mW, and the
static IR drop grows with the current from S12's 0.47% to about 0.51%. The
limit of 3% holds on each supply net, and the figures below are the worst
net's.

=======  =========  =========================  ========  =========================
Grade    Power,     Power, sign-off of         IR drop,  IR drop, sign-off of
         estimate   release 1.4                estimate  release 1.4
=======  =========  =========================  ========  =========================
137 MHz  42.13 mW   42.13 mW (S13)             0.47%     0.47%, 5.6 mV on VSS
150 MHz  46.1 mW    46.11 mW (S13)             0.51%     0.51%, 6.2 mV on VSS
=======  =========  =========================  ========  =========================

The ratio of the two powers is 1.094, against 150/137 = 1.095, so nearly the
whole workload's power follows the clock, as the estimate assumed.

ECO stages at 150 MHz
~~~~~~~~~~~~~~~~~~~~~

The frozen files of releases 1.2 and 1.3 stay locked, so ``make`` rebuilds
both, and the ECO works on a copy of release 1.3's final database. The stages
run in this order:

.. list-table::
   :header-rows: 1
   :widths: 4 16 80

   * - #
     - Stage
     - Work
   * - 1
     - releases 1.2 and 1.3
     - rebuilds both and compares their final DEFs with the released
       checksums (1.2 ``bb496ddc…``, 1.3 ``74d8c9ef…``). A difference fails
       the build.
   * - 2
     - ``0_start``
     - a copy of release 1.3's final database
   * - 3
     - start timing
     - the sign-off's extraction of release 1.3's layout (``signoff run`` of
       release 1.3's configuration with only its parasitics), and every mode
       at every corner under the 150 MHz constraints on it, one corner a
       session (``eco/fast/timing.tcl``)
   * - 4
     - ``1_size``
     - removes the fill, resizes cells on the endpoints below 0.15 ns at
       the slow corner under ``func_150.sdc`` (section Resizing,
       ``eco/fast/size.tcl``) and legalizes with every other cell locked
   * - 5
     - ``1_size_base``
     - the same script on the endpoints below 1.45 ns under the 137 MHz
       ``capture.sdc``, with a buffer allowed where no resize helps
   * - 6
     - ``2_route``
     - removes the wires of every net on a resized cell's or a new buffer's
       pin and routes those nets again, incremental global route and then
       detailed route
   * - 7
     - antenna check
     - OpenROAD's check of ``2_route``'s DEF
   * - 8
     - ``3_final``
     - a diode beside each gate pin that the check names, fill, and the
       database, DEF and netlists
   * - 9
     - GDS
     - the merge of the final DEF with the kit's cells and the SRAM
   * - 10
     - antenna check
     - OpenROAD's check of the final DEF, which must find no violation
   * - 11
     - clock wires
     - compares every clock net's wiring with release 1.3's final DEF and
       fails on any difference in any clock net
   * - 12
     - tap check
     - the taps of release 1.3 on the final database

``make signoff`` then signs off both grades side by side and runs the
project's own checks on the ECO's database. In the ECO's stage run the route
stage routed 21 nets again, with 20 violations after the first pass of the
detailed route and none after the next. Both antenna checks found no
violation, so no diode was added. The clock wire comparison found none of the
1,645 clock nets changed, and the tap check passed 562 of 562 nets.

Resizing
~~~~~~~~

The sizing stage times the database on the sign-off's slow-corner parasitics
of release 1.3's layout, in two passes. The first, under ``func_150.sdc``,
takes every endpoint below 0.15 ns. The second, under the 137 MHz
``capture.sdc``, takes every endpoint below 1.45 ns, which keeps the crossing
bound of the base grade in shift and capture above release 1.3's +1.403 ns
(below). Each endpoint gets, round by round, the single resize that gains it
most among the eight slowest stages of its worst path. A resize is kept only
if no other endpoint falls below the target and the worst slack falls below
neither its old value nor the target.

* Only combinational cells off the clock nets are resized, never a register
  and never one of release 1.3's observation cells. Hold delay cells have a
  single size in the kit, so they are never resized, and the buffer rule
  below skips them.
* A wider cell takes the free sites right of it and, if they are too few,
  shifts left into free sites, which exclude the clock nets' Metal1 runs with
  two sites either side (section Placement on free sites). Such a cell has
  moved, and it is listed under the ``except`` of the ``[frozen]`` check with
  its reason. A move must gain 0.02 ns more than a resize in place.
* In the second pass only, a stage slower than 1.0 ns that no resize helps
  gets a ``sg13g2_buf_4`` beside its driver, which takes over every load of
  the net. The net must reach no macro pin, port or clock, so no tapped net of
  release 1.3 ever gets a buffer.
* The stage removes the fill first, and every other cell is locked around
  legalization. The stage fails if one moves.

The stage runs on the router's timer, which reads the self-check path at
-0.307 ns where the sign-off's timing reads -0.154 ns on the same parasitics.
Of the 120 endpoints that both read below 0.3 ns, the others agree within
2 ps, except the accelerometer sample RAM's self-check, which the router's
timer reads 0.037 ns lower. The gap is particular to the self-check paths,
whose slowest stages drive 0.1 pF nets with slews of 1 to 1.6 ns, and there
the sizing aims with the more pessimistic figure. A decision on the router's
timer is still not a sign-off figure. Every result
is judged on the sign-off's own timing: the sign-off of both grades, and the
grade timing of every mode at every corner on the sign-off's extraction of
the final layout, which fails on any setup or hold miss. Resizing speeds up
early data too, so hold is judged there at every corner, not in the sizing.

The ECO's sizing reports list these changes (masters without their
``sg13g2_`` prefix, collar and wrapper cells under ``u_preintegrator``):

===============================  =========  =========  ============  ============================
Cell                             From       To         Placement     Endpoint
===============================  =========  =========  ============  ============================
``u_cov_ram_1.u_collar._463_``   nand2b_1   nand2b_2   3 sites left  ``u_cov_ram_1`` ``test_fail``
``load_slew3529``                buf_2      buf_4      in place      ``u_cov_ram_1`` ``test_fail``
``u_cov_ram_1.u_collar._491_``   inv_1      inv_2      1 site left   ``u_cov_ram_1`` ``test_fail``
``u_cov_ram_1.u_collar._345_``   nor2_1     nor2_2     2 sites left  ``u_cov_ram_1`` ``test_fail``
``load_slew3286``                buf_2      buf_4      in place      ``u_cov_ram_1`` ``test_fail``
``u_cov_ram_0._1603_``           inv_16     inv_4      in place      ``u_cov_ram_0`` ``A_DIN[45]``
``rebuffer7427``                 buf_1      buf_4      4 sites left  sequencer ``factor_word[44]``
``rebuffer6509``                 buf_1      buf_2      in place      lane 2 ``stage_rows[83]``
``remap11111``                   nand2_1    nand2_2    2 sites left  ``u_cov_ram_0`` ``A_DIN[15]``
``eco_fast_buffer_0``            (new)      buf_4      new cell      ``read_hold[18]``, behind
                                                                     ``u_register_port._1411_``
``eco_fast_buffer_1``            (new)      buf_4      new cell      ``read_hold[10]``, behind
                                                                     ``u_register_port._1332_``
===============================  =========  =========  ============  ============================

On the router's timer the self-check endpoint went from -0.307 to +0.180 ns
and ``A_DIN[45]`` from -0.017 to +0.331 ns. Seven endpoints were below the
first target before sizing and one after, ``A_DIN[39]`` of ``u_cov_ram_0`` at
+0.134 ns, which no resize improved. The second pass exists because the first
ECO build, without it, cost the base grade's worst shift and capture endpoint
0.6 ps (+1.4025 against +1.4031 ns). That endpoint is the crossing bound into
the register port's read hold register, and no cell on it was touched. The
rerouted nets of the self-check field cross the read multiplexer's long nets,
and the extraction gave those nets about 0.02 fF more ground capacitance. The
multiplexer's four-input gates (``nand4_1``, 1.3 ns into 57 fF) have a single
size, so the pass buffers their outputs, and both endpoints read above 1.7 ns
before extraction.

Rules of both grades
~~~~~~~~~~~~~~~~~~~~

Every release 1.3 target holds at both grades, except the period and the
bounds given above:

* hold in every mode at every corner,
* every stage of the exponential pipeline and of every lane positive and
  within 1.5 ns of the tightest stage, SRAM access stages aside,
* at most 24 loads on a lane or sequencer register, and a static IR drop of
  at most 3% on each rail,
* the outline, DRC, LVS and antennas, coverage and mutants,
* throughput in cycles, 101,940 cycles a window in release run S12 (0.74 ms at
  137 MHz, 0.68 ms at 150 MHz) and 397 cycles a sample with three lanes,
* the memory test in 5,895 cycles with the healthy signature 0xA44E0E29,
* the tap check of all 562 nets and the capture test.

At the base grade setup must also be no worse than release 1.3's figures in
release run S12: +0.479 ns in func, and +1.403 ns in shift and capture, where
the worst endpoint is the crossing bound into the register port's read hold
register (+0.770 ns at 6.667 ns before the ECO).

LIVE_ENABLE cut (release 1.5)
-----------------------------

Release 1.5 mends the window control so that a write of ``LIVE_ENABLE`` = 0
ends the live run in every state (section Window control). It is a functional
ECO on release 1.4's routed database, signed off at both speed grades with
the configurations of section Speed grades (release 1.4).

Window control
~~~~~~~~~~~~~~

``live_open`` falls in the cycle after ``LIVE_ENABLE`` reads 0, whatever the
state, so the live run protects no sample once integration is off. A live
window still in flight then is cut from the run by a new register,
``live_cut``:

* While ``live_cut`` is 1 no further sample of the window is issued, and the
  window is discarded at the next sample boundary in ``WINDOW_RUN``. A window
  whose last sample was issued is finished and packed, but its
  ``factor_done`` does not load ``live_first``: the gate of ``live_first``
  stays closed in ``FACTOR_PACK`` while the window is cut.
* ``live_cut`` clears when the window leaves the engine (a discard,
  ``WINDOW_IDLE``, or a reintegration in the engine), and at the end of a
  memory test. It is reset by the core reset.
* Setting ``LIVE_ENABLE`` again opens a new run at once, with ``live_first``
  the next sample written, even while the cut window is in flight. The new
  window starts when the cut one has left.
* The memory test counts a cut window as open, so ``MEMTEST_STATUS.IDLE``
  and the refusal are as before: a start is refused until the window has
  left the engine.

ECO cells
~~~~~~~~~

The stages add nine cells to release 1.4's final database, on free sites next
to the cells that they join (section Placement on free sites), and leave every
other cell where it was. ``eco/live/cells.tsv`` lists the gates with their
sources, each named by a pin of release 1.4's netlist, and the pin that each
takes over. The same table patches release 1.3's synthesized netlist for the
sign-off's equivalence check (``eco/live/synth_patch.py``).

=================================  ==========================================
Cell                               Function
=================================  ==========================================
``u_window_control.live_cut``      the new register, a scan flop
``eco_live_open_d``                ``live_open``'s next state ANDed with
                                   ``LIVE_ENABLE``
``eco_live_enable_run``            ``LIVE_ENABLE`` and not cut, into the
                                   issue's stop term
``eco_live_closing``,              ``live_cut``'s next state: the run closing
``eco_live_cut_hold``,             or already cut, while the window stays in
``eco_live_cut_d``                 flight and no memory test ends
``eco_live_pack_gate``             closes ``live_first``'s gate in
                                   ``FACTOR_PACK`` while cut
``eco_live_test_block``            a cut window blocks the memory test
``eco_live_clock_leaf``            clock leaf buffer of the new register
=================================  ==========================================

Every leaf of the clock tree already drives eight registers, the library's
fanout limit, so the register gets a leaf buffer of its own, of the same
size as its neighbour's (``sg13g2_buf_4``) and on the same branch net. Its
reset and scan enable come from the nearest nets of ``live_open``'s reset and
``scan_en`` trees that have a load to spare. In its chain the register
follows ``live_open`` and takes over the hold buffer that led from
``live_open`` to the next flop, so the chain is one flop longer
(``scan_chains.txt`` of the hand-off).

What stays frozen
~~~~~~~~~~~~~~~~~

The ``[frozen]`` check holds ports, pins, pin order, outline, placement and
the clock tree to release 1.4's final DEF. The new register and its leaf
buffer are the tree's only changes and are named under ``except``. Only the
nets on pins of new cells are routed again, the new leaf's branch net among
them; the clock wire comparison allows that branch and the new leaf net, and
fails on any other clock net whose wiring differs from release 1.4's.
