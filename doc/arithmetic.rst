Calibration and filter arithmetic
=================================

Lugworm-DEC corrects every modulator sample with 16 per-element coefficients,
decimates by 16 through a CIC and two halfbands, and estimates the
coefficients in the background from the correlation between each element's
use and the output. All of it is integer arithmetic with the rounding stated
here, and the reference model (``model/lugworm_model.py``) computes it bit
for bit. The RTL must give exactly the model's output words and coefficients.

Rounding
--------

Three operators are used. L is a shift in bits.

* ``RoundShift(v, L) = sign(v) * floor((|v| + 2^(L-1)) / 2^L)`` for L > 0, and
  v for L = 0. Ties go away from zero. The estimator uses it.
* ``RoundUp(v, L) = floor((v + 2^(L-1)) / 2^L)``. Ties go towards plus
  infinity. The filters use it, because it costs one constant and an
  arithmetic shift.
* ``sat_n(v)`` clamps v to the n-bit signed range.

Correction
----------

Sample i = 8t + p is phase p of capture cycle t. With ``sel_p`` the 16 select
bits of that phase and ``c_e`` the signed 12-bit coefficient of element e
(10 fractional bits, so 1024 is one element)::

   x[i] = (popcount(sel_p) << 10) - sum_e sel_p[e] * c_e

Registers in reset hold zero, so every sample before the first captured cycle
is 0. Calibration drives ``c_e`` towards ``-1024 * d_e`` plus a common
constant, where ``1 + d_e`` is the weight of element e in the DAC.

Decimation filters
------------------

The three stages are::

   v[j] = sum_{k=0..12} h[k] * x[4j + 3 - k]         h = 1 4 10 20 31 40 44 40 31 20 10 4 1
   w[j] = RoundUp(v[j], 6)                           two per cycle, j = 2t and 2t + 1
   u[t] = RoundUp(sum_{k=0..18} c1[k] * w[2t + 1 - k], 17)
   s[m] = RoundUp(sum_{k=0..N-1} c2[k] * u[F + 2m + 1 - k], 17)

F is the cycle of the locking ``mod_frame`` strobe and N = ``HB2_TAPS``.
Output sample m belongs to input cycles F + 2m and F + 2m + 1. The CIC gain is
256, so the shift by 6 gives 4096 LSB per element (12 fractional bits) at w, u
and s.

Both halfbands have a centre tap of 0.5 (65536 at 17 fractional bits) and are
zero at every even offset from it. ``model/design_filters.py`` designs the odd
taps by iteratively reweighted least squares (Lawson's method, 50 iterations
on 2048 stopband points, stopband from 0.5 minus the passband edge to 0.5 of
the input rate) and rounds them to 17 fractional bits. The passband edge is
0.1 of the input rate for HB1 and 0.2 for HB2. The script writes HB1 and every
legal HB2 length into ``rtl/hb2_coefficients.vh`` as the constant functions
``hb1_coef(index)`` and ``hb2_coef(taps, index)``. The design uses
``HB2_TAPS`` = 47. In the 63-tap and 75-tap sets one tap lies within 0.01 LSB
of a rounding tie, so the iteration count and the grid are part of the design
and must not be changed. The script checks the HB1 set and the 47-tap and
63-tap HB2 sets against stored copies on every run.

The taps of the design from the centre outwards (odd offsets only) are:

=====  ===========================================================================
set    taps at offsets 0, 1, 3, 5, ...
=====  ===========================================================================
HB1    65536, 40113, -9707, 2968, -692, 87
HB2    65536, 41479, -13193, 7202, -4454, 2846, -1807, 1114, -654, 358, -177, 76,
(47)   -26
=====  ===========================================================================

Filter specification
~~~~~~~~~~~~~~~~~~~~

Every legal HB2 length must meet the requirements below after quantisation.
The chain figures take the output rate fo = 66.67 MS/s and the output
passband up to 0.4 fo. An alias band is k fo +/- 0.4 fo for k = 1 to 8, and
its rejection is taken relative to the gain at DC.

=================================================  ===========  ===========  ======================
figure                                             requirement  at 47 taps   worst legal length
=================================================  ===========  ===========  ======================
halfband passband ripple                           0.002 dB     0.00086 dB   0.00086 dB (47)
halfband stopband rejection                        79 dB        80.08 dB     80.08 dB (47)
chain alias rejection, k = 1 (set by HB2)          80 dB        82.03 dB     82.03 dB (47)
chain alias rejection, every k                     73 dB        73.97 dB     73.97 dB (every length)
chain droop at 0.4 fo (CIC, not compensated)       0.6 dB       0.538 dB     0.539 dB (51)
=================================================  ===========  ===========  ======================

The shortest length has the least margin, and it still meets every
requirement. The worst alias band is k = 4, around a quarter of the input
rate, where only the CIC rejects, so that figure does not depend on
``HB2_TAPS``.

======  ==============  ===============  ==================
set     ripple (dB)     rejection (dB)   k = 1 alias (dB)
======  ==============  ===============  ==================
HB1 19  0.00013         96.33
HB2 47  0.00086         80.08            82.03
HB2 51  0.00066         82.35            87.11
HB2 55  0.00053         84.29            91.51
HB2 59  0.00027         90.22            92.43
HB2 63  0.00036         87.73            95.64
HB2 67  0.00028         89.70            92.75
HB2 71  0.00032         88.56            94.50
HB2 75  0.00032         88.66            90.54
HB2 79  0.00027         90.31            96.89
======  ==============  ===============  ==================

Output
------

The output sample is ``o[m] = sat16(s[m] - 32768)``, 4096 LSB per element.
A steady mid-scale input (8 elements) gives u = 32769 and s = 32767, so
o = -1 at 47 taps (0 at 79 taps), because the quantised halfbands' gain at
DC is not exactly 1. Word w, counted from the
locking strobe, is ``{o[4w+3], o[4w+2], o[4w+1], o[4w]}`` with ``o[4w]`` in
bits 15:0. No word is written before lock.

Datapath word lengths
---------------------

Each range below is the exact range of the stored integer, derived from the
legal inputs (0 to 16 selected elements, any 12-bit coefficient) with every
earlier node at its own extremes, as the reference document "Theory-Driven
Fixed-Point Arithmetic Design and Verification" does in its sections 2 and 7.
I includes the sign bit, F is the number of fractional bits in element units,
and W = I + F. A sum node is the full-precision sum before ``RoundUp``.

=========================  ===============================  ===  ===  ===
node                       exact range                      I    F    W
=========================  ===============================  ===  ===  ===
x, correction              -16368 .. 49152                  7    10   17
v, CIC sum                 -4190208 .. 12582912             7    18   25
w, CIC output              -65472 .. 196608                 7    12   19
HB1 sum                    -14032416768 .. 31220936832      7    29   36
u, HB1 output              -107059 .. 238197                8    12   20
HB2 sum (79 taps, widest)  -29856472516 .. 47044467900      8    29   37
s, HB2 output (79 taps)    -227787 .. 358921                8    12   20
o, output                  -32768 .. 32767                  4    12   16
=========================  ===============================  ===  ===  ===

Calibration
-----------

Aligned interval and DELAY
~~~~~~~~~~~~~~~~~~~~~~~~~~

The delay line returns the raw captured select vectors of input cycles
F + 2m - DELAY and F + 2m - DELAY + 1 when output sample m is produced. DELAY
is chosen to put the largest share rho of the cascade's impulse response (from
x to o, normalised to a sum of 1) into those 16 samples. At 47 taps the best
DELAY is 27, the reset value, and rho is 0.8179.

======  ======  ======  ======  ======  ======  ======  ======
DELAY   24      25      26      27      28      29      30
rho     -0.106  -0.018  0.421   0.818   0.712   0.231   -0.096
======  ======  ======  ======  ======  ======  ======  ======

The loop gain is proportional to rho, so you must keep DELAY within one cycle
of the optimum. One cycle off, the gain drops to 0.52 or 0.87 of its best.
Two or more cycles off, it falls below a third or changes sign, and the loop
then stalls or diverges until the states saturate. The best DELAY moves with
the HB2 length, as (``HB2_TAPS`` + 7) / 2, and the reset value must follow it:

=========  ====  ====  ====  ====  ====  ====  ====  ====  ====
HB2_TAPS   47    51    55    59    63    67    71    75    79
DELAY      27    29    31    33    35    37    39    41    43
rho        .818  .818  .818  .818  .818  .818  .818  .818  .819
=========  ====  ====  ====  ====  ====  ====  ====  ====  ====

At a DELAY of 27, every other legal length has a rho of magnitude below 0.03,
so DELAY must be set again whenever ``HB2_TAPS`` changes.

Correlation and energy
~~~~~~~~~~~~~~~~~~~~~~

Output samples with m = 0 mod 64 and m >= 128 are correlation samples while
``CAL_EN`` is set. The lower limit makes sure that every aligned vector was
written after reset. For each one, ``count_e`` is the number of the 16
aligned samples that select element e, and::

   u_e = 16 * count_e - sum_e' count_e'          -240 .. 240

A window is 2^k consecutive correlation samples, with k (4 to 20) read at the
window's first sample. Over the window::

   C_e = sum u_e * o[m]          E_e = sum u_e * u_e

Estimator
~~~~~~~~~

At the end of every window, for each element e::

   if E_e = 0:  X_e = 0, and element e is frozen for this window
   else:        L_e = bitlength(E_e), X_e = C_e * 2^(36 - L_e)
   S   = sum_e X_e
   D_e = 16 * X_e - S
   r_e = clamp(RoundShift(D_e, 28), -(2^23 - 1), 2^23 - 1)         raw estimate, Q16
   a_e = RoundShift(r_e, 5)                                         1/32 step
   state_e = clamp(state_e + a_e, -2^17, 2^17 - 1)                  skipped when frozen
   c_e = clamp(RoundShift(state_e, 6), -2048, 2047)

All 16 new coefficients switch in every correction tree in the same cycle. The
states and coefficients reset to 0 with ``rst_mod_n`` only. Clearing
``CAL_EN`` drops the open window and holds the states, and setting it again
starts a fresh window at the next correlation sample.

The ranges below follow from ``|o| <= 32768`` and ``|u_e| <= 240`` over 2^20
samples. The bound on ``X_e`` uses ``|C_e| <= 32768 * sum |u_e| <= 32768 * E_e`` (every
nonzero ``u_e`` is at least 1 in magnitude) together with ``E_e < 2^L_e``, so
``|X_e| < 2^51`` although ``C_e`` alone has 44 bits.

=====================  ===========================================  ===  ===  ===
node                   exact range                                  I    F    W
=====================  ===========================================  ===  ===  ===
u_e                    -240 .. 240                                  9    0    9
u_e * o                -7864320 .. 7864320                          24   0    24
C_e                    -8246337208320 .. 8246337208320              44   0    44
E_e (unsigned)         0 .. 60397977600                             36   0    36
X_e                    -(2^51 - 1) .. 2^51 - 1                      52   0    52
S                      -16 (2^51 - 1) .. 16 (2^51 - 1)              56   0    56
D_e                    -30 (2^51 - 1) .. 30 (2^51 - 1)              57   0    57
r_e (after clamp)      -8388607 .. 8388607                          8    16   24
a_e                    -262144 .. 262144                            4    16   20
state_e + a_e          -393216 .. 393215                            4    16   20
state_e                -131072 .. 131071                            2    16   18
c_e                    -2048 .. 2047                                2    10   12
=====================  ===========================================  ===  ===  ===

Note that ``a_e`` needs 20 bits, because ``RoundShift(2^23 - 1, 5)`` is 2^18.

Window gain and the normalisation shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One extra use of element e in the aligned interval moves ``o`` by about
``4096 * rho / 16`` times the element's residual error, because the interval
holds 16 samples that share rho. ``u_e`` counts every use 16 times and
subtracts the total, so regressing ``o`` on it gives
``C_e / E_e = 4096 * rho * eps_e / 240`` (240 = 16 * 15) for a relative
residual ``eps_e`` in elements. The normalisation multiplies by
``E_e / 2^L_e``, a factor between 0.5 and 1, so the raw estimate of one window
is ``r_e = -G * eps_e * 2^16`` with::

   G = rho * (E_e / 2^L_e) * (16 / 15) * 2^(28 - shift)

The design review asks for G between 0.4 and 1.0, so that no window moves a
coefficient past its target and the loop's speed and deadband are known
within a factor of 2.5. The table compares the shift of 28, which the estimator uses, with the
shift of 32 that a first derivation gave. The
measured figures are the fitted gain of each of nine cases (three error
patterns, three input levels) over one window of 2^10 samples, at 47 taps
with DELAY 27 (rho = 0.8179).

======  ===================  ==================  ================
shift   G from the formula   G measured (fit)    within 0.4..1.0
======  ===================  ==================  ================
32      0.027 .. 0.055       0.038 .. 0.054      no
28      0.436 .. 0.872       0.607 .. 0.870      yes
======  ===================  ==================  ================

With the shift of 32 the gain is 16 times too small, because it leaves out
the factor 16 of ``u_e``. ``RoundShift(D_e, 28)`` puts it into the required
range, and no width in the tables changes with it. Single elements of a
single window spread further (0.39 to 1.17 at 2^10 samples) because the other
elements' uses leak into the sums, and the spread shrinks as the window grows.

Closed-loop update and error bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The correlator sees the corrected output, so ``r_e`` is the residual error,
and the state integrates it with the 1/32 step in every window, the first
window after enable included. The reference document's update
``Round((raw - state) / 32)`` in its section 4 assumes that the raw estimate
is the whole error. In this loop it would settle at ``G / (1 + G)`` of the
error, and its bound of 16.5 internal steps does not carry over.

The integrator stops moving when ``|r_e| <= 15``, that is when
``G * |eps_e| * 2^16 < 15.5`` (the rounding of ``D_e`` adds half a step). The
coefficient then rounds the state to 10 fractional bits, which adds 2^-11
element. The closed-loop bound on ``|c_e + 1024 d_e - mean|`` is therefore::

   B = 15.5 / (64 * G_min) + 0.5   Q10 LSB

With the shift of 28 (G_min = 0.436) B is 1.06 LSB, about 0.1% of an element.
With the shift of 32 (G_min = 0.027) it is 9.4 LSB. The modulator adds a
small term of its own: an element error reaches the output one and two
samples after the select (``2 z^-1 - z^-2`` in the behavioural model), so its
share of the aligned interval is 0.8261 against 0.8179 for the correction
at 47 taps. The loop then settles 1.0% beyond the error, which is 0.32 LSB
for a 3% error.

The model shows the loop at 47 taps from known errors at a quiet input
(mid-scale plus a 0.001-element sine). The residual is the largest of the 16
elements after each window, and the bound in the table includes the loop
bias for the largest error. With the shift of 28 the residual first falls
below the bound after 140 to 166 windows, and then stays within 2 LSB, the
rest being signal noise. With the shift of 32 the same windows remove only a
quarter of the error. The errors of each pattern have zero mean. A common
error (a DAC gain error) is not corrected, and its output offset counts as
signal in Estimate noise, so short windows then settle above the bound.

==========  ===  =======  ===========  ========================  ====================
errors      k    shift    bound (LSB)  first below the bound     largest after (LSB)
==========  ===  =======  ===========  ========================  ====================
+/-3%       5    28       1.38         window 154                1.34
+/-1%       5    28       1.16         window 164                1.37
+/-3%       4    28       1.38         window 166                1.73
+/-1%       4    28       1.16         window 140                1.37
+/-3%       5    32       9.70         about 980 (extrapolated)
==========  ===  =======  ===========  ========================  ====================

Estimate noise
~~~~~~~~~~~~~~

Any signal at the output, its mean included, adds to ``C_e`` a term that is
uncorrelated with ``u_e`` but not zero in a finite window. With a near
full-scale sine (4 elements rms) and no element errors, the spread of ``r_e``
at 47 taps follows the 1/sqrt(N) law to within 24% from k = 10 to 14:

====  ================================  ================================
k     std r_e, shift 32 (Q10 LSB)       std r_e, shift 28 (Q10 LSB)
====  ================================  ================================
10    51.7                              827
12    29.4                              470
14    17.9                              286
16    7.2 (extrapolated)                115 (extrapolated)
20    1.8 (extrapolated)                29 (extrapolated)
====  ================================  ================================

With the 1/32 step, the first window after enable moves a coefficient by
only 1/32 of this spread (3.6 LSB at k = 16 with the shift of 28), where a
first window that took the whole raw estimate would move it by 115 LSB. In
steady state the coefficients scatter by about ``std(r_e) / 32 / sqrt(G / 16)``,
which is 4.5 LSB rms at k = 20 with the shift of 28 for this input. A quiet
input and long windows give the most accurate coefficients.

Model and scripts
-----------------

The model takes one ``(mod_sel, mod_frame)`` pair per ``clk_mod`` cycle from
the first cycle after reset release and returns the output samples, the FIFO
words and each window's sums, estimates and coefficients. For correlation
sample m it takes ``CAL_EN`` in cycle F + 2m + 14 and the window setting in
cycle F + 2m + 15, as the RTL does, and it uses one DELAY for the whole
run. It applies a committed set from input cycle F + 2m + 288, where m is
the window's last correlation sample. That delay is the model argument
``commit_lag``. The RTL's commit cycle is not visible at the ports, so a
testbench that compares a calibration run word for word finds it as the one
lag at which the model matches every output sample. The model's behavioural
modulator is a second-order 17-level loop with element weights ``1 + d_e``
and random selection from a per-lane xorshift64 register.

Every figure above comes from one of these commands, run from the repository
root. Each takes seconds and prints its table as it goes. The model's
defaults are the design's ``HB2_TAPS`` = 47 and DELAY 27. With ``--taps N``
the studies take another legal length and align at its best DELAY,
(N + 7) / 2.

=============================================  ===============================================
figures                                        command
=============================================  ===============================================
coefficients, filter specification             ``python3 model/design_filters.py``
datapath and calibration word lengths          ``python3 model/derive_widths.py``
DELAY and rho                                  ``python3 model/delay_share.py``
window gain G                                  ``python3 model/window_gain.py``
closed-loop bound and convergence (k = 5)      ``python3 model/convergence.py``
convergence at k = 4                           ``python3 model/convergence.py --k 4 --windows 300``
estimate noise                                 ``python3 model/estimate_noise.py``
testbench vectors in ``tests/cases/``          ``python3 model/gen_cases.py``
model self-test                                ``python3 model/test_model.py``
=============================================  ===============================================
