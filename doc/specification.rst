.. ------------------------------------------------------------------------------
.. specification.rst   Enkianthus-TGE block specification
.. ------------------------------------------------------------------------------

=====================================
Enkianthus-TGE timing and gain engine
=====================================

1 Design
========

Enkianthus-TGE is the expectation-maximization timing and gain estimator of an
LDPC-coded tape read channel. One engine serves eight tracks. It stores a
block of 3,840 8-bit ADC samples, splits it across four lanes and runs two
estimation passes over it. In each pass every lane resamples its sub-block
with the current phase and gain polynomials, detects it with an 8-state
max-log BCJR detector, rebuilds the noiseless signal from the expected symbols
and accumulates least-squares moments. A shared solver fits a quadratic phase
and a linear gain correction to each of the 16 segments of 240 samples. After
the second pass an output resampler sends the block, resampled and gain
corrected, to the downstream detector at four samples per cycle.

The block is one flat level, ``tge``, on ASAP7 with a 1.45 GHz main clock at
the SS corner (0.63 V, 100 C) and end-of-life derates. The ports and registers
are specified in the companion document *Enkianthus-TGE interface*.

2 Parameters
============

The sizes below are fixed. ``LANES`` is a parameter of the RTL. The design is
built and tested at four lanes only, because only four lanes give both the
rate of eight tracks and the twelve macros (see section 13).

.. table:: Main parameters

   ======================= ========================= ==============================
   Parameter               Value                     Note
   ======================= ========================= ==============================
   LANES                   4                         built and tested value
   Block                   3,840 samples, 8 bits     960 input beats of 4 samples
   Sub-block               960 samples               one lane
   Segment                 240 samples               16 per block, 4 per lane
   Detector window W       16 trellis steps          sliding-window BCJR
   Trellis                 8 states, binary symbols  target of four taps
   State metric            8 bits, modulo            eight a memory word
   Resampled sample        10 bits                   also the output width
   Block time              3,328 cycles              7,680 / LANES + 1,408
   ======================= ========================= ==============================

3 Block schedule
================

3.1 Cycle convention
--------------------

Cycle *c* is the clock period that ends with rising edge *c* + 1. An input
beat is accepted in cycle *c* when it is presented during cycle *c* and
captured at the edge that ends it. An output beat appears in cycle *c* when
``out_valid`` is high during cycle *c*.

*L* is the cycle in which a block's 960th beat is accepted. Every phase of the
block starts at a fixed offset from *L*, and a phase that ends early is padded.

3.2 Timetable
-------------

The timetable below holds for every block. Indices *j* are lane-local sample
indices (0 to 959) and *g* is the output beat index (0 to 959).

.. table:: Block timetable at four lanes

   ====================================== ===================== =========
   Event                                  Cycle                 Phase
   ====================================== ===================== =========
   Last input beat accepted               L                     
   Start                                  L + 1 to L + 16       S = 16
   Pass 1 resampled sample j, every lane  L + 17 + j            960
   Pass 1 detector drain                  L + 977 to L + 1036   D = 60
   Turnaround 1                           L + 1037 to L + 1184  T = 148
   Pass 2 resampled sample j, every lane  L + 1185 + j          960
   Pass 2 detector drain                  L + 2145 to L + 2204  D = 60
   Turnaround 2                           L + 2205 to L + 2352  T = 148
   Final resample of beat g               L + 2353 + g          960
   Output beat g                          L + 2369 + g          O = 16
   Last output beat                       L + 3328              
   Next block's in_grant rises            L + 2369              
   ====================================== ===================== =========

The phases add up to 16 + 2 (960 + 60 + 148) + 960 + 16 = 3,328 cycles, which
is ``latency_cycles``. The last posterior of a pass must appear no later than
the last cycle of its drain phase, and the turnaround from a pass's last
posterior to the next pass's first resampled sample is at most 180 cycles; an
assertion in the sequencer checks it in simulation.

3.3 Grant rule
--------------

``in_grant`` is a level. It rises once the main domain has left reset, falls in
the cycle after the block's first beat (``in_start``) has been accepted, and
rises again in cycle *L* + 2,369 of that block. So at most one grant is open
and the next block's last beat can't be accepted before cycle *L* + 3,328.
Back-to-back blocks at the full input rate are therefore exactly 3,328 cycles
apart (3,840 samples in 2.296 us, 1.672 Gsample/s). An upstream that spends
335 cycles between the grant and its first beat and in idle cycles inside the
block gives an interval of 3,663 cycles (1.52 Gsample/s, the rate of eight
tracks at 190 Msample/s).

A block's buffer is always free at its grant. Block *n* + 1 loads into the
buffer of block *n* - 1, whose final resample ended in cycle
*L*\ :sub:`n-1` + 3,312, before *L*\ :sub:`n`.

4 Arithmetic
============

This section is exact. The reference model and the RTL compute the same
integers. ``>>>`` is an arithmetic shift right (floor division by a power of
two), ``clamp(x, lo, hi)`` limits *x* to the closed range, and all products
are exact unless a width is named.

4.1 Input and banks
-------------------

Input beat *i* (0 to 959) carries block samples 4i to 4i + 3, sample 4i + m in
``in_data[8m+7:8m]``, two's complement. Block sample *n* belongs to lane
*k* = n / 960 at local index *j* = n mod 960.

Each lane has one bank per buffer: 128 words of 64 bits, eight samples a word,
sample at bank position *p* in word p / 8, bits 8 (p mod 8) + 7 down to
8 (p mod 8). Lane *k*'s bank holds local index *j* at position *p* = j + 16,
for *j* from -16 to 975: its own 960 samples at positions 16 to 975, the last
16 samples of lane *k* - 1 at positions 0 to 15 and the first 16 samples of
lane *k* + 1 at positions 976 to 991. Input beats 2w and 2w + 1 form one bank
word (global word *w*, 0 to 479). It is written to lane w / 120 at word
(w mod 120) + 2, and the first two and last two words of each lane are also
written to the neighbor lane's bank (words 122 and 123 of lane *k* - 1, and
words 0 and 1 of lane *k* + 1).

A sample whose block index is outside 0 to 3,839 reads as 0. Bank words 0 and
1 of lane 0 and words 122 and 123 of lane 3 are never written, and the
interpolators substitute 0 for those positions.

4.2 Phase and gain polynomials
------------------------------

Segment *s* (0 to 15) covers block samples 240 s to 240 s + 239, and *u* (0 to
239) is the index inside the segment. Each segment has five coefficients.

.. table:: Segment coefficients

   ====== ====== ================== ============================= ===================
   Name   Bits   Unit               Range after every update      Meaning
   ====== ====== ================== ============================= ===================
   C0     30     2^-24 sample       -15 * 2^24 to 15 * 2^24       phase at u = 0
   C1     20     2^-24 sample       -2^19 to 2^19 - 1             phase slope
   C2     12     2^-24 sample       -2^11 to 2^11 - 1             phase curvature
   G0     16     2^-12              0 to 32,767                   gain at u = 0
   G1     16     2^-20              -32,768 to 32,767             gain slope
   ====== ====== ================== ============================= ===================

All are two's complement except G0, which is unsigned. The phase and gain at
index *u* are::

   phi(u) = C0 + C1 * u + C2 * u * u                 (2^-24 sample)
   gain(u) = G0 + ((G1 * u) >>> 8)                    (2^-12)

phi is computed exactly; the RTL may use forward differences.

Pass 1 of a block uses the active configuration of the block's track *tag*:
start phase PHASE, frequency FREQ and gain GAIN (see the interface document).
The active configuration changes only when a block's first beat is accepted,
and every unit reads it directly. For segment *s*::

   C0 = clamp(PHASE + 240 * s * FREQ, -15 * 2^24, 15 * 2^24)
   C1 = FREQ,  C2 = 0,  G0 = GAIN,  G1 = 0

4.3 Resampling
--------------

Output *j* of lane *k* resamples block position t = 960 k + j with the
coefficients of segment s = t / 240 at u = t mod 240::

   n_poly  = j + (phi(u) >>> 24)                 integer read position
   mu      = (phi(u) >>> 16) & 255               fraction, 8 bits
   n_rate  = clamp(n_poly, n_prev, n_prev + 2)   from the second output on
   n       = clamp(n_rate, j - 15, j + 14)

For the first output of each lane in a pass, ``n_rate = n_poly``. n_prev is the
previous output's *n*. The rate limit keeps the bank window streaming at one
word per cycle and only acts at a phase step between segments larger than the
normal drift.

The four samples x(-1) .. x(2) are the bank samples at local indices n - 1 to
n + 2 (zero outside the block, section 4.1). The cubic Farrow (Catmull-Rom)
interpolator is evaluated by Horner's rule on integer coefficients::

   A3 = -x(-1) + 3 x(0) - 3 x(1) + x(2)
   A2 = 2 x(-1) - 5 x(0) + 4 x(1) - x(2)
   A1 = x(1) - x(-1)
   A0 = 2 x(0)
   h3 = (A3 * mu) >>> 8
   h2 = ((A2 + h3) * mu) >>> 8
   h1 = ((A1 + h2) * mu) >>> 8
   f  = A0 + h1                                   twice the interpolated sample
   y  = clamp((f * gain(u)) >>> 12, -512, 511)    resampled sample, 10 bits

One unit of *y* is half an input LSB. The output resampler computes the final
samples with the same formulas, in block order, with the coefficients left by
pass 2, resetting n_prev at the first sample of each lane's sub-block
(t = 960 k).

4.4 Detector
------------

The trellis state before step *t* is s = 4 b(t-1) + 2 b(t-2) + b(t-3), where
b = 0 stands for the symbol a = +1 and b = 1 for a = -1. Input bit *b* at step
*t* leads from state *s* to s' = 4 b + (s >> 1). The branch's noiseless value
and metric are::

   e(b, s) = h0 a(b) + h1 a(s[2]) + h2 a(s[1]) + h3 a(s[0])
   bm(t, s, b) = min(|y(t) - e(b, s)| >> 2, 31)

with the target taps h0 .. h3 (8-bit signed, from TARGET). Metrics are costs,
8 bits modulo 256. ``less(a, b)`` means the two's complement value of
(a - b) mod 256 is negative, and ``mmin(a, b)`` is *a* unless less(b, a).

Forward recursion, for t = 0 to 959::

   alpha(t + 1, s') = mmin over s in {2 (s' & 3), 2 (s' & 3) + 1} of
                      (alpha(t, s) + bm(t, s, s' >> 2)) mod 256

Backward recursion::

   beta(t, s) = mmin over b in {0, 1} of (bm(t, s, b) + beta(t + 1, 4 b + (s >> 1))) mod 256

(the first operand of mmin is the one with b = 0).

Windows: window *w* (0 to 59) holds steps 16 w to 16 w + 15. For w < 59 the
backward recursion over window *w* starts from an acquisition: beta(16 w + 32)
is taken as 0 in every state, and the backward recursion runs over steps
16 w + 31 down to 16 w + 16. Its result replaces beta(16 w + 16), and the
backward recursion then runs over window *w*. Window 59 starts from the
boundary beta(960).

Boundaries: alpha(0) and beta(960) are 0 in every state in pass 1. In pass 2,
lane *k* > 0 starts from the alpha(960) of lane *k* - 1 in pass 1, and lane
*k* < 3 from the beta(0) of lane *k* + 1 in pass 1, where beta(0) is the value
computed over window 0. Lane 0's alpha(0) and lane 3's beta(960) stay 0.

Posterior of step *t*, with the metrics normalized to state 0 as 8-bit
two's complement differences::

   A(s) = signed8(alpha(t, s) - alpha(t, 0))
   B(s) = signed8(beta(t + 1, s) - beta(t + 1, 0))
   T(s, b) = A(s) + bm(t, s, b) + B(4 b + (s >> 1))
   LLR(t) = min over s of T(s, 1) - min over s of T(s, 0)
   q(t) = clamp(LLR(t), -16, 16)

q(t) / 16 is the expected symbol of step *t*. The soft symbol saturates at an
LLR of 16 because, with the usual targets, the nearest competing symbol
pattern is only about 64 metric units away. A coarser step (LLR >>> 2) shrinks
the rebuilt signal, which the fit takes for excess gain, and the gain estimate
then diverges over the passes (section 12).

4.5 Rebuild and moments
-----------------------

With q = 0 outside 0 to 959::

   r_raw(t) = h0 q(t) + h1 q(t-1) + h2 q(t-2) + h3 q(t-3)
   s(t) = r_raw(t) >>> 4                 rebuilt noiseless sample
   d(t) = s(t + 1) - s(t - 1)            twice the slope
   e(t) = y(t) - s(t)                    residual

A step is *valid* when 4 <= t <= 958 (lane-local), so that every q it uses
lies inside the sub-block. For each valid step the five products are
``ss = s s``, ``sd = s d``, ``dd = d d``, ``es = e s`` and ``ed = e d``, and
for other steps they are 0.

Each segment's 17 moment sums are iterated accumulations. At the start of the
segment all are 0, and at each step u = 0 to 239 all update together from
their previous values::

   M_f0 <- M_f0 + f(u)
   M_fk <- M_fk + M_f(k-1)       k = 1 .. K_f

for f = ss (K = 2), sd (K = 3), dd (K = 4), es (K = 1), ed (K = 2). After
step 239, M_fk equals the sum of f(u) C(239 - u, k), where C is the binomial
coefficient. Every sum fits 64 bits two's complement. When a segment ends, its
lane copies the 17 sums into a holding copy in the same cycle and starts the
next segment; the solver reads the holding copy.

4.6 Solver number format
------------------------

The solver works in a floating-point format of its own. A value is a pair
(m, e) standing for m 2^e. m is 18 bits two's complement, e is 10 bits two's
complement, and a non-zero value is normalized: bit 16 of m differs from its
sign bit. Zero is (0, 0). With ``L(v)`` the bit length of v for v >= 0 and of
-v - 1 for v < 0::

   norm(v, e):  zero if v = 0
                (v >>> (L(v) - 17), e + L(v) - 17)   if L(v) > 17
                (v << (17 - L(v)), e - (17 - L(v)))  otherwise
   fint(v)   = norm(v, 0)
   mul(a, b) = norm(ma mb, ea + eb)                  zero if either is zero
   add(a, b) = b if a is zero, a if b is zero, else with E = max(ea, eb):
               norm((ma >>> (E - ea)) + (mb >>> (E - eb)), E)
   sub(a, b) = add(a, norm(-mb, eb))
   recip(a)  = norm(sgn(ma) r1, -34 - ea)            a non-zero
   floor(a, k) = (ma << (ea + k)) if ea + k >= 0, else ma >>> -(ea + k)

A shift by 18 or more places gives 0 or -1, as the sign requires. If a result
of any operation of a segment's solution has an exponent outside -512 to 511,
the fit of that segment is invalid.

The reciprocal uses a table seed and one Newton step on |m|::

   i  = |m| >> 10                       64 to 128
   r0 = floor(2^25 / (2 i + 1))
   r1 = r0 + ((r0 (2^34 - |m| r0)) >>> 34)

floor(a, k) is the integer floor of a 2^k.

4.7 Normal equations and solution
---------------------------------

The unknowns are the gain correction alpha(w) = x0 + x1 w and the phase term
beta(w) = x2 + x3 w + x4 C(w, 2), with w = 239 - u, in the model
e ~ alpha s + beta d. The normal matrix N (symmetric) and right side b are
integer combinations of the moments::

   N00 = ss0          N01 = ss1          N11 = 2 ss2 + ss1
   N02 = sd0          N03 = sd1          N04 = sd2
   N12 = sd1          N13 = 2 sd2 + sd1  N14 = 3 sd3 + 2 sd2
   N22 = dd0          N23 = dd1          N24 = dd2
   N33 = 2 dd2 + dd1  N34 = 3 dd3 + 2 dd2
   N44 = 6 dd4 + 6 dd3 + dd2
   b   = (es0, es1, ed0, ed1, ed2)

Each entry is computed exactly (at most 67 bits) and converted by fint. The
solver then runs Gaussian elimination without pivoting, in this order and with
these operations only::

   for k = 0 .. 4:
       if N[k][k] is zero or negative: the fit is invalid, stop
       r[k] = recip(N[k][k])
       for i = k + 1 .. 4:
           l = mul(N[i][k], r[k])
           for j = k + 1 .. 4:
               N[i][j] = sub(N[i][j], mul(l, N[k][j]))
           b[i] = sub(b[i], mul(l, b[k]))
   for i = 4 down to 0:
       a = b[i]
       for j = i + 1 .. 4:
           a = sub(a, mul(N[i][j], x[j]))
       x[i] = mul(a, r[i])

Before the elimination the lower triangle is a copy of the upper one
(N[i][j] = N[j][i] for i > j), and the loop then updates every entry it names,
the lower triangle included. Truncation makes the two triangles differ, so an
implementation that stores only one triangle gives different results.

4.8 Coefficient update
----------------------

From the solution, with constants as floats (fint)::

   P0 = add(add(mul(x2, fint(2)), mul(x3, fint(478))), mul(x4, fint(56882)))
   P1 = sub(mul(x3, fint(-2)), mul(x4, fint(477)))
   P2 = x4
   A0 = add(x0, mul(x1, fint(239)))
   A1 = norm(-m1, e1)                       (the negative of x1)

P0 + P1 u + P2 u^2 is the phase error in samples (the pass sampled late by
that much), and A0 + A1 u the relative gain error. The new coefficients are::

   C0' = clamp(C0 - floor(P0, 24), -15 * 2^24, 15 * 2^24)
   C1' = clamp(C1 - floor(P1, 24), -2^19, 2^19 - 1)
   C2' = clamp(C2 - floor(P2, 24), -2^11, 2^11 - 1)
   G0' = clamp(G0 - floor(mul(fint(G0), A0), 0), 0, 32767)
   G1' = clamp(G1 - floor(mul(fint(G1), A0), 0) - floor(mul(fint(G0), A1), 8),
               -32768, 32767)

An invalid fit leaves the five coefficients unchanged. The fit status of the
segment is its valid flag and two saturated 16-bit figures::

   phase_fix = clamp(floor(P0, 12), -32768, 32767)    2^-12 sample
   gain_fix  = clamp(floor(A0, 12), -32768, 32767)    2^-12

both 0 for an invalid fit.

5 Units
=======

Each unit is one module in its own file. The cell counts are the planned
placed cells at four lanes; the first synthesis result is in section 13.

.. table:: Units

   ================ ============== ====== ================================================
   Unit             Module         Copies Function
   ================ ============== ====== ================================================
   Input writer     tge_input      1      grant, beat pairing, bank writes and overlap copies, drop counters
   Interpolator     tge_interp     4      bank window, phase and gain polynomials, Farrow, gain multiply
   Detector         tge_detector   4      branch metrics, forward, acquisition and backward recursions, posteriors
   Fit accumulator  tge_accum      4      reorder, rebuild, residual, 17 moment sums and their holding copy
   Solver           tge_solver     1      normal equations, elimination, coefficient table, fit status
   Output resampler tge_outres     1      four Farrow datapaths reading the banks in order
   Sequencer        tge_seq        1      block timetable, unit clock enables, grant timing
   Register port    tge_regs       1      four-phase port, crossing, configuration and status registers
   ================ ============== ====== ================================================

Wrappers: tge_bank (fakeram7_128x64), tge_window_mem (fakeregfile_64x64),
tge_clock_gate and tge_sync. The macros' behavioral models are the project's
own (rtl/fakeram7_128x64.v, rtl/fakeregfile_64x64.v), because the kit ships
none that fits.

5.1 Unit timing contracts
-------------------------

The sequencer holds a block counter *tick* that is 1 in cycle L + 1 and counts
up to 3,330; tick is 0 while no block is in process. Each unit derives its own
timing from tick (through its own pipeline copy), so the units agree on the
timetable of section 3.2 and need no other handshake.

.. table:: Unit contracts (cycles relative to L)

   ================ =====================================================================
   Unit             Contract
   ================ =====================================================================
   tge_interp       y(j) of pass p leaves the unit in cycle L + 17 + j (p = 1) and
                    L + 1185 + j (p = 2); pass 1 coefficients are computed by the
                    unit from the active configuration (section 4.2); the solver
                    delivers segment 4k + i of pass 2 by cycle L + 1169 + 240 i
   tge_detector     posteriors leave in window order, each window from step 16 w + 15
                    down to 16 w, one per cycle at most, the last no later than cycle
                    L + 1036 (pass 1) or L + 2204 (pass 2); each carries t, y(t), q(t)
   tge_accum        a segment's holding copy is loaded no later than 40 cycles after its
                    last posterior and stays unchanged for at least 200 cycles
   tge_solver       solves the four segments that end together within 240 cycles of
                    their holding copies' load, in lane order; keeps the coefficient
                    table of pass 2 and of the final resample, and delivers segment s
                    of the final resample to tge_outres by cycle L + 2337 + 60 s
   tge_outres       beat g leaves in cycle L + 2369 + g, reading lane g / 240's bank
   ================ =====================================================================

6 Memories
==========

The twelve macros are the kit's abstract memories. Both have only a typical
timing view, and every figure that rests on them is an estimate.

.. table:: Macros

   ============== ================== ================= ====== ===================================
   Memory         Macro              Size (um)         Copies Use
   ============== ================== ================= ====== ===================================
   Sample bank    fakeram7_128x64    16.72 x 21.60     8      lane k, buffer b, 992 samples
   Window memory  fakeregfile_64x64  8.36 x 28.00      4      four windows of forward metrics
   ============== ================== ================= ====== ===================================

Bank reads are registered beside the macro, so a read address presented in
cycle c gives data at the wrapper's output in cycle c + 2. A bank is written
only by the input writer while its buffer loads, and read only by its lane's
interpolator (passes) or by the output resampler (final resample) while its
buffer is in process, so no bank ever sees a read and a write in one cycle.
The window memory's write and read addresses always fall in different
windows: window w's forward metrics are written while window w is resampled and
read three windows later.
