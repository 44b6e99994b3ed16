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
rate of eight tracks and the twelve macros (section 14).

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
posterior to the next pass's first resampled sample is at most 180 cycles. An
assertion in the sequencer checks it in simulation.

3.3 Grant rule
--------------

``in_grant`` is a level. It rises once the main domain has left reset, falls in
the cycle after the block's first beat (``in_start``) has been accepted, and
rises again in cycle *L* + 2,369 of that block. So at most one grant is open
and the next block's last beat can't be accepted before cycle *L* + 3,328.
Back-to-back blocks at the full input rate are therefore exactly 3,328 cycles
apart (3,840 samples in 2.296 us, 1.672 Gsample/s). The interval is 3,328
cycles plus the cycles that the upstream spends between the grant and its
first beat and in idle cycles inside the block. The rate of eight tracks at
190 Msample/s (1.52 Gsample/s) needs a block every 2,526.3 ns, 3,661.3 cycles
at 690 ps, so the upstream may spend at most 333 cycles and blocks are then
3,661 cycles (2,526.1 ns) apart. That also holds at exactly 1.45 GHz.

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

phi is computed exactly, and the RTL may use forward differences.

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
next segment. The solver reads the holding copy.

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
of any float operation of sections 4.7 and 4.8 for a segment has an exponent
outside -512 to 511, the fit of that segment is invalid.

The reciprocal uses a table seed and one Newton step on the magnitude of m::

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

Each unit is one module in its own file, and the table lists them. The planned
and measured cell counts of each unit are in section 13.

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

The SRAMs, clock gates and synchronizers stand behind the wrappers tge_bank
(fakeram7_128x64), tge_window_mem (fakeregfile_64x64), tge_clock_gate and
tge_sync. The macros' behavioral models are the project's own
(rtl/fakeram7_128x64.v, rtl/fakeregfile_64x64.v), because the kit ships none
that fits.

5.1 Unit timing contracts
-------------------------

The sequencer holds a 12-bit block counter ``tick``. While a block is in
process, tick equals c - L in cycle *c*, for *c* from L + 2 to L + 3,330 (tick
counts 2, 3, ... 3,330), and tick is 0 otherwise. Because each unit derives its
own timing from tick, the units agree on the timetable of section 3.2 and need
no other handshake. A unit that is far from the sequencer registers tick on
entry and allows for that cycle in its own timing.

The table gives the cycles that each unit must keep, relative to *L*.

.. table:: Unit timetable

   ============ ==================================================== ===================================
   Unit         Event                                                Cycle
   ============ ==================================================== ===================================
   tge_input    block_close pulse                                    L + 1
   tge_input    grant_request pulse from tge_seq                     L + 2368, in_grant high from L + 2369
   tge_interp   y_valid high, pass 1 (sample j in L + 17 + j)        L + 17 to L + 976
   tge_interp   y_valid high, pass 2 (sample j in L + 1185 + j)      L + 1185 to L + 2144
   tge_interp   pass 2 entry i written by the solver                 before L + 1169 + 240 i
   tge_detector last posterior of pass 1                             no later than L + 1036
   tge_detector last posterior of pass 2                             no later than L + 2204
   tge_accum    holding copy of a segment loaded                     at most 40 cycles after its last posterior
   tge_accum    holding copy unchanged                               at least 200 cycles after its load
   tge_solver   four segments that end together solved, lane order   within 240 cycles of their seg_done
   tge_solver   final coefficients of segment s in its table         by L + 2337 + 60 s
   tge_outres   output beat g, from lane g / 240's bank              L + 2369 + g
   tge_seq      block_finish pulse (status update)                   L + 3328
   ============ ==================================================== ===================================

The interpolator computes the pass 1 coefficients itself from the active
configuration (section 4.2). The detector emits its posteriors window by
window, each window from step 16 w + 15 down to 16 w, at most one a cycle, and
each carries t, y(t) and q(t). The solver keeps the coefficient table of pass
2 and of the final resample.

The top gates the clocks of the lane units, the solver and the output
resampler. The table gives the ticks in which each unit's clock runs. A unit
sees no clock edge outside its window. It must finish its work inside the
window and keep whatever state the next block needs. The synchronized reset
also opens every window (section 8.3).

.. table:: Clock windows

   ================================================= =============================================
   Unit                                              Clock runs
   ================================================= =============================================
   tge_interp, tge_detector of lane k                tick 2 to 2300
   tge_accum of lane k                               as tge_solver, so that its holding copy stays readable
   tge_solver                                        tick 2 to 3330, and 8 cycles after tick returns to 0
   tge_outres                                        tick 2300 to 3330
   tge_input, tge_seq, tge_regs                      always (ungated)
   ================================================= =============================================

5.2 Unit interfaces
-------------------

The units are written in Verilog-2005, with SystemVerilog only where it is
needed, and must compile both in the simulator and in Verilator. Every unit
has the clock ``clk``, which the top may gate (section 5.1), and the
synchronous active-high reset input ``reset``, already synchronized and
pipelined by the top. No register has an asynchronous reset, because no ASAP7
scan flop has one. Every output port of a unit is driven by a flop unless its
table says otherwise. An input that comes from another unit over a long bus is
registered on entry, one flop stage before any logic, and the unit counts that
stage in its own latency. LANES is 4 at the top, and the per-lane units have
the parameter LANE (0 to LANES - 1). Widths that scale with the lane count are
given for LANES = 4.

The sample bank wrapper holds the macro as instance u_ram and registers its
read data. Its ports are listed below.

.. table:: tge_bank ports

   ============ ==== ===== ================================================
   Port         Dir  Width Function
   ============ ==== ===== ================================================
   clk          in   1     clock
   ce           in   1     any access
   we           in   1     write
   addr         in   7     word address
   wdata        in   64    write data
   rdata        out  64    read data, address in cycle c gives data in cycle c + 2
   ============ ==== ===== ================================================

The behavioral model has the kit's pin names: clk, ce_in, we_in,
addr_in[6:0], wd_in[63:0] and rd_out[63:0]. Its read data change after the
clock edge. Its write-through value does not matter, because no bank is read
and written in one cycle.

The window memory wrapper holds the macro as instance u_ram and registers its
read data in the same way. Its ports are listed below.

.. table:: tge_window_mem ports

   ============ ==== ===== ================================================
   Port         Dir  Width Function
   ============ ==== ===== ================================================
   clk          in   1     clock of both ports
   wen          in   1     write enable
   waddr        in   6     write address
   wdata        in   64    write data
   ren          in   1     read enable
   raddr        in   6     read address
   rdata        out  64    read data, address in cycle c gives data in cycle c + 2
   ============ ==== ===== ================================================

The kit's pins are rclk, wclk, ren_in, wen_in, raddr_in[5:0], waddr_in[5:0],
wdata_in[63:0], wmask_in[63:0] and rdata_out[63:0].

The input writer's ports are listed below. The bank index *b* of the write
enables and addresses is 4 x buffer + lane.

.. table:: tge_input ports

   ============== ==== ===== ================================================
   Port           Dir  Width Function
   ============== ==== ===== ================================================
   clk            in   1     main clock
   reset          in   1     synchronous reset
   in_valid       in   1     block port
   in_start       in   1     block port
   in_tag         in   3     block port
   in_data        in   32    block port
   in_grant       out  1     block port
   grant_request  in   1     from tge_seq, one-cycle pulse in cycle L + 2368
   bank_we        out  8     write enable of bank b in bit b
   bank_waddr     out  56    word address of bank b in bits 7b + 6 to 7b
   bank_wdata     out  64    write data, shared by all banks
   load_tag       out  3     tag of the most recently opened block, held
   block_open     out  1     one-cycle pulse in the cycle after the opening beat is accepted
   block_close    out  1     one-cycle pulse in cycle L + 1
   close_buffer   out  1     buffer of the closed block, valid with block_close
   drop_count     out  16    dropped beats
   start_errors   out  16    in_start beats inside a block
   ============== ==== ===== ================================================

in_grant rises 8 cycles after reset falls, falls in the cycle after the opening
beat is accepted, and rises again in the cycle after grant_request. The
buffers alternate, starting with buffer 0 after reset.

The sequencer's ports are listed below.

.. table:: tge_seq ports

   ==================== ==== ===== ================================================
   Port                 Dir  Width Function
   ==================== ==== ===== ================================================
   clk                  in   1     main clock
   reset                in   1     synchronous reset
   block_close          in   1     from tge_input
   close_buffer         in   1     from tge_input
   load_tag             in   3     from tge_input
   posterior_valid      in   4     post_valid of each lane, for the turnaround assertion
   posterior_step       in   40    post_t of each lane, for the turnaround assertion
   tick                 out  12    block counter (section 5.1)
   proc_buffer          out  1     buffer in process
   proc_tag             out  3     tag of the block in process, latched from load_tag at block_close
   grant_request        out  1     one-cycle pulse in cycle L + 2368
   block_finish         out  1     one-cycle pulse in cycle L + 3328
   busy                 out  1     a block is in process
   lane_clock_enable    out  1     clock window of the lane units
   solver_clock_enable  out  1     clock window of the solver
   outres_clock_enable  out  1     clock window of the output resampler
   ==================== ==== ===== ================================================

The sequencer contains the assertion that the turnaround from a pass's last
posterior to the next pass's first resampled sample never exceeds 180 cycles.
With the fixed timetable the check rests on tick. At the latest allowed
posterior the turnaround is 1185 - 1036 - 1 = 148 cycles.

The interpolator's ports are listed below. The configuration inputs carry the
active configuration of the block's track and are stable from before *L*
until the block's passes end.

.. table:: tge_interp ports

   ============ ==== ===== ================================================
   Port         Dir  Width Function
   ============ ==== ===== ================================================
   clk          in   1     lane clock
   reset        in   1     synchronous reset
   tick         in   12    block counter
   cfg_phase    in   32    PHASE of the block's track
   cfg_freq     in   20    FREQ of the block's track
   cfg_gain     in   15    GAIN of the block's track
   coef_we      in   1     coefficient write to this lane
   coef_index   in   2     segment i within the lane, global segment 4 LANE + i
   coef_c0      in   30    C0
   coef_c1      in   20    C1
   coef_c2      in   12    C2
   coef_g0      in   16    G0
   coef_g1      in   16    G1
   bank_re      out  1     bank read
   bank_raddr   out  7     bank word address
   bank_rdata   in   64    read data, two cycles after the address
   y_valid      out  1     resampled sample valid
   y_data       out  10    resampled sample, signed
   ============ ==== ===== ================================================

The coefficient writes fill a local table of four entries that pass 2 uses.
The solver writes entry *i* after pass 1's segment 4 LANE + i has been solved.
The top routes the bank read port to this lane's bank of the buffer in
process.

The detector's ports are listed below. In the boundary metric ports the metric
of state *s* is in bits 8s + 7 to 8s.

.. table:: tge_detector ports

   ============ ==== ===== ================================================
   Port         Dir  Width Function
   ============ ==== ===== ================================================
   clk          in   1     lane clock
   reset        in   1     synchronous reset
   tick         in   12    block counter
   taps         in   32    h0 in 7:0, h1 in 15:8, h2 in 23:16, h3 in 31:24
   y_valid      in   1     from tge_interp
   y_data       in   10    from tge_interp
   alpha_in     in   64    alpha_out of lane LANE - 1, zeros for lane 0
   beta_in      in   64    beta_out of lane LANE + 1, zeros for lane LANES - 1
   alpha_out    out  64    alpha(960) of this lane's pass 1
   beta_out     out  64    beta(0) of this lane's pass 1
   post_valid   out  1     posterior valid
   post_t       out  10    step t
   post_y       out  10    y(t)
   post_q       out  6     q(t), signed, -16 to 16
   ============ ==== ===== ================================================

alpha_out and beta_out are loaded during pass 1 and held unchanged through pass
2. The pass 2 values are never exported. The detector contains the window
memory as instance u_window_mem.

The fit accumulator's ports are listed below.

.. table:: tge_accum ports

   ============ ==== ===== ================================================
   Port         Dir  Width Function
   ============ ==== ===== ================================================
   clk          in   1     lane clock
   reset        in   1     synchronous reset
   tick         in   12    block counter
   taps         in   32    as for tge_detector
   post_valid   in   1     from tge_detector
   post_t       in   10    from tge_detector
   post_y       in   10    from tge_detector
   post_q       in   6     from tge_detector
   seg_done     out  1     one-cycle pulse when the holding copy is loaded
   seg_index    out  2     segment within the lane
   moment_sel   in   5     held moment to read, from the solver
   moment_data  out  64    held moment, registered, moment_sel in cycle c gives data in cycle c + 1
   ============ ==== ===== ================================================

The table gives the index of each held moment on moment_sel.

.. table:: Moment order

   ========== ==============================
   Index      Moments
   ========== ==============================
   0 to 2     ss0, ss1, ss2
   3 to 6     sd0, sd1, sd2, sd3
   7 to 11    dd0, dd1, dd2, dd3, dd4
   12, 13     es0, es1
   14 to 16   ed0, ed1, ed2
   ========== ==============================

The solver's ports are listed below. The configuration inputs form the pass 1
coefficients that the solver updates.

.. table:: tge_solver ports

   ============ ==== ===== ================================================
   Port         Dir  Width Function
   ============ ==== ===== ================================================
   clk          in   1     solver clock
   reset        in   1     synchronous reset
   tick         in   12    block counter
   cfg_phase    in   32    PHASE of the block's track
   cfg_freq     in   20    FREQ of the block's track
   cfg_gain     in   15    GAIN of the block's track
   seg_done     in   4     seg_done of each lane
   seg_index    in   8     seg_index of each lane, 2 bits a lane
   moment_data  in   256   moment_data of each lane, 64 bits a lane
   moment_sel   out  20    moment_sel of each lane, 5 bits a lane
   coef_we      out  4     coefficient write, one bit a lane
   coef_index   out  2     segment within the lane
   coef_c0      out  30    C0, pass 1 results only
   coef_c1      out  20    C1
   coef_c2      out  12    C2
   coef_g0      out  16    G0
   coef_g1      out  16    G1
   outres_sel   in   4     segment of the final coefficient read
   outres_c0    out  30    final C0, registered, one cycle after outres_sel
   outres_c1    out  20    final C1
   outres_c2    out  12    final C2
   outres_g0    out  16    final G0
   outres_g1    out  16    final G1
   fit_valid    out  32    valid flags, pass 1 in 15:0, pass 2 in 31:16
   fit_word     out  512   segment s in bits 32s + 31 to 32s, phase_fix in 15:0, gain_fix in 31:16, pass 2
   ============ ==== ===== ================================================

The fit status outputs are live for the block in process, and tge_regs copies
them at block_finish.

The output resampler's ports are listed below. Its stream outputs are the
top's ports and are driven from flops.

.. table:: tge_outres ports

   ============ ==== ===== ================================================
   Port         Dir  Width Function
   ============ ==== ===== ================================================
   clk          in   1     output resampler clock
   reset        in   1     synchronous reset
   tick         in   12    block counter
   proc_tag     in   3     tag of the block in process
   coef_sel     out  4     segment of the final coefficient read
   coef_c0      in   30    final C0, one cycle after coef_sel
   coef_c1      in   20    final C1
   coef_c2      in   12    final C2
   coef_g0      in   16    final G0
   coef_g1      in   16    final G1
   bank_re      out  1     bank read
   bank_rlane   out  2     lane of the bank to read
   bank_raddr   out  7     bank word address
   bank_rdata   in   64    read data of lane bank_rlane's bank of the buffer in process, two cycles later
   out_valid    out  1     block port
   out_start    out  1     block port
   out_tag      out  3     block port
   out_data     out  40    block port
   ============ ==== ===== ================================================

The register port's ports are listed below by clock domain.

.. table:: tge_regs ports

   ============== ======== ==== ===== ================================================
   Port           Domain   Dir  Width Function
   ============== ======== ==== ===== ================================================
   reg_clk        register in   1     register port clock
   reg_reset      register in   1     synchronized register port reset
   reg_req        register in   1     block port
   reg_write      register in   1     block port
   reg_addr       register in   8     block port
   reg_wdata      register in   32    block port
   reg_ack        register out  1     block port
   reg_rdata      register out  32    block port
   clk            main     in   1     main clock
   reset          main     in   1     synchronous reset
   load_tag       main     in   3     from tge_input
   block_open     main     in   1     from tge_input
   block_finish   main     in   1     from tge_seq
   proc_tag       main     in   3     from tge_seq
   busy           main     in   1     from tge_seq
   drop_count     main     in   16    from tge_input
   start_errors   main     in   16    from tge_input
   fit_valid      main     in   32    from tge_solver
   fit_word       main     in   512   from tge_solver
   cfg_taps       main     out  32    active TARGET
   cfg_phase      main     out  32    active PHASE of the block's track
   cfg_freq       main     out  20    active FREQ of the block's track
   cfg_gain       main     out  15    active GAIN of the block's track
   ============== ======== ==== ===== ================================================

The configuration outputs are the active set, selected by load_tag and
registered. The request crosses as a level and the acknowledge returns as a
level, through tge_sync instances. The register map and its behavior are given
in *Enkianthus-TGE interface*, sections 4 and 5.

The synchronizer and the clock gate have the ports below.

.. table:: tge_sync and tge_clock_gate ports

   ============== ============ ==== ===== ================================================
   Module         Port         Dir  Width Function
   ============== ============ ==== ===== ================================================
   tge_sync       clk          in   1     destination clock
   tge_sync       d            in   WIDTH independent bits to synchronize
   tge_sync       q            out  WIDTH synchronized bits
   tge_clock_gate clk          in   1     clock
   tge_clock_gate enable       in   1     functional enable
   tge_clock_gate test_enable  in   1     test_mode, forces the clock on
   tge_clock_gate gated_clk    out  1     gated clock
   ============== ============ ==== ===== ================================================

tge_sync is two plain flops without reset, and its first stage feeds only the
second. tge_clock_gate is a latch, transparent while clk is low, and an AND
gate in the RTL. Synthesis maps it to the kit's integrated clock gate cell.

6 Memories
==========

The twelve macros are the kit's abstract memories, and the table lists both
kinds. Both have only a typical timing view, and every figure that rests on
them is an estimate.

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
windows. Window w's forward metrics are written while window w is resampled
and read three windows later.

7 Floorplan
===========

7.1 Core size
-------------

The die is a 1.6:1 rectangle, long side west to east, at 62% starting
utilization. Utilization is the cell and macro area over the core area, with
the halos not counted. The core is derived from the planned area in the table.

.. table:: Core size at the planned area

   ====================================== ======================= ==============
   Item                                   Derivation              Value
   ====================================== ======================= ==============
   Standard cells                         about 85,000 cells      13,100 um2
   Sample banks                           8 x 16.72 x 21.60 um    2,889.2 um2
   Window memories                        4 x 8.36 x 28.00 um     936.3 um2
   Cells and macros                                               16,925.5 um2
   Core area                              16,925.5 / 0.62         27,300 um2
   Core height                            sqrt(27,300 / 1.6)      130.6 um
   Core width                             1.6 x 130.6             209.0 um
   Band height                            130.6 / 4               32.7 um
   ====================================== ======================= ==============

A band of 32.7 um holds a window memory (28.00 um) with its two 2 um halos.
The final core size is set from the first synthesis, with the measured cell
area in place of the planned 13,100 um2, and rounded up to whole rows. That
figure is recorded in section 13 once it has been measured. The regions below
are given at the planned size and scale with the final core.

7.2 Regions
-----------

Data enter on the west, flow east along four lane bands, and leave on the
east. Band *k* holds lane *k*, with lane 0 in the south. The table lists the
regions from west to east.

.. table:: Floorplan regions

   ==================== ========================================== ==========================================================
   Region               Place                                      Contents
   ==================== ========================================== ==========================================================
   Bank field           x 0 to 50 um                               eight banks in two columns, lane k's pair in band k
   Bank channel         between the bank columns, about 16.5 um    bank interface flops and the input writer
   Input flops          west edge, between the banks of bands 1    ``in_`` pins and their capture flops
                        and 2
   Window memory column x 52 to 61 um                              one window memory per band, pins facing east
   Lane bands           x 61 to about 189 um, 32.7 um each         interpolator, detector and fit accumulator, west to east
   Output resampler     east of the window memories, on the line   reads the banks, output pipelined east
                        between bands 1 and 2
   Solver column        x about 189 to 209 um                      solver, coefficient table, ``out_`` pins at mid-height
   Register block       north end of the solver column             ``reg_`` pins, handshake and register file
   ==================== ========================================== ==========================================================

The west bank column (buffer 0) is flush with the core edge, and both columns
face their pins into the channel, which is about 16.5 um wide between the
macros. The bank field is then 16.72 + 16.5 + 16.72 = 50 um wide. The boundary
between the lane bands and the solver column is set so that both regions start
near 67% density. Coefficients go back west from the solver to the
interpolators over pipelined buses with several cycles of slack.

7.3 Macros
----------

Every macro keeps a 2 um halo, sits on the manufacturing grid, and has its
rows fully tapped around it. The table gives the placement of each macro
column. The kit's macros have their pins on the west edge in orientation R0.

.. table:: Macro placement

   ================ ====================== ============ ===============
   Column           Macros                 Orientation  Pins face
   ================ ====================== ============ ===============
   West bank column buffer 0, lanes 0 to 3 MY           east (channel)
   East bank column buffer 1, lanes 0 to 3 R0           west (channel)
   Window memories  lanes 0 to 3           MY           east
   ================ ====================== ============ ===============

Within a band the banks are centered, except that bands 1 and 2 push their
banks away from their common boundary, which opens the gap on the west edge
for the ``in_`` pins and their capture flops.

7.4 Pins
--------

Each interface has its own die edge. The table gives the pin edges.

.. table:: Pin edges

   ====== ====================================================== =================================================
   Edge   Ports                                                  Place
   ====== ====================================================== =================================================
   West   in_valid, in_start, in_tag, in_data, in_grant          mid-height, between the banks of bands 1 and 2
   East   out_valid, out_start, out_tag, out_data                mid-height of the solver column
   North  reg_clk, reg_rst_n, reg_req, reg_write, reg_addr,      above the register block, at the east end
          reg_wdata, reg_ack, reg_rdata
   South  clk, rst_n, test_mode, scan_en, scan_in, scan_out      clk at the center, the others beside it
   ====== ====================================================== =================================================

Pins on the west and east edges use the horizontal layers M4 and M6, and pins
on the north and south edges the vertical layers M5 and M7. The pin order of
both stream edges is handed over with the layout.

8 Clocks, resets and modes
==========================

8.1 Clocks and modes
--------------------

The table lists the clock periods in each mode. The main and register clocks
are asynchronous to each other.

.. table:: Clocks

   ========= ======= ========== ==========
   Clock     Port    func       shift
   ========= ======= ========== ==========
   clk       clk     0.690 ns   10.0 ns
   reg_clk   reg_clk 4.0 ns     10.0 ns
   ========= ======= ========== ==========

Uncertainty is 21 ps for setup and 8 ps for hold on every clock. The two modes
are set by the test controls as the table shows.

.. table:: Modes

   ====== ========= ======= ===============================================
   Mode   test_mode scan_en Use
   ====== ========= ======= ===============================================
   func   0         0       operation
   shift  1         1       scan shift, both clock ports driven at 100 MHz
   ====== ========= ======= ===============================================

8.2 Clock tree
--------------

The clk pin is at the center of the south edge. A root buffer beside it drives
a trunk on M7 to the core center, and an H-tree on M6 and M7 reaches 16 taps,
four in each band. The horizontal M6 segments run on the band boundaries to
leave the M6 tracks inside the bands to the west-to-east buses. The table gives
the levels at the planned core of 209 x 131 um, in core coordinates.

.. table:: H-tree levels

   ======= ====== ================================== =================================
   Level   Layer  Runs                               Ends
   ======= ====== ================================== =================================
   Trunk   M7     north from the clk pin at x 104.5  core center (104.5, 65.3)
   1       M6     along the boundary of bands 1, 2   x 52.2 and 156.7
   2       M7     north and south                    band boundaries y 32.7 and 98.0
   3       M6     along those boundaries             x 26.1, 78.4, 130.6 and 182.9
   4       M7     north and south                    band centers y 16.3, 49.0, 81.6 and 114.3 (16 taps)
   ======= ====== ================================== =================================

The levels scale with the final core. Each tap column stands midway between
the two M9 straps of the power grid pair nearest to its place, so that the
tap and its gates draw their current close to a via stack of each net
(section 9.4). A column that would cross a macro takes the nearest pair that
is clear of the macros, and never one in the macro field, whose short rows in
the bank channel are fed by few stacks (r02 read 2.24% of VSS drop at a tap
there). The west tap column therefore stands just east of the window memory
column. The columns of levels 1 and 2 move sideways to the nearest free place.

The unit clock gates sit below the taps, and the tree builder makes the leaf
trees below them. A gated unit that spans several taps has a copy of its gate
at each tap that serves at least eight of its registers, with the same enable.
Every gate copy hangs directly on its tap net. Sinks go to the nearest tap.

The tree builder balances each leaf tree on its own, and a gated tree comes
later than an ungated one by its gate and its deeper fan-out. The leaf roots
are therefore balanced at SS by chains of BUFx12f delay buffers behind their
drivers, up to the latest root. A chain of BUFx6f left 62 ps of clock slew at
the first leaf buffers behind it (r07), so each link is as strong as a tap. A tap's chain takes only the tap's own
registers, so that the gates on the tap keep their place. A structure in
which every leaf tree starts at a gate, with the ungated registers behind a
gate whose enable is tied high, halved the delay buffers in r05, but the
equivalence proof of the last netlist found the macros' clock pins behind
such a gate different from the RTL's, so it was taken out again (runs r05 to
r07). A third structure, with only the registers behind such gates and the
macros on the tap net, passed the proof but needed 259 delay buffers against
250 without it (r09a, runs/r09_closure.rst), so the leaf roots are still
balanced by delay chains. The skew over the
register and macro clock pins of each clock must stay under 50 ps at SS in
operation, so that, with the 21 ps of uncertainty, the clock takes under 11%
of the 690 ps period. Every clock net above the leaf buffers
is routed on M6 and M7. The clock transition is at most 50 ps and the data
transition at most 120 ps. reg_clk enters on the north edge beside the
register block and drives only that block, with a short tree under the same
layer and transition rules.

8.3 Unit clock gates
--------------------

The top gates three groups of units, each through tge_clock_gate. The
synchronized reset of the domain is ORed into every enable, because a unit
without clock edges would never see its synchronous reset. The windows are
given in section 5.1.

.. table:: Unit clock gates

   ==================== ================================== ==========================================
   Gate                 Units                              Enable
   ==================== ================================== ==========================================
   Lane k               tge_interp, tge_detector,          lane_clock_enable or lane k's reset
                        tge_accum of lane k
   Solver               tge_solver                         solver_clock_enable or the solver's reset
   Output resampler     tge_outres                         outres_clock_enable or the resampler's reset
   ==================== ================================== ==========================================

tge_input, tge_seq and tge_regs are not gated. test_mode drives the
test_enable input of every gate and enables it.

8.4 Resets
----------

Every register has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous reset. Each reset port feeds a two-stage synchronizer
(tge_sync) in its own domain, and the synchronized reset is pipelined to the
units. rst_n passes one shared stage and then one stage for each unit group,
and reg_rst_n passes two stages to the register port. In test mode a low
reset port enters the first pipeline stage at once, past the synchronizer,
and the synchronizer releases it two clock edges after the port rises. The port's
direct path is an AND with test_mode, so that it is blocked structurally in
operation. The minimum low time of each reset and the
outcome of a reset of one domain alone are given in *Enkianthus-TGE
interface*, section 4.2.

In release 2.1 reg_rst_n also enters a second two-stage synchronizer, on
clk, in the register unit (u_sync_port_reset). While the port is low it
holds toggle_count, the main side's count of register clock toggles, at
zero, so a request is taken only after the register side's own reset has
acted (section 17.2). Both synchronizers take the port through its input
buffer.

8.5 Test mode
-------------

test_mode is 0 in operation. When it is high, every clock gate is enabled and
a low reset port asserts its reset without waiting for the synchronizer. The
tester then controls every clock edge and the assertion of each reset
directly. Scan shift is described in section 10.

9 Power grid
============

9.1 Structure
-------------

Signals use M1 to M7, and the power grid uses M8 and M9. The M1 rails of the
rows are doubled by M2 rails and joined to them along their whole length.
Vertical M9 straps in VDD and VSS pairs cross the core, and each strap drops a
via stack from M2 to M9 onto every rail of its net that it crosses. A ring on
M8 and M9 around the core ties the straps together. M8 carries the ring and
the stacks' landing pads, and no straps over the rows, because a horizontal
M8 strap would cut the stacks of the other net's rails along its whole length
and leave those rails unfed. The straps also cross every macro and drop via
stacks onto its M4 supply pins. The M9 straps are the block's supply pins
over their full length.

The pair pitch is a sixth of the bank column pitch, (16.72 + 18.0) / 6 =
5.787 um. Each pair starts with its VSS strap, and the pattern is aligned so
that a VSS strap stands at the west edge of the window memory column. Each
strap is 1.6 um wide, with 1.0 um between the two straps of a pair, the
spacing that the kit asks between wires of 1 um and more. A window memory is
8.36 um wide and its M4 supply pins 8.17 um long, so two straps of each net
can cross it only if the pair pitch plus that spacing leaves room for a full
stack at each end: at 5.787 um each window memory is crossed by one whole
strap of each net and by one more that covers 0.69 um of its pins, enough
for a stack of four cuts. That gives 36 VDD and 38 VSS stacks on each window
memory, against 18 VDD stacks at the pitch of 6.944 um (five pairs a bank
column), where the pins can hold only three straps. Every bank is crossed by
three straps of each net. The clock tap columns of section 8.2 stand midway
between the two straps of a pair.

9.2 Via stacks
--------------

The kit's via rules draw a stack as one array of cuts for each level. Under a
1.6 um strap such an array left M7 pads as wide as the strap, over the 0.64 um
limit of M7, and its V6 cuts 34 nm apart, under the 45 nm that V6 needs. Each
level of a stack therefore takes at most four cuts at a pitch of 114 nm,
which leaves 82 nm between V6 cuts and 74 nm between V8 cuts and keeps every
pad within its layer's width limit. Five cuts would make the M5 pad 480 nm
wide, an even multiple of the 24 nm minimum width, which M5 does not allow. The via rule between M5 and M6 allows one
cut at the rail's width, so V5 has a single cut. The table gives the cuts and
resistance of one stack from M2 to M9 with the kit's cut resistances.

.. table:: Via stack from M2 to M9

   ====== ==== ============== ==========
   Level  Cuts Each           Level
   ====== ==== ============== ==========
   V2     4    17.2 ohm       4.30 ohm
   V3     4    17.2 ohm       4.30 ohm
   V4     4    11.8 ohm       2.95 ohm
   V5     1    11.8 ohm       11.80 ohm
   V6     4    8.2 ohm        2.05 ohm
   V7     4    8.2 ohm        2.05 ohm
   V8     4    6.3 ohm        1.58 ohm
   Stack                      29.0 ohm
   ====== ==== ============== ==========

The stacks take signal tracks under every strap. On the vertical layers a pad
is about 0.37 um wide and repeats at every rail of the strap's net, 0.54 um
apart, so the tracks under it are lost along the whole strap. On the
horizontal layers a pad blocks the track at the rail for about 0.5 um. The
table gives the tracks that one strap takes. With 102 straps across the core
width of 295.9 um (51 of each net), the stacks take about 14% of the M3
tracks and 15% of the M5 and M7 tracks, against 12% at the 84 straps of the
earlier pitch.

.. table:: Signal tracks taken by the stacks of one strap

   ====== ========== ============== =====================================
   Layer  Pitch      Pad            Tracks taken
   ====== ========== ============== =====================================
   M3     36 nm      360 nm wide    11, along the strap
   M4     48 nm      24 nm high     1 at each rail, for 0.4 um
   M5     48 nm      366 nm wide    9, along the strap
   M6     64 nm      32 to 54 nm    1 at each rail, for 0.4 um
   M7     64 nm      374 nm wide    7, along the strap
   ====== ========== ============== =====================================

9.3 Power estimate
------------------

The grid is derived from the power that the sign-off measured on the
workload run of the testbench at the typical corner, with parasitics of the
routed layout of r02. The sign-off counts each macro at its stated figure,
2.0 mW a bank and 1.5 mW a window memory, and adds the internal power of the
macros' Liberty views. Both macro figures are estimates, because the macros
have only an abstract, typical-only model. The table gives the figures by
part.

.. table:: Measured power, r02

   ============================= ========== ===========================================
   Part                          Power      Source
   ============================= ========== ===========================================
   Clock network                 27.8 mW    clock tree buffers, gates and clock pins
   Registers                     60.2 mW    sequential cells
   Logic                         21.5 mW    combinational cells
   Macros, stated figures        22.0 mW    8 x 2.0 mW and 4 x 1.5 mW, estimates
   Macros, Liberty views         51.7 mW    32.2 mW in the banks, 19.5 mW in the
                                            window memories, estimates
   Block                         183.3 mW
   ============================= ========== ===========================================

9.4 Static drop
---------------

The static drop on each supply net must stay under 2% of the supply. The block
is one level, and its own grid takes the whole 2%. The drop is estimated at
the slow corner, where the same power at 0.63 V draws the most current
against the smallest limit of 12.6 mV. The assumptions are:

- The block draws 183.3 mW / 0.63 V = 291 mA, of which the standard cells
  take 109.5 mW, or 174 mA.
- The cells' current is spread over the rows outside the macro halos, about
  47,900 um2, which gives 3.63 uA/um2 on average. The lane bands are taken at
  twice that, 7.27 uA/um2, to cover local density and activity.
- A rail is shared by the two rows beside it and collects their current over
  0.54 um of height, 3.93 uA per um of length. The M1 rail, 0.018 um wide at
  1.27 ohm a square, has 70.4 ohm per um, and the M2 rail at 0.83 ohm a
  square 46.2 ohm per um, so the pair has 27.9 ohm per um.
- A via stack has 29.0 ohm (section 9.2), and the M9 straps are fed along
  their full length as the block's pins and stand at the supply.

A rail fed from straps of its net at pitch *P* on both sides drops j R P^2 / 8
at its middle, and each stack carries j P. With j = 3.93 uA/um,
R = 27.9 ohm/um and the stack at 29.0 ohm, the drop in mV with *P* in um is::

   drop(P) = 0.0137 P^2 + 0.114 P

The table gives the drop at the chosen pitch and at the earlier ones.

.. table:: Static drop of the cell rows at 0.63 V

   ======================================= ============ ================
   Case                                    Pitch        Drop
   ======================================= ============ ================
   Chosen pitch, from r09                  5.787 um     1.1 mV (0.18%)
   Pitch of r06 to r08                     6.944 um     1.5 mV (0.23%)
   Pitch of r04 and r05                    8.68 um      2.0 mV (0.32%)
   Pitch of r03, with its 14 ohm stacks    17.36 um     5.1 mV (0.82%)
   Limit                                   about 26 um  12.6 mV (2%)
   ======================================= ============ ================

The ladder covers the rows on average. The drop that r03 measured came from
a few spots, where a clock tap gathered its delay chain, its gate copies and
their first leaf buffers in a few rows between two straps (17.4 mV at the
tap of band 2, column 0, against 1.0 mV on average). The tap columns
therefore stand midway between the two straps of a pair, so that a tap's
current enters the rails within about 1.3 um of a stack of each net.

The macros draw their current through the stacks from the straps to their M4
supply pins. Each stack from M4 to M9 has 20.4 ohm. A bank at 6.0 mW draws
9.6 mA at 0.63 V through 84 stacks of each net and drops about 2.3 mV. A
window memory at 6.4 mW draws 10.1 mA through 36 stacks of VDD and 38 of VSS,
and drops about 5.7 mV on VDD and 5.4 mV on VSS, to which the grid adds the
rows' share. The window memories set the pitch. At the pitch of r06 to r08
a window memory had 18 VDD stacks under its one VDD strap, which the
estimate put at 11.4 mV; the sign-off read 14.4 mV (2.06%) there on r06, and
in r05, with one strap of each net, 11.6 mV on VDD and 14.9 mV on VSS at
0.70 V (1.65% and 2.13%), and nowhere else over 1.8%. The drop there follows
the number of stacks, since the macro's current enters through them alone.
At the present pitch the sign-off of r09 read 8.4 mV (1.19%) on VDD and
7.9 mV (1.13%) on VSS at 0.70 V, again at the window memories.

The estimate holds only while the straps are fed along their length. A 1.6 um
strap at 0.40 ohm a square fed only at the north and south edges would drop
far more than the limit along the 181 um core, so the straps stay block pins
over their full length, and the chip's grid above must meet them along it.

10 Scan
=======

Every flop is a scan flop. The chains are stitched by location after the first
global placement, and each chain takes its flops from one clock domain. The
table lists the chains at the planned size.

.. table:: Scan chains

   ========= ========= ===================== ==============================
   Chains    Clock     Flops                 Ports
   ========= ========= ===================== ==============================
   0 to 14   clk       about 1,560 each      scan_in[0] to scan_in[14], scan_out[0] to scan_out[14]
   15        reg_clk   every reg_clk flop    scan_in[15], scan_out[15]
   ========= ========= ===================== ==============================

No chain mixes clocks, and no chain ends on the first stage of a synchronizer.
Each main chain takes a slice of the core, counted from west to east. It runs
north through the west half of its slice and back south through the east half,
so both of its ends lie near the scan pins on the south edge. The scan ports
are not connected in the RTL, and the chains are made in the layout.

The chains shift in shift mode, with test_mode and scan_en high and both clock
ports at 100 MHz. Because every clock gate is enabled in test mode,
every flop of a chain sees the shift clock.

11 Timing budget
================

11.1 Derates
------------

Drive qualification wants end-of-life timing. A set-up script builds the
derates from the installed kit at build time and only tightens them. The table
lists the derates of each corner.

.. table:: End-of-life derates

   ====== ============ ===================== =======
   Corner Objects      Late                  Early
   ====== ============ ===================== =======
   SS     data cells   1.05 x 1.07 = 1.1235  0.95
   SS     clock cells  1.05 x 1.03 = 1.0815  0.95
   SS     macros       1.10 x 1.07 = 1.177   0.90
   SS     nets         1.05                  0.95
   FF     cells        1.05                  0.95
   FF     macros       1.10                  0.90
   FF     nets         1.05                  0.95
   ====== ============ ===================== =======

The set-up stops before it writes a derate file when a factor is looser than
the table's (1.05, 1.07, 1.03 and 1.10 late, 0.95 and 0.90 early) or a
derate is under its late value or over its early value.

The macros get the 10% derate because they have only a typical view. A 690 ps
period less 21 ps of uncertainty leaves 669 ps, which is about 595 ps of
library delay on a data path at the late derate of 1.1235.

11.2 Path rules
---------------

The RTL and the layout keep the rules in the table, so that every path fits
that budget.

.. table:: Path rules

   ============== ===========================================================================
   Path           Rule
   ============== ===========================================================================
   ACS loop       add, modulo compare and select of 8-bit metrics in one cycle, inside one recursion unit
   Multipliers    two stages, the reduction tree registered in carry-save form and the final adder merged with the next add
   Memory reads   read data registered beside the macro before any logic
   Input ports    each ``in_`` bit captured by a flop beside its pin, 380 ps left of 690 after 310 ps of input delay
   Output ports   each ``out_`` bit driven by a flop beside its pin, 415 ps left after 275 ps of output delay
   Long buses     a register stage for every 50 um of wire
   Crossings      bounded by set_max_delay of one main clock period
   ============== ===========================================================================

The crossings between clk and reg_clk are asynchronous. Their bound of one main
clock period (0.690 ns) makes the held request fields and the read data settle
before the synchronized level that qualifies them is seen.

11.3 Port budgets
-----------------

The table gives the external delay of each port group, measured against the
clock of its interface.

.. table:: Port budgets

   ================ ======== =========== ============ ======== ==========================================
   Group            Clock    Input delay Output delay Left     Ports
   ================ ======== =========== ============ ======== ==========================================
   Stream input     clk      310 ps                   380 ps   in_valid, in_start, in_tag, in_data
   Grant            clk                  275 ps       415 ps   in_grant
   Stream output    clk                  275 ps       415 ps   out_valid, out_start, out_tag, out_data
   Register input   reg_clk  2.0 ns                   2.0 ns   reg_req, reg_write, reg_addr, reg_wdata
   Register output  reg_clk              2.0 ns       2.0 ns   reg_ack, reg_rdata
   ================ ======== =========== ============ ======== ==========================================

11.4 Placement and cells
------------------------

Placed timing at the slow corner, with scan flops, clock gates, derates and
uncertainty in, must come within 5% of the period (34.5 ps of negative slack)
before routing starts. SLVT cells may be at most 32% of all cells, and LVT is
unrestricted.

12 Estimator performance
========================

The reference model's study (``python3 model/study.py``) ran 6 blocks for each
channel setting, with the target taps 32, 64, 64, 32 and the start
configuration phase 0, frequency 0 and gain 4096. The table gives the results.
Phase is the RMS error in samples and gain the RMS error in percent, at the
start and after each pass. Symbol errors are the wrong signs of the pass 2
posteriors over the 23,040 symbols of a setting.

.. table:: Estimator error by channel setting

   ============ ======== ======== ======== ======== ======== ======== =======
   Setting      Phase    Phase    Phase    Gain %   Gain %   Gain %   Symbol
                start    pass 1   pass 2   start    pass 1   pass 2   errors
   ============ ======== ======== ======== ======== ======== ======== =======
   nominal      0.000    0.009    0.008    0.00     0.40     0.45     0
   phase 0.3    0.300    0.053    0.010    0.00     2.08     1.14     1
   drift 1e-4   0.119    0.024    0.015    0.00     0.64     0.58     1
   curvature    0.171    0.031    0.013    0.00     1.12     0.76     2
   gain 1.10    0.140    0.044    0.016    10.00    0.65     0.60     1
   gain 0.90    0.260    0.017    0.018    10.00    0.68     0.93     0
   gain slope   0.000    0.008    0.009    2.15     0.39     0.46     0
   noise 4      0.301    0.065    0.016    5.00     2.15     1.37     2
   ============ ======== ======== ======== ======== ======== ======== =======

No fit was invalid in any setting. With a soft symbol of LLR >>> 2 the gain
estimate diverged over the passes (at gain 0.90 the gain error went from 10%
to 79%), so the soft symbol saturates the LLR directly (section 4.4).

The model also shows these limits of the estimator:

- It pulls in about 0.45 sample of starting phase error either way.
- The solver's reciprocal has a relative error of at most about 2^-13.9.
- The cubic interpolator leaves a bias of about 0.01 sample near fractions of
  0.1.

13 Size and results
===================

The requirements estimate 80,000 placed cells, and the plan's unit estimates,
kept in the table below, add up to 85,300. The frozen netlist is 2.06 times
the plan. The table gives each unit's cells, registers and area in the
synthesized netlist of the frozen RTL (commit c60adf9, four lanes), the
netlist that r03 placed. The netlist is flat, and only registers and macros
keep their hierarchical names, so each combinational cell is counted with the
unit of the nearest register or macro that it feeds. Counting each cell with
the unit that drives it instead moves at most 460 cells of any unit (4.2% of
tge_regs). Areas are the cell sizes of the kit's LEF, before scan flops
replace the flops.

.. table:: Cells per unit, synthesized netlist of commit c60adf9

   ============== ====== ======== ================ ======== ========= ========== =====
   Module         Copies Planned  Measured each    Measured Registers Area (um2) Ratio
                         total                     total
   ============== ====== ======== ================ ======== ========= ========== =====
   tge_input      1      1,500    748              748      234       113.9      0.50
   tge_bank       8      -        82 to 115        754      512       167.0      -
   tge_interp     4      14,000   6,545 to 6,853   26,633   6,016     4,078.7    1.90
   tge_detector   4      34,000   8,038 to 8,402   32,966   7,284     4,697.0    0.97
   tge_accum      4      20,800   10,811 to 10,990 43,551   9,412     6,518.0    2.09
   tge_solver     1      7,000    43,576           43,576   9,355     6,570.9    6.23
   tge_outres     1      5,000    16,130           16,130   2,997     2,370.5    3.23
   tge_seq        1      500      103              103      25        14.9       0.21
   tge_regs       1      2,500    10,815           10,815   3,073     1,563.7    4.33
   Top level      1      -        52               52       20        10.0       -
   Total                 85,300                    175,328  38,928    26,104.6   2.06
   ============== ====== ======== ================ ======== ========= ========== =====

The top level holds the reset synchronizers and pipeline, the ten clock gates
and the bank read select of the output resampler. The twelve macros come on
top, 3,825.5 um2 by their LEF. Lanes 0 and 3 of the detector are smaller
because their outer boundary metrics are constant. The three lane units in
their four copies take 103,150 cells, 59% of the netlist.

Five units exceed the plan. The table gives what in each unit's function takes
the cells, with the cells of the named part in the frozen netlist.

.. table:: Causes of the excess

   ============ ======== ==============================================================================
   Module       Excess   Cause
   ============ ======== ==============================================================================
   tge_solver   +36,576  Two clusters of float units, each solving the fits of two lanes, so that four
                         segments that end together are solved within 240 cycles (section 5.1). A
                         cluster keeps 66 words of 28 bits in flop register files (6,430 cells) and has
                         a converter from the 67-bit matrix entries, a two-stage 18-bit multiplier, an
                         adder, a reciprocal and a finish unit, about 16,900 cells a cluster. The
                         coefficient table of 16 segments of 93 bits takes 5,191 cells and the 512 bits
                         of fit words 1,251.
   tge_accum    +22,751  The 17 moment sums of 26 to 53 bits (629 bits) each add in every cycle, and
                         their holding copy doubles the 629 bits. With the 17-way select of the 64-bit
                         read port and the five products of 11- and 12-bit operands, each multiplier in
                         two stages with carry-save registers, the sums take 8,557 cells a lane. The
                         16-entry reorder buffer, which puts the detector's reversed windows back in
                         step order, takes 1,083 a lane and the rebuild's four tap products 495.
   tge_interp   +12,633  The Farrow filter takes 2,741 cells a lane: four multipliers in two stages with
                         carry-save registers (184 registers) and delay lines of up to six stages that
                         keep sample and fraction in step (88 registers). The 320-bit sample window that
                         the four taps are selected from takes 1,034, the phase polynomial at 30 to 34
                         bits 1,076, the four-entry coefficient table of 93 bits an entry 865 and the
                         gain polynomial 287.
   tge_outres   +11,130  Four Farrow datapaths, one for each output sample of a cycle, each with its own
                         phase and gain polynomial and the two-stage multipliers of the interpolator,
                         3,365 cells a datapath. The shared 320-bit sample window takes 1,111.
   tge_regs     +8,315   Configuration of eight tracks in three sets (staged, pending and active) of 67
                         bits a track, with TARGET, is 1,704 registers and 5,286 cells. The status and
                         the snapshot of the 16 fit words and their flags are 1,088 registers and 3,828
                         cells, and the read data select 775.
   ============ ======== ==============================================================================

tge_input, tge_seq and tge_detector come in under the plan by 2,183 cells
together.

The table compares the size of the whole block with the requirements and the
plan.

.. table:: Size of the frozen netlist

   ========================== ====================== ================================== ====================
   Figure                     Requirements or plan   Measured                           Source
   ========================== ====================== ================================== ====================
   Placed cells               about 80,000           212,188                            place.log, r03
   Synthesized cells          85,300                 175,328 and 12 macros              netlist, c60adf9
   Registers                                         38,928                             netlist, c60adf9
   Standard cell area         13,100 um2             26,104.6 um2 synthesized,          netlist, c60adf9;
                                                     28,942.4 um2 with scan flops       floorplan.log, r03
   Core                       209.0 x 130.6 um       295.92 x 181.44 um                 floorplan.log, r05
   Die                        1.6:1                  304.56 x 190.08 um, 1.602:1        floorplan.log, r05
   Starting utilization       62%                    61.3%                              floorplan.log, r05
   ========================== ====================== ================================== ====================

Placement of r03 counts 212,188 standard cells, 36,860 more than the
netlist. Its repair removed 1,300 of the synthesized cells and added 38,160
buffers and inverters for the ports, the tie cells, the slew, load and fanout
limits and setup timing. The placed count leaves out the 5,850 tap cells and the
macros, and the clock tree, which adds its gate copies and delay buffers,
comes after it. The size stays an open item.

13.1 RTL freeze
---------------

The RTL is frozen at commit c60adf9, after the reset bypass change that the
crossing check of r02 called for. After freeze an RTL change needs a reason
from a report, a review finding or a failing test.

14 LANES
========

LANES is a parameter of the RTL, and the block is built at four lanes only.
The table compares the lane counts that the parameter's range of 2 to 5 would
allow, at the 0.690 ns period. A bank holds 1,024 samples, so a sub-block of
more than 992 samples needs two banks per lane and buffer.

.. table:: Lane counts

   ===== ============== ============== ====== ================
   LANES Block (cycles) Gsample/s      Macros Split segments
   ===== ============== ============== ====== ================
   2     5,248          1.06           10     no
   3     3,968          1.40           15     yes
   4     3,328          1.67           12     no
   5     2,944          1.89           15     yes
   ===== ============== ============== ====== ================

Only four lanes meet both the rate of eight tracks at 190 Msample/s (1.52
Gsample/s) and the twelve macros. LANES 2 and 3 fall below that rate. LANES 3
and 5 need fifteen macros and split segments between lanes. The RTL therefore
stops elaboration for any value of LANES other than 4.

15 ECO 1
========

Release 1.1 is release 1.0 (layout r09) with one functional change in the
register unit, made as an ECO. The frozen RTL, bench and flow scripts stay as
they are, and ``make final`` still builds r09. The RTL and bench changes are
patches in eco/, which make applies to a copy under build/eco1/source. The
patched copy is synthesized as the frozen RTL was, and the stage
flow/eco1.tcl takes its changed cones into the final database of r09.

15.1 Failing case
-----------------

In release 1.0 the main side takes a register request again four clk cycles
after its reset ends. The wait covers an acknowledge that the register side
sampled just before the reset cleared it. The register side still takes that
acknowledge, and lowers request_level two reg_clk periods later, so the main
side must not see the old request level as a new request in the meantime.
With the 16-cycle minimum of rst_n the main side takes requests again 18 clk
periods (12.4 ns) after the reset cleared the acknowledge. Two reg_clk
periods are 8.0 ns at 250 MHz, but above a reg_clk period of about 6.2 ns the
old request level starts a second execution. The bench run reset_main with
``+reg_period_ns=7.0`` fails so on the frozen RTL. A chip may run the register
port slower than 250 MHz, and the interface of release 1.0 gave the reset
minimum in clk cycles alone, so the wait is made to end on reg_clk edges
instead of being moved into the reset minimum.

15.2 Register port wait
-----------------------

The register side keeps a toggle that changes at every reg_clk edge outside
its own reset. It crosses into the clk domain through a third synchronizer of
the register unit, and the main side counts the changes that it sees after a
main reset, up to three. A request starts an access only when the count is
three, in addition to the conditions of release 1.0. The settle count of
release 1.0 stays as it is. The table lists the six new registers.

.. table:: Registers of the register port wait

   ============================== ======== ============ ==========================================
   Register                       Clock    Reset        Function
   ============================== ======== ============ ==========================================
   reg_clock_toggle               reg_clk  reg_reset    changes at every reg_clk edge
   u_sync_toggle.stage1, stage2   clk      none         synchronizer of the toggle
   toggle_seen                    clk      none         the synchronized toggle one cycle later,
                                                        loaded in reset too
   toggle_count (2 bits)          clk      reset, to 0  changes seen since the reset, saturating
                                                        at 3
   ============================== ======== ============ ==========================================

toggle_seen has no reset, so that the first cycle after a reset counts no
change that did not happen. In operation the count stays at 3 and the
handshake is that of release 1.0.

15.3 Derivation of the count
----------------------------

T is the clk period and R the reg_clk period, with R at least 4.0 ns (5.8 T).
A change at a synchronizer input is seen at its output after the second or
the third edge of the destination clock. The extra edge stands for a first
stage that resolves a metastable sample to the old value, and it can fall on
every synchronizer independently.

rst_n falls at t0. The reset synchronizer and the two pipeline stages clear
acknowledge_level at the fifth or sixth clk edge after t0 (c_clr). The
register side can have sampled acknowledge_level high at a reg_clk edge e no
later than c_clr. It then raises reg_ack and lowers request_level at e + 2R,
and request_sync falls after the second or third clk edge after e + 2R. The
16-cycle minimum of rst_n holds the unit in reset for at least 15 clk periods
after c_clr, since each edge of the reset may come one cycle late or early,
and the main side leaves reset at the clk edge c_rel.

A toggle change at a reg_clk edge r raises the count at the third or fourth
clk edge after r. No change that is counted after c_rel can therefore come
from an edge before c_rel - 4T, which is later than c_clr and so later than e.
The n-th counted change comes from an edge no earlier than e + nR, and the
first access samples request_sync one clk edge after the count reaches n.
With n = 2 that edge is at least the fourth clk edge after e + 2R, after
request_sync has fallen, so two changes are enough at every reg_clk period.
With n = 1 the edge e + R can be counted, and at reg_clk periods above about
11 T (7.6 ns) a second execution follows. The design counts three changes,
which leaves one reg_clk period of margin over the least count. The bench
shows the margin only with the synchronizer uncertainty modelled, which the
simulation-only option TGE_SYNC_UNCERTAINTY of tge_sync adds.

The same edges give the rules that the interface states. reg_ack of an access
executed before the reset rises at e + 2R, no later than t0 + 2R + 6T. After
rst_n rises at t1, the main side leaves reset by t1 + 6T. The third counted
change comes from an edge no later than c_rel - 2T + 3R, and it is counted at
most 4T later. The access then raises acknowledge_level two clk edges later,
and the register side raises reg_ack at most 4R after that. reg_ack therefore
rises at most 7R + 10T after t1 for a request that is pending then.

The settle count ends four clk edges after c_rel, while the third counted
change comes at least 2R (8.0 ns, 11.6 T) after c_rel - 4T. The settle term
never decides, at any reg_clk period, so a mutant of it changes nothing at the
ports.

15.4 ECO plan
-------------

The stage reads build/flow/final.odb, the final database of r09. Before it
runs, flow/eco1_cones.py compares the synthesized netlists of the frozen and
the patched RTL. Registers of the patched netlist that the frozen one lacks
are the six new registers. Every register input whose combinational fan-in
reaches one of them has a changed function, and its whole fan-in cone back to
register outputs and ports is copied, under names that start with eco1. The
comparison finds 48 changed register inputs (access_pending, access_write,
the 8 bits of access_addr, the 32 of access_wdata and the six new registers)
and 147 cone cells.

The stage then does the following, with every cell of the start database
locked in place:

- creates the new cells and nets and moves the 42 changed inputs of start
  registers onto the new cones,
- removes every gate that drives nothing afterwards, and then the gates
  behind it,
- clocks the new registers from the leaf net of request_level (reg_clk) and
  of acknowledge_level (clk), two ungated registers of the unit,
- makes them scan flops in scan links inside the register block, as section
  15.5 gives,
- places the new cells in free sites near the cells on their nets, removing
  filler only within 1.5 um and one row of each new cell,
- reroutes the nets whose pins changed and routes the new ones, refills the
  rows, and writes the database, DEF and netlist, from which make writes the
  GDS,
- times the change on extracted parasitics with the test controls free.

The table gives the plan's bounds, which the ECO's sign-off configuration
holds as goals.

.. table:: ECO plan figures

   ================ ===== ===========================================================
   Figure           Bound Derivation
   ================ ===== ===========================================================
   cells added      170   6 registers and 147 cone cells, and up to 17 repair cells
   cells removed    120   the old cones of 42 register inputs, one mux each and the
                          shared enable tree with its repair buffers
   cells resized    10    only a repair of a miss that the change made
   cells moved      0     every start cell is locked
   nets rerouted    450   153 new nets, up to 120 removed ones, the 96 leaf nets of
                          the cones, the 42 old input nets and the clock, scan and
                          enable nets that gain pins
   ================ ===== ===========================================================

The ports, pin shapes, pin order, outline, placement of every start cell, the
clock tree and the M8 and M9 grid are frozen, and the sign-off configuration
compares them with r09's DEF.

15.5 Clocks and scan of the new registers
-----------------------------------------

The leaf nets in the north band are mostly outputs of the solver's gate
copies, whose gate is closed after a main reset until a block reaches the
solver. A new register on such a leaf would stop counting, so the stage
takes the leaf net of an ungated register-unit flop instead.

The chains end at the scan pins on the south edge, 140 um from the register
block, so the new scan flops are inserted between two neighbouring flops of a
chain that already passes through the register block, at the link nearest to
them. The toggle goes into chain 15 between reg_ack and request_level, and
the five clk registers into a clk chain between read_hold[26] and
settle_count[2]. Those two chains grow by one and five flops, and every other
chain keeps its order and length.

16 Release 2.0
==============

Release 2.0 is a new layout of release 1.1's function, the RTL of release 1.0
with ECO 1's patch, in which synthesis puts a clock gate in front of each
group of registers that load under one enable. No RTL line changes. The
clock tree, scan and timing closure are rebuilt around the gates in release
1.0's outline, with its pins, pin order, macro places and power grid, so
that release 2.0 fits release 1.1's footprint. Its timing views are new,
because the clock reaches the registers through the rebuilt tree. The aim
of the release is power: at most 172 mW on the sign-off's workload, 6% below
release 1.1's 183.0 mW.

The 2.0 line has stage files of its own in flow/gated/ for the floorplan and
the clock tree, and shares every other stage with release 1.0. The files
that the r09 and e1 builds read stay as release 1.1's commit has them, which
``make check-released`` holds in CI.

16.1 Gating rules
-----------------

Synthesis infers the gates with the kit's integrated clock gate under these
rules.

.. table:: Gating rules

   ====================== ===============================================================
   Rule                   Setting
   ====================== ===============================================================
   Group size             8 to 16 registers that share an enable get one gate; smaller
                          groups keep their enable multiplexers (403 bits)
   Reset                  a register whose synchronous reset acts regardless of its
                          enable is gated on the enable or the reset, as the unit gates
                          are (section 8.3), so it sees every edge of its reset
   Test enable            scan_en drives the test enable of every inferred gate; the
                          unit gates keep test_mode
   Not gated              reg_clk registers, the reset synchronizers and the reset
                          pipeline, every tge_sync stage
   Enable margin          a group whose enable has less than 55 ps of placed slack at
                          its register (the gate's 45 ps plus 10 ps) keeps its
                          multiplexer
   Nesting                inferred gates stand behind the unit gates that hold their
                          registers, two gates in series at most
   ====================== ===============================================================

The 82 reg_clk registers draw little clock power at 250 MHz, and their tree
has no balance step, so a gate there would only add skew. The synchronizers
and the reset pipeline must see every clock edge. The test enable is scan_en
rather than test_mode, because a gate opened by test_mode would load its
registers on every edge in test mode with scan_en low, where the RTL holds
them. With scan_en high every flop sees the shift clock, and a capture cycle
uses the functional enables. Synthesis ties the test enable low, and the
floorplan stage connects it to scan_en. The register list that stays
ungated is flow/gated/ungated_registers.txt.

Synthesis places 1,118 gates in front of 16,662 registers, against the
11,072 bits that an elaboration counts as loading under an enable, because
a register whose reset acts regardless of its enable loads under the enable
or the reset and is gated too. Of the gates, 917 stand behind a unit gate
and 201 on clk. On the placement of g4 every gate's enable has at least
165 ps of slack at the gate with an ideal clock, so no group falls under the
enable margin. The table gives the gates by unit.

.. table:: Inferred gates by unit, synthesized netlist of the 2.0 line

   ====================== ====== ========= ============================
   Unit                   Gates  Registers Clock at the gate
   ====================== ====== ========= ============================
   tge_accum, 4 lanes     240    3,776     lane accumulator gate
   tge_interp, 4 lanes    188    2,948     lane gate
   tge_detector, 4 lanes  28     424       lane gate
   tge_solver             433    6,033     solver gate
   tge_regs               189    2,884     clk
   tge_outres             28     419       output resampler gate
   tge_input              11     166       clk
   tge_seq                1      12        clk
   Total                  1,118  16,662
   ====================== ====== ========= ============================

The synthesized netlist has 153,442 cells in 27,898 um2, against 176,251
cells in 29,791 um2 for release 1.1, because the enable multiplexers go.

16.2 Clock tree
---------------

The trunk, the H-tree, the 16 taps and the unit gate copies at the taps are
those of section 8.2. Each inferred gate is moved to the centroid of its
registers and sized from ICGx3 to ICGx5 for the clock transition at its
registers, with an ideal clock at its input. The tree builder then makes
each leaf tree with the gates inside it, and sizes the cells of its trees by
load, gates included: in g4 it took every inferred gate to ICGx8DC in
SLVT. It counts the time behind a gate
when it balances a tree, so a gate's clock pin is a sink whose target
arrival is earlier by the gate's own delay, and the gate hangs higher in its
tree. Its registers arrive with their ungated neighbours (the tree builder
reports gates reached 30 to 45 ps before the last register of their tree).
The balance step of section 8.2 walks through inferred gates, and treats
only the unit gate copies as gates that keep their place ahead of a delay
chain.

A clock net is a leaf net if one of its loads is a register or macro clock
pin. An inferred gate's clock pin counts like a leaf buffer's input, so a
net that drives only buffers and gates is above the leaf buffers and is held
to M6 and M7, and a gate's output net, which reaches its registers, is a
leaf net. The global route stage and the clock check apply this definition
to every gate.

Three ways of hanging the gates were tried first on the placement of the
2.0 line, the trial trees g1 to g3, and set the bound for the delay buffers.
A tree built without the gates, with each gate hung back on the net whose
arrival fits its delay (g1), left the gated registers from 84 ps early to
107 ps late against their trees and needed 705 delay buffers. A buffer of
each leaf root that drives its gates through a tree of their own (g2) put
the latest root at 494.6 ps at SS, against 380.9 ps in r09, and needed 776
delay buffers. Moving each gate up its branch after the tree builder had
placed it (g3) made the gated registers later still, because the builder had
already hung them higher. In g4 the gates stay in the tree builder's hands:
227 delay buffers, against 250 in release 1.1, and 2,845 leaf buffers,
against 1,814. Of the added leaf buffers, 695 drive only gate clock pins,
most of them a single gate.

16.3 Timing
-----------

The placed setup slack of g4 at SS, with gates, scan flops, derates and
uncertainty, is +26.4 ps, within 5% of the period. Every inferred gate's
enable is timed against the clock at the gate, which comes a gate delay
before its registers', and hold at FF includes the enable paths. The clock
at the 38,868 register and macro pins of clk spreads over 48.0 ps at SS in
g4 (330.7 to 378.7 ps, mean 357.9 ps), against 31.4 ps in r09, under the 50
ps limit. The mean arrival of clk at SS moves from 354.3 ps in r09 to
357.9 ps, so the chip's clock balance is taken from release 2.0's views.

16.4 Power
----------

The expected power of release 2.0 is derived from release 1.1's sign-off
of e1, its instance power on the workload at the typical corner, and from
the open fraction of every gate on the same workload. The open fractions
come from a run of the bench's workload test on the synthesized 2.0 netlist
with counting models of the gate cells (``make gated-activity``). A gate
saves, for every register behind it, the register's clock power and its
share of the leaf wiring for each edge that the gate blocks, and costs its
own power, and the clock cells of the trial tree against e1's, each kind of
buffer priced from e1's own buffers of that kind. The trial tree is g4's
clock-tree database. The tables are written by ``make
gated-power-estimate``.

.. include:: gated_power_estimate.rst

The expected power of release 2.0 is 165.4 mW, 17.6 mW (9.6%) below release
1.1 and 6.6 mW under the 172 mW target. Most of the saving is in the
solver, the lane accumulators and the register unit, whose registers load
on a few edges of a block. The tree's buffers take back 4.1 mW of it,
because the tree builder gives many gates a buffer of their own to bring
their clock early, and the gates themselves 1.1 mW. A first
pricing of every added buffer at the mean of e1's leaf buffers, which drive
registers, gave 177.1 mW before g4's power was read. Buffers that drive a
single gate draw far less, and the pricing by kind replaced it. The
sign-off measured 165.57 mW on g4 (runs/g4_gated.rst).

16.5 Verification
-----------------

The testbench of release 1.1, the released bench with ECO 1's bench patch and
the generated cases, runs unchanged, and the sign-off runs it on the
synthesized and final netlists from random starts. Both equivalence steps
hold only scan_en low and leave test_mode free, and the synthesis step reads
the gates by the synthesis hints. The scan shift simulation runs through
every chain with scan_en high, which opens every inferred gate.

The four-state reset simulation checks every gate's latch besides the
control outputs. With rst_n released first, the register port's reset has
not yet reached the main side when the main domain leaves reset, so the
write decode of the register unit is unknown for a few cycles, and with it
117 gate latches in front of configuration registers. The RTL reads that
unknown as false. In release 1.1 the same unknown passes the enable
multiplexers and stays in two configuration registers, which the check did
not read. With the power-up order of the integration notes, in which
reg_rst_n rises first, every latch and control output is known after reset.
Release 2.0 keeps that rule, and its reset check passes the unknown gate
latches with rst_n released first only under it, while any other unknown
fails the check. Release 2.1 removes the fault (section 17), and with it the
open item reset_x_latches.

16.6 Registers for a later release
----------------------------------

The registers that stay clocked on every open edge of their unit gate, and
whose outputs change on fewer than 5% of those edges, would save more power
with an enable in the RTL. The table lists them by unit.

.. include:: gated_later_enables.rst

17 ECO 2
========

Release 2.1 is release 2.0 (layout g4) with one functional change in the
register unit, made as an ECO on the routed database of g4. The frozen RTL,
eco/ and the scripts of release 1.x and of the 2.0 line stay as they are, so
r09, e1 and g4 still rebuild. The RTL and bench changes are patches in eco2/,
which make applies on top of eco/ to a copy under build/eco2/source. The copy
is synthesized by the gated synthesis of the 2.0 line, and the ECO stage
takes its changed cones into the final database of g4 (layout g5).

17.1 Failing case
-----------------

The register side's reset reaches its registers through u_reg_reset_sync,
two stages on reg_clk, and the pipeline flops reg_reset_stage and
reg_reset_regs. After reg_rst_n falls, request_level and reg_clock_toggle
are therefore not reset before the fifth reg_clk edge, or the sixth when the
first synchronizer stage is late.

At power-up both resets are low together. When rst_n is released first, the
main side leaves reset after its 16 cycles and its pipeline, and then waits
for three changes of the synchronized toggle (section 15.2). With a late
toggle synchronizer it counts a change made at any reg_clk edge after the
first clk edge that follows the rise of rst_n, about 17 clk periods (11.7 ns)
after power-up. Above a reg_clk period of about 5.9 ns (2R > 17T) the second,
third and fourth reg_clk edges can all come later than that, so three changes
of a toggle that still runs from its power-up value are counted before the
fifth edge clears request_level. If request_level powered up high, the main
side then executes an access that no host requested, with held_write,
held_addr and held_wdata at their power-up values, which is a write of any
value to any register. With the testbench's clocks at 100 ns, whose first
reg_clk edge comes at about 50 ns, the main side is out of reset about 437 ns
before the register side's registers are cleared at the fifth reg_clk edge,
or 537 ns before the sixth with a late first stage.

Random power-up states reach the fault in under 1% of starts at 100 ns, and
never at 4.0 ns, where only the changes at the third and fourth edges are
counted. The same state arises without a power-up when reg_rst_n falls while
the register side holds a request that the main domain, still in a main
reset, has not taken. The held-request case of the ECO 2 testbench starts
from there (section 17.8). It fails on the register unit of release 2.0 at
every reg_clk period from 4.0 to 100 ns and passes on release 2.1. Releases
1.1 and 2.0 have the fault, because ECO 1 is in both, and their integration
notes release reg_rst_n before rst_n at power-up (section 16.5).

17.2 Register port reset hold
-----------------------------

reg_rst_n is a port, so its value is known from power-up, while the registers
of the register side are not. The main side therefore watches the port
itself. reg_rst_n enters a fourth synchronizer of the register unit,
u_sync_port_reset, a tge_sync on clk, and toggle_count is held at zero while
its output is low. A request then starts an access only after three changes
of the toggle that follow the end of the register port's reset, as well as
the end of a main reset. The register side's reset holds the toggle at 0, so
those changes come only after request_level has been cleared. The table
lists the registers that the ECO adds or changes.

.. table:: Registers of the register port reset hold

   ================================ ===== ======================= ==================================
   Register                         Clock Reset                   Function
   ================================ ===== ======================= ==================================
   u_sync_port_reset.stage1, stage2 clk   none                    synchronizer of reg_rst_n
   toggle_count (2 bits)            clk   reset, or the           toggle changes seen since both
                                          synchronized port low,  resets ended, saturating at 3
                                          to 0
   ================================ ===== ======================= ==================================

Holding the count, rather than adding a term to access_start, changes only
the two count bits and their next-state logic, two register inputs where a
term in access_start would change the 48 that it reaches. The new crossing,
reg_rst_n into u_sync_port_reset, stands in the sign-off configuration of
ECO 2 with the other reset crossings. Like every reset input it is bounded
by one clk period from the port to its first stage.

The new synchronizer has no test-mode path. In test mode it is an ordinary
synchronized input of the main domain, like the toggle's synchronizer, and
the reset bypass of each domain (section 8.4) stays as it is. Both new flops
are scan flops.

17.3 Latencies
--------------

T is the clk period (0.690 ns) and R the reg_clk period, 4.0 ns or longer. As
in section 15.3, a change at a synchronizer input is seen at its output after
the second edge of the destination clock, or after the third when the first
stage takes the change one cycle late, and each synchronizer can be late on
its own. The table gives each latency in edges of its clock, counted from the
first edge after the change, and the latest time after the change with the
late cycle, at reg_clk periods of 4.0 and 100 ns.

.. table:: Latencies of the register port reset

   ============================================== ======= ==== ==== ======== ========
   Change and result                              Clock   Edge Late 4.0 ns   100 ns
   ============================================== ======= ==== ==== ======== ========
   reg_rst_n falls, toggle_count held at zero     clk     3    4    2.76 ns  2.76 ns
   reg_rst_n rises, toggle_count free to count    clk     3    4    2.76 ns  2.76 ns
   reg_rst_n changes, reg_reset_regs follows      reg_clk 4    5    20.0 ns  500 ns
   reg_rst_n falls, register side cleared         reg_clk 5    6    24.0 ns  600 ns
   reg_rst_n rises, first toggle change           reg_clk 5    6    24.0 ns  600 ns
   reg_rst_n rises, third toggle change           reg_clk 7    8    32.0 ns  800 ns
   toggle change, change counted                  clk     3    4    2.76 ns  2.76 ns
   request_level change, request_sync follows     clk     2    3    2.07 ns  2.07 ns
   count at three, acknowledge_level rises        clk     2    2    1.38 ns  1.38 ns
   acknowledge_level rises, reg_ack rises         reg_clk 3    4    16.0 ns  400 ns
   ============================================== ======= ==== ==== ======== ========

The first toggle change comes at the register side's first edge out of
reset, because the toggle is held at 0 in reset and changes at every edge
outside it. An access starts at the first clk edge after the count has
reached three, and raises acknowledge_level at the next.

17.4 Power-up in either order
-----------------------------

At power-up both resets are low from the start of the clocks, which stands
for the fall of reg_rst_n in the table above. The hold covers the register
side's reset latency in either release order. The table compares the bounds
that decide it, after the fall and after the rise of reg_rst_n.

.. table:: Hold against the register side's reset

   ============================================ ========================== ======== ========
   Event                                        Bound                      4.0 ns   100 ns
   ============================================ ========================== ======== ========
   count held at zero, after the fall           at most 4 clk edges        2.76 ns  2.76 ns
   register side cleared, after the fall        at most 6 reg_clk edges    24.0 ns  600 ns
   reg_rst_n rises, after the fall              at least 8 reg_clk cycles  32.0 ns  800 ns
   count free, after the rise                   at most 4 clk edges        2.76 ns  2.76 ns
   first toggle change, after the rise          the 5th reg_clk edge at    over     over
                                                the earliest, more than 4R 16.0 ns  400 ns
   ============================================ ========================== ======== ========

While the hold is on the count stays at zero, whatever the toggle does. The
register side's registers are cleared at least 2R before reg_rst_n can rise,
so request_level and the toggle are 0 before the hold ends. The toggle
stays 0 until at least the fifth reg_clk edge after the rise, more than 4R
later, while the hold ends within 4T of the rise. When the count is released,
toggle_sync and toggle_seen are therefore both 0, and the first change that
it counts is the first change made outside the register side's reset.

With rst_n released first, the main side leaves reset while the hold keeps
the count at zero, and the three changes that open the wait come from the
fifth or sixth reg_clk edge after reg_rst_n rises on. With reg_rst_n
released first, the toggle may already run when the main side leaves reset,
and the main reset holds the count as in section 15.3, but every change that
it counts comes from a register side out of reset. With any offset between
the two releases an access therefore starts only for a request_level that a
host set, and held_write, held_addr and held_wdata were loaded with it.

Before the resets have acted the outputs are not defined. The main reset
takes effect at the fifth clk edge, or the sixth with a late first stage
(u_reset_sync, reset_stage and the unit's own pipeline flop), and clears
in_grant and the output stream ports there. Before that edge the main side
can execute an access from its own power-up state, which the main reset
undoes, since it returns every register to its reset value. The register
side's reset clears reg_ack and reg_rdata at the fifth reg_clk edge, or the
sixth. Before that edge reg_ack can be high from its power-up value, or rise
at the first edge when request_level, the second stage of u_sync_to_register
and reg_reset_regs power up at 1, 1 and 0. After the register side's reset
has acted, reg_ack stays low until a request sets request_level. The
power-up rules of *Enkianthus-TGE interface*, section 4.2, count from these
points.

17.5 Register port reset in operation
-------------------------------------

A register port reset alone finds the main side running with the count at
three. Let reg_rst_n fall while request_sync is 1, and let c1 be the first
clk edge after the fall. The output of u_sync_port_reset falls after c2, or
after c3 with a late first stage, and the count is cleared at c3, or c4.
access_start reads the count, so an access can still start at that edge,
which is at most 4T (2.76 ns) after the fall, and none starts after it. The
count then stays at zero until the hold ends after reg_rst_n has risen, and
the next access waits for three toggle changes that follow the register
side's reset. No access therefore starts after the fourth clk edge that
follows the fall of reg_rst_n until reg_rst_n has risen again.

An access that has started completes. Its held request is copied when it
starts, and the held registers have no reset, so the register side's reset
does not change them. The access executes at the next clk edge and raises
acknowledge_level, which falls again after request_sync, because the
register side's reset clears request_level, as in release 2.0. A request
that the count held back is not executed, because the same reset clears
request_level and the host drops reg_req in it. An access in flight when
reg_rst_n falls is therefore executed once or not at all.

17.6 Acknowledge after a register port reset
--------------------------------------------

The first request after a register port reset waits for the register side
to leave its reset and for three changes of its toggle. The host may raise
reg_req in the first reg_clk cycle after reg_rst_n rises, and the interface
counts the acknowledge time from the first rising reg_clk edge after reg_req
rose. The table follows that request, with every synchronizer late,
reg_rst_n rising just after reg_clk edge r0, and the first clk edge after the
third toggle change coming just under T after it.

.. table:: First acknowledge after a register port reset

   ================================================== ================ =================
   Step                                               4.0 ns           100 ns
   ================================================== ================ =================
   reg_rst_n rises                                    just after r0    just after r0
   reg_req rises at the next falling reg_clk edge     2.0 ns           50 ns
   reg_req sampled                                    r1, 4.0 ns       r1, 100 ns
   u_reg_reset_sync first stage takes the rise, late  r2, 8.0 ns       r2, 200 ns
   u_reg_reset_sync second stage                      r3, 12.0 ns      r3, 300 ns
   reg_reset_stage falls                              r4, 16.0 ns      r4, 400 ns
   reg_reset_regs falls                               r5, 20.0 ns      r5, 500 ns
   request_level rises, first toggle change           r6, 24.0 ns      r6, 600 ns
   second toggle change                               r7, 28.0 ns      r7, 700 ns
   third toggle change                                r8, 32.0 ns      r8, 800 ns
   count at three, u_sync_toggle late                 34.76 ns         802.76 ns
   access_pending rises                               35.45 ns         803.45 ns
   acknowledge_level rises, read_hold loaded          36.14 ns         804.14 ns
   first reg_clk edge after it                        r10, 40.0 ns     r9, 900 ns
   u_sync_to_register first stage takes it, late      r11, 44.0 ns     r10, 1,000 ns
   u_sync_to_register second stage                    r12, 48.0 ns     r11, 1,100 ns
   reg_ack rises                                      r13, 52.0 ns     r12, 1,200 ns
   reg_clk cycles after the sample at r1              12               11
   ================================================== ================ =================

The request's synchronizer and the hold are not on this path. request_sync
is high at most 3T after r6, and the count is free at most 4T after the rise
of reg_rst_n. At 4.0 ns acknowledge_level rises after r9 whenever the first
clk edge after r8 comes more than R - 5T (0.55 ns) after it. The time is then
exactly 12 reg_clk cycles, with no margin to the 12 cycles of *Enkianthus-TGE
interface*, section 4.1. Above R = 6T (4.14 ns) acknowledge_level always
rises before r9, and the time is 11 cycles. Without late cycles it is 9
cycles at both periods. In release 2.0 the count stays at three through a
register port reset, and the same request is acknowledged at r10 with every
synchronizer late, so the hold adds three cycles at 4.0 ns and two at
100 ns.

If both resets were low and rst_n rises after reg_rst_n, the main reset's
wait of section 15.3 can end later than this one. The interface then takes
the later of its two bounds.

17.7 ECO plan
-------------

The stage reads the final database of g4 and takes in the two new registers
and the cones of the two toggle_count inputs from the synthesized copy, with
every start cell locked in place. The new flops take their clock from the
leaf net that clocks toggle_count in g4, which is ungated, and never from the
nearest leaf (section 15.5). Both are scan flops, inserted between two
neighbouring flops of a clk chain that passes through the register block.
That chain grows by two, and every other chain keeps its order and length.
The ports, pin shapes, pin order, outline, placement of every start cell,
clock tree and M8 and M9 grid are frozen, and the sign-off configuration of
ECO 2 compares them with the final DEF of g4. The table gives the plan's
bounds, which that configuration holds as goals together with the power
target of release 2.0, at most 172 mW, and the figures of layout g5.

.. table:: ECO 2 plan figures and layout g5

   ================ ===== ===== ==================================================
   Figure           Bound g5    Basis
   ================ ===== ===== ==================================================
   cells added      30    17    2 registers and under 10 cone cells, with room for
                                repair cells
   cells removed    20    7     the old cones of the two toggle_count inputs
   cells resized    5     0     only a repair of a miss that the change made
   cells moved      0     0     every start cell is locked
   nets rerouted    60    14    the new and removed nets, and the reg_rst_n,
                                clock and scan nets that gain pins
   ================ ===== ===== ==================================================

The stage (flow/gated/eco2.tcl) added the two synchronizer flops,
u_regs.u_sync_port_reset.stage1 and stage2, and 15 cone cells. Both flops
are clocked from clknet_leaf_71_clock_tap_14_out, the leaf net of
toggle_count, and sit in scan chain 10 between u_regs.toggle_count[0] and
u_regs.status_fit[243]. Chain 10 grows from 2,590 to 2,592 flops, and the
other 15 chains keep their order and length. The scan chain order check
(checks/scan_chain_order.py) holds g5's chains to g4's in this way. The
flow's timing of g5 gives a worst setup slack of +7.7 ps and a worst hold
slack of +6.9 ps, the figures of g4, and the router leaves no markers.

reg_rst_n keeps its input buffer, and the new synchronizer is a further load
of the buffer's output. A first layout g5 put the new flop on the port net
itself and failed the sign-off's port_buffers item, so the stage takes a
port's new loads from the output of its input buffer.

17.8 Verification
-----------------

The ECO 2 testbench is the ECO 1 testbench with the patch eco2/tb.patch, and
every run of the ECO 1 testbench still runs in it. Like the rest of the bench
it drives and samples the ports only, because the sign-off's bench check
admits no bench that reaches inside the design by hierarchical references
or bind. A directed power-up case that sets request_level, held_write,
held_addr and the synchronizers at time zero therefore can't be written.

The held-request case reset_held of the resets runs takes its place and
reaches the state of section 17.1 through the ports. A main reset starts,
and one reg_clk period later the host requests a write of TARGET, which the
register side takes while the main domain can't execute it. reg_rst_n then
falls with the request still up, and rst_n rises 2 clk cycles later or at
its 16-cycle minimum, whichever is later. The register side keeps its
request level and its running toggle until its own reset pipeline clears
them, as at power-up, while the main domain leaves its reset. The write must
never be executed, so TARGET must read its reset value. Eight steps move the
fall of reg_rst_n across one reg_clk period. The case fails on release 2.0's
RTL at every reg_clk period from 4.0 to 100 ns, in each of 10 seeds, and
passes on release 2.1. It is the evidence for the hold, and each fault of the
ECO 2 configuration that the table lists must fail the bench through it.

.. table:: Faults of the ECO 2 configuration

   ========================== ===================================================
   Fault                      Change to the patched copy
   ========================== ===================================================
   release_2_0_register_unit  the register unit and top of release 2.0
   hold_removed               toggle_count reset by the main reset alone
   port_sync_released         the input of u_sync_port_reset tied high
   ========================== ===================================================

With ``+power_up`` the first power-up of a run is the checked one. It starts
from random register values, holds both resets low together for their
minimum lengths and releases them in the order that ``+register_first``
selects. Every address of the register map is read back against its reset
value before any write, and reg_ack must stay low from the rise of reg_rst_n
until the first request. The sign-off takes at most twelve bench runs, and
the twelve of the ECO 1 testbench fill them. The checked power-up therefore
takes the place of the first power-up of the regs run and of the five resets
runs, in the release orders of the table.

.. table:: Checked power-up in the sign-off runs

   ======= ============== ==============
   Run     reg_clk period Released first
   ======= ============== ==============
   regs    4.0 ns         reg_rst_n
   resets  4.0 ns         rst_n
   resets  5.5 ns         reg_rst_n
   resets  7.0 ns         rst_n
   resets  16 ns          reg_rst_n
   resets  100 ns         rst_n
   ======= ============== ==============

At 100 ns the testbench releases rst_n first only. Power-up with reg_rst_n
released first at 100 ns is covered by the four-state power-up simulation
alone.

The part reset_reg_ack of the resets runs measures the first acknowledge
after a register port reset, counted as in section 17.6, over 400 resets of
minimum length at 4.0 ns and 8 at each longer period. The table gives the
latest first acknowledge in the sign-off runs of release 2.1 beside the
derived figure with every synchronizer late.

.. table:: Latest first acknowledge after a register port reset

   ============== ============== ==============
   reg_clk period Measured       Derived
   ============== ============== ==============
   4.0 ns         12.00 cycles   12 cycles
   5.5 ns         11 cycles      11 cycles
   7.0 ns         11 cycles      11 cycles
   16 ns          10 cycles      11 cycles
   100 ns         10 cycles      11 cycles
   ============== ============== ==============

Every seed tried reaches 12.00 cycles at 4.0 ns, with no margin to the
interface's bound. The testbench judges each time bound with a tolerance of
0.5 ps, half the 1 ps time precision, because an acknowledge that rises
exactly at its bound and the bound itself, each a sum of real delays, can
differ by rounding. The tolerance applies to the acknowledge bound of the
ECO 1 host too, which release 2.1 reaches exactly at 4.0 ns. A register port
reset pipeline one stage longer still fails the check. At 16 and 100 ns the
8 resets of a run did not reach the derived case.

The four-state power-up simulation (tb/power_up_x_tb.sv) runs on the
gate-level netlist from an all-unknown start with the register port idle. It
releases the resets in either order at a given reg_clk period and passes
when every control output, every gate latch and every flop that has a reset
ends known. flow/gated/reset_flops.py finds the flops that have a reset in
the RTL, 5,790 bits in 232 registers. The 114 flops without a reset by
design (the held request, the access fields and read_hold) stay unknown
until they are loaded, and settle_count and toggle_count end at 0 and 3,
where they count to, so reset values are judged by the testbench's
read-back and not by this run. Each netlist of the ECO runs at reg_clk
periods of 4.0, 16 and 100 ns in each order, and release 2.0's netlist with
rst_n released first at 100 ns is the bad case, which must fail. The table
gives the results.

.. table:: Four-state power-up runs

   =========================== ============ ==== ========
   Netlist                     Gate latches Runs Result
   =========================== ============ ==== ========
   g5, synthesized             1,128        6    pass
   g5, final                   1,179        6    pass
   release 2.0, final (g4)     1,179        1    fail
   =========================== ============ ==== ========

On release 2.0's netlist 117 of the gate latches are unknown during the run,
and 1,139 of the 5,790 flops with a reset end unknown, all in 10 registers
of u_regs. The workload run from an all-unknown start on the final netlist
is not among these results.

Both equivalence steps prove the ECO's synthesized and final netlists equal
to the patched RTL with the hints of the 2.0 line, each with a bad case.
