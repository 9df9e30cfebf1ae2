Medano-FDE specification
========================

Medano-FDE is the frequency-domain equalizer partition of a two-antenna DTMB
single-carrier demodulator. For each frame it takes the 3,780-symbol body and
the 128 samples after it from both antennas, removes the PN header's echo,
transforms both antennas to the frequency domain, combines them with joint MMSE
weights, transforms the sum back and sends 3,780 soft symbols and a status
packet south. Between passes it slices the symbols, regenerates the body's own
echo from the decisions and corrects the body head again.

The block runs on one core clock, ``clk`` (100 MHz), and takes the north links
on ``link_clk`` (60.48 MHz, asynchronous). The ports and packet formats are in
:doc:`interface`. This document gives the processing, the arithmetic to the
bit, the memory maps and the schedule. The reference model in
``model/medano_model.py`` implements exactly these rules.

Frame processing
----------------

A frame is processed in one to four passes. Each pass runs three transforms:
the forward transform of antenna 0, the forward transform of antenna 1 and the
inverse transform of the weighted sum.

1. Load. The samples go into the input store and the channel words into the
   channel store and the noise registers.
2. Prepare. The header echo is subtracted from the head samples 0 to 126 once,
   in place. The first-pass body echo is formed from the trailing samples. The
   corrected head rows (head minus header echo plus body echo) are written into
   spare rows of the input store. The MMSE weights are computed over the
   spectra, in place, once the noise variances have arrived.
3. Pass. Forward transform of antenna 0 into work set A, forward transform of
   antenna 1 into work set B, both weighted in their last stage, and the
   inverse transform of A + B into work set A.
4. Tail. The last 127 equalized symbols are sliced. The body echo is
   regenerated from the decisions, its change against the echo used in the
   pass is measured as the tail-change energy, and the new echo replaces the
   old one. If another pass follows, new corrected head rows are written.
5. Output. After the last pass the 3,780 soft symbols are sent south in
   order, followed by the status packet.

Number formats
--------------

All data are two's complement integers. Complex values have an I (real) and a
Q (imaginary) part of the same width. Two helper functions are used throughout:

- ``rnd(x, s)`` is ``(x + 2**(s-1)) >> s`` with an arithmetic shift, for
  ``s >= 1``. It rounds half up.
- ``satB(x)`` clamps ``x`` to ``[-2**(B-1), 2**(B-1) - 1]``.

Both apply to I and Q separately. Products of complex values are exact before
rounding, so a three-multiply and a four-multiply form give the same result.

Transmitted symbols are written as ``v``. A QAM symbol is
``g * (lI + j lQ)`` with odd levels ``lI``, ``lQ`` and the constellation gain
``g`` below. A PN symbol is ``p * (1 + j) * A / 32`` with ``p = +1`` for
generator bit 0 and ``-1`` for bit 1, and the header amplitude word ``A``
of the PN mode and the constellation, from the second table.

======== ====== ===================== ==================
QAM      code   levels per axis       gain ``g``
======== ====== ===================== ==================
4-QAM    0      -1, 1                 8
16-QAM   1      -3, -1, 1, 3          4
32-QAM   2      -5 to 5, no corners   3
======== ====== ===================== ==================

The 32-QAM points are the 36 points of the 6 by 6 grid without the four with
``|lI| = |lQ| = 5``. The body's average power ``Pb`` is 128, 160 and 180 for
4-, 16- and 32-QAM.

The DTMB standard (Framing structure, channel coding and modulation for
digital television terrestrial broadcasting system, frame header, sections
4.6.2.1 to 4.6.2.3) sends the PN420 and PN945 headers at twice the body's
average power and the PN595 header at the body's average power. Header and body cross the same channel and reach the block at
one scale, so the block gives the header symbol its amplitude itself:
``A = floor(32 * sqrt(k * Pb / 2) + 0.5)``, with ``k = 2`` for PN420 and
PN945 and ``k = 1`` for PN595, so that the PN symbol's power
``2 * (A / 32)**2`` is ``k * Pb`` within 0.3%.

======== ================ ================ ================
PN mode  ``A``, 4-QAM     ``A``, 16-QAM    ``A``, 32-QAM
======== ================ ================ ================
PN420    362              405              429
PN595    256              286              304
PN945    362              405              429
======== ================ ================ ================

The north neighbor scales its words so that a received sample is
``r[n] = rnd(sum_l h[l] v[n-l], 4)`` plus noise, where ``h`` are the 12-bit
channel taps, and the spectrum word of bin ``k`` is
``H[k] = DFT(h)[k] / 4`` rounded to 12 bits. The noise word ``v_a`` is scaled
so that ``|H_a[k]|**2 / v_a`` is the signal-to-noise ratio of bin ``k``.

PN generator
------------

The header symbols come from a Fibonacci generator whose length and taps
depend on the PN mode. The state ``s`` has ``D`` bits. Each step outputs bit
``s[0]``, computes the feedback ``f`` as the XOR of the tapped bits and shifts
``s = (s >> 1) | (f << (D-1))``.

======= ====== ==== ================== =============== ==================================
Mode    code   D    tapped bits         header length   polynomial (standard, 4.6.2)
======= ====== ==== ================== =============== ==================================
PN420   0      8    0, 2, 3, 7          420             ``1 + x + x^5 + x^6 + x^8``
PN595   1      10   0, 7                595             ``1 + x^3 + x^10``
PN945   2      9    0, 1, 2, 7          945             ``1 + x^2 + x^7 + x^8 + x^9``
======= ====== ==== ================== =============== ==================================

These are the m-sequences of the standard's frame headers. Started from the
first ``D`` symbols of a header (``s[i]`` the ``i``-th symbol), the generator
repeats the whole header of the standard's phase 0: the PN420 header begins
``B0 A5 E9 FE A1 CF 0D 9A``, the PN945 header ``FB 94 6D FF 32 59 AD 7E``, and
the PN595 sequence from the state whose first nine symbols are 0 and tenth
is 1 begins ``00 49 34 D7 CC 7C 8E FC``, each byte's most significant bit the
earliest symbol. Stepping back inverts a step: bit ``s[0]`` is recovered as
the XOR of the new top bit with the other tapped bits, each one place lower.

The configuration packet gives two states in 10-bit fields. The state is the
field's low ``D`` bits, and the bits above are ignored. ``pn_tail`` is the state whose first
output is header symbol ``Lh - 127`` of the frame's own header, so 127 steps
give the header's last 127 symbols ``pc[0..126]``. ``pn_next`` is the state
whose first output is symbol 0 of the next frame's header, and 127 steps give
``pn[0..126]``.

Tail removal
------------

The frame's channel has ``L`` taps (1 to 128). All echo sums below run over tap
indices ``l < L`` and are exact before ``rnd(., 4)``. Each antenna is processed
alike with its own taps. Samples ``r[0..3779]`` are the body and
``r[3780..3907]`` the trailing samples.

Header echo, for ``n = 0..126``:
``eh[n] = rnd(A * sum_{l=n+1}^{L-1} h[l] * PC(126 + n + 1 - l), 9)``, where
``PC(i) = p * (1 + j)`` is the unit PN symbol of ``pc[i]`` and ``A`` the
header amplitude word of the frame's PN mode and constellation (Number
formats). The head rows are then replaced once, in place, by
``hr[n] = sat16(r[n] - eh[n])``.

First-pass body echo, for ``n = 0..126``:
``e1[n] = sat16(r[3780 + n] - rnd(A * sum_{l=0}^{min(n, L-1)} h[l] * PN(n - l), 9))``,
where ``PN(i)`` is the unit PN symbol of ``pn[i]``, with the same ``A``: the
next frame's header is taken to have the frame's PN mode and its amplitude
relative to this frame's body. Both sums are exact before the product with
``A``, which is exact before ``rnd(., 9)``. Since ``32 * 16 = 2**9``, this is
``rnd(sum h[l] * v, 4)`` with ``v`` the PN symbol of Number formats carried
exactly.

Regenerated body echo, after a pass, for ``n = 0..126``:
``er[n] = sat16(rnd(sum_{l=n+1}^{L-1} h[l] * d[127 + n - l], 4))``, where
``d[i] = g * (lI + j lQ)`` is the decision for body symbol ``3653 + i``
(``i = 0..126``), common to both antennas.

The corrected head row of sample ``n < 127`` in a pass is
``c[n] = sat16(hr[n] + e[n])`` with ``e`` the pass's body echo (``e1`` in the
first pass). The forward transforms read ``c[n]`` in place of ``r[n]`` for
``n < 127``, and ``r[n]`` sign-extended to 16 bits otherwise.

Tail-change energy of a pass: ``E = sum over both antennas and n < 127 of
|er[n] - e[n]|**2``, with ``e`` the echo the pass used. The sum is unsigned and
saturates at ``2**32 - 1``. It is measured after every pass, the last one
included, and ``er`` becomes the echo of the next pass.

Transform
---------

Decomposition
~~~~~~~~~~~~~

``N = 3780 = 4 * 3 * 3 * 3 * 5 * 7``. A point index ``n`` has six digits
``d0..d5`` with radices ``R = (4, 3, 3, 3, 5, 7)`` and weights
``W = (945, 315, 105, 35, 7, 1)``, so ``n = sum d_i W_i``. Stage ``s`` of the
forward transform is a radix-``R_s`` butterfly over digit ``d_s`` with the
other digits fixed, followed by a twiddle multiply. The inverse transform runs
the stages in the order 5, 4, 3, 2, 1, 0 over the same point groups, with
conjugated constants.

Write ``P_s = R_0 * ... * R_{s-1}`` (``P_0 = 1``), so ``P_s * R_s * W_s = N``.
For a point ``n`` let ``q_s(n) = n mod W_s``.

The forward transform is a decimation in frequency. Stage ``s`` computes, for
each group and each output digit ``k``,
``y_k = sum_j x_j * w_R^(j k)`` with ``w_R = exp(-2 pi i / R_s)`` and
``x_j`` the group's point with ``d_s = j``. Output ``k`` is written back to
the group's point with ``d_s = k``, multiplied by the twiddle of exponent
``e = k * q_s(n) * P_s`` (``e < N``), except in stage 5, where it is
multiplied by the MMSE weight instead. After stage 5 bin ``K`` of the spectrum
lies at point ``rho(K)``: with ``K = k0 + 4 (k1 + 3 (k2 + 3 (k3 + 3 (k4 + 5 k5))))``,
``rho(K) = sum k_i W_i``.

The inverse transform takes the spectrum in that order and returns time in
natural order. Its stage ``s`` computes ``y_k = sum_j x_j * conj(w_R)^(j k)``
and multiplies output ``k`` by the conjugate of the twiddle that the forward
stage ``s - 1`` applies at the written point:
``e = d_{s-1}(n) * q_{s-1}(n) * P_{s-1}``. Stage 0, the last, has no twiddle.
Stage 5, the first, takes ``x = sat16(A[n] + B[n])`` from both work sets.

Butterfly arithmetic
~~~~~~~~~~~~~~~~~~~~

The radix constants are ``C_R[m] = floor(2048 cos(2 pi m / R) + 0.5)`` and
``S_R[m] = floor(2048 sin(2 pi m / R) + 0.5)`` for ``m = 0..R-1``, which are exact
for radix 4. The forward butterfly forms
``acc_k = sum_j x_j * (C_R[jk mod R] - i S_R[jk mod R])`` exactly, the inverse
one with ``+ i``. Then ``b_k = sat16(rnd(acc_k, 12))``: every stage scales by
one half.

The twiddle of exponent ``e`` comes from the table
``TC[f] = min(2047, floor(2048 cos(2 pi f / N) + 0.5))`` and
``TS[f] = floor(2048 sin(2 pi f / N) + 0.5)`` for ``f = 0..472``. With
``e = 945 a + f``, ``0 <= f < 945``, let ``(c, s) = (TC[f], TS[f])`` for
``f <= 472`` and ``(TS[945 - f], TC[945 - f])`` otherwise. Then for
``a = 0, 1, 2, 3`` the cosine and sine of ``2 pi e / N`` are ``(c, s)``,
``(-s, c)``, ``(-c, -s)`` and ``(s, -c)``. The forward twiddle is
``T = cos - i sin``, the inverse one ``cos + i sin``, and the output is
``sat16(rnd(b_k * T, 11))``. Exponent 0 is multiplied like any other, by
``2047``.

In forward stage 5 the output is ``sat16(rnd(b_k * Wt_a[n], 10))`` with the
weight of antenna ``a`` at point ``n``. In inverse stage 0 the output is
``b_k``.

Lanes and bank map
~~~~~~~~~~~~~~~~~~

The engine has ``LANES`` lanes (3 or 4). Each lane processes one butterfly at a
time: it reads the group's points in the order ``j = 0..R_s-1``, one a cycle,
and writes the outputs in the order ``k = 0..R_s-1``, one a cycle. All lanes
start their butterflies together, so a step of ``R_s`` cycles issues ``LANES``
butterflies.

The butterflies of a stage are enumerated by the digits other than ``d_s``,
taken from the most significant down, except that one digit, the lane digit,
is moved to the least significant place. The lane digit is ``d0`` for
``LANES = 4`` (``d5`` in stage 0) and ``d1`` for ``LANES = 3`` (``d0`` in
stage 1). Lane ``l`` takes the butterflies ``LANES * t + l`` of this
enumeration in step ``t``. In forward stage 0 at ``LANES = 4`` the 945
butterflies leave the last step with lane 0 alone; the other lanes are idle in
it.

Every memory that the transform touches is organized as point ``n`` in bank
``n mod 4`` at row ``n >> 2``. With the enumeration above the lanes of one
cycle always read four (or three) different banks.

Issue loop
~~~~~~~~~~

The issue loop decides once a cycle whether all active lanes issue their next
read or all of them stall. A read of point ``n`` is held back while a write to
the same bank and row is in flight. A write is in flight from the cycle after
its read was issued up to and including the cycle in which the SRAM takes it,
which is exactly 12 cycles after the read issue. The loop therefore keeps a
12-deep table of issued rows per bank and compares each lane's candidate row
with the 12 entries of its bank. A stalled cycle issues nothing, and the table
shifts in an empty entry.

A transform starts only when the previous one has no write in flight, so the
table starts empty. With the enumeration above, no read of any stage meets an
in-flight write, and every transform issues without a stall: ``5,673`` cycles
at ``LANES = 4`` (948 in stage 0 and 945 in each other stage) and ``7,560`` at
``LANES = 3``. The comparison stays in the loop as the guard that this
schedule relies on. A stall in the middle of a butterfly would break the lane
timing, and the design asserts that none occurs.

The testbench logs each transform's issue and stall sequence, one line a
cycle, and ``make trace`` compares it with the model's line by line. The line
format is ``X<transform> <kind> <cycle> <stage> <I|S> <n0> <n1> <n2> <n3>``,
where ``kind`` is ``F0``, ``F1`` or ``IV``, ``cycle`` counts from the
transform's first issue, and an idle or stalled lane shows ``-``.

Lane timing
~~~~~~~~~~~

A read issued in cycle ``t`` reaches the lane in cycle ``t + 3``. The output
with digit ``k`` of a butterfly whose first read was issued in cycle ``t0`` is
taken by the SRAM in cycle ``t0 + k + 12``, which is the cycle in which the
read of that same point was issued plus 12. Radix 7 fills the budget: the last
input arrives at ``t0 + 9``, the butterfly completes at ``t0 + 10`` and the
twiddle multiply takes two cycles. Smaller radices delay their outputs to the
same schedule.

Weights and combining
---------------------

The weight unit works once per frame, after the noise words have arrived. For
each antenna it first forms ``iv_a = floor(2**36 / v_a)`` (37 bits; a zero
``v_a`` is a frame error). Then for each bin point ``n``, with
``H_a = H_a[n]`` read from the channel store:

1. ``G = min(2**24 - 1, (sum_a |H_a|**2 * iv_a) >> 28)``, the bin SNR with 8
   fraction bits. The shift applies to the sum.
2. ``Rc = min(2**24 - 1, floor(2**32 / (G + 256)))``, ``1 / (G + 1)`` with 24
   fraction bits.
3. ``M_a = rnd(iv_a * Rc, 28)``.
4. ``Wt_a = sat16(rnd(conj(H_a) * M_a, 14))``, written over the spectra.
5. ``B = B + (2**24 - Rc)`` (36 bits).

After the last bin the unit forms ``ib = min(65535, floor(2**49 / B))`` (the
inverse of the bias ``beta = B / (3780 * 2**24)``, scaled), or ``65535`` when
``B`` is 0. The weights make the inverse transform's output ``z`` about
``59 * beta * v``.

``Rc`` keeps 24 fraction bits so that the weights stay fine at high SNR. With
16 bits the weights of a 35 dB channel lost about 10 dB of error margin in the
model's decision-error check.

Soft symbols and slicer
-----------------------

Each inverse output ``z[n]`` becomes the soft symbol ``y[n] = sat12(rnd(z[n] * ib, 14))``,
which is about ``32 v`` for every constellation. The slicer takes ``y`` and
chooses per axis the odd level nearest ``y / (32 g)``, limited to the
constellation. The thresholds are ``0`` for 4-QAM, ``0`` and ``+-256`` for
16-QAM and ``0``, ``+-192`` and ``+-384`` for 32-QAM. A value on a threshold
takes the level above it. For 32-QAM a decision with ``|lI| = |lQ| = 5`` is
moved to the nearer allowed point: the axis with the smaller ``|y|`` takes 3,
and Q does when both are equal.

The soft symbols sent south and the decisions used for the echo use the same
``ib``, the one of the frame that produced ``z``.

Memory maps
-----------

All stores put point or sample ``n`` in bank ``n mod 4`` at row ``n >> 2``.

Input store, four 1024 x 64 single-port banks:

========================== ============ ===================================================
Rows                       Samples      Contents
========================== ============ ===================================================
0 to 976                   0 to 3907    raw sample word, bits 47:0 as received
0 to 31 (samples 0..126)   0 to 126     ``hr`` after preparation, four 16-bit parts
977 to 1008                0 to 126     corrected head ``c``, four 16-bit parts
========================== ============ ===================================================

A row of 16-bit parts holds antenna 0 I in bits 15:0, antenna 0 Q in 31:16,
antenna 1 I in 47:32 and antenna 1 Q in 63:48. A raw sample word keeps the same
order at 12 bits in bits 47:0.

Channel store, four 1024 x 64 single-port banks:

=========== ======================= ===================================================
Rows        Index                   Contents
=========== ======================= ===================================================
0 to 944    point ``rho(K)``        spectrum of bin ``K``, 12-bit parts, then weights
945 to 976  tap ``l``               tap ``l`` of both antennas, 12-bit parts
977 to 1008 sample ``n < 127``      body echo in use, 16-bit parts
=========== ======================= ===================================================

Weights use the 16-bit layout, with ``Wt_0`` in bits 31:0 and ``Wt_1`` in
63:32.

Work sets A and B, each four 1024 x 32 two-port banks: point ``n`` with I in
bits 15:0 and Q in 31:16. Port A reads and port B writes.

Shared resources
~~~~~~~~~~~~~~~~

- Work-set bank, port A and port B: the issue loop never reads a row in the
  cycle in which it is written. Reads and writes of different rows may meet in
  any order.
- Channel-store bank, weight unit and transform: the weights are complete
  before forward stage 5 of the frame's first pass begins, and the weight unit
  does not touch the store again in that frame.
- Input-store bank, loader and tail remover: the tail remover starts on a
  frame only after its last sample word is written. The loader writes a new
  frame only after the previous frame has released the store.
- South link, symbols and status: a frame's status packet follows its last
  symbol. A status packet for an aborted frame, or the one sent after reset,
  waits until the frame being sent has its own status packet out, and goes
  before the output of any frame loaded after it, but for the exception that
  the interface's South link states.

Schedule and release rules
--------------------------

The sequencer holds two configuration sets. The pending set is taken from the
configuration packet of the frame being loaded. It becomes the active set when
that frame's first pass starts.

- The loader accepts a configuration packet only after the previous frame has
  released the input store. Until then the word waits in the link FIFO.
- The input store is released after the forward transforms of the last pass
  have read it. The last pass is the one whose number equals the pass count.
  A pass that ends with no next pass for another reason releases both stores
  when it ends.
- The channel store is released when the last pass's tail-change energy has
  been measured. The loader takes channel words only after that.
- The tail remover prepares a frame once both its loads are complete, and
  the weight unit starts after that. Each store has one user at a time.
- The first forward transform of a frame starts once the tail remover has
  written the corrected head rows and the weight unit has at most
  ``(5 * STAGE - 64) / 2`` bins left, where ``STAGE`` is 945 at
  ``LANES = 4`` and 1,260 at ``LANES = 3``. The weights are then complete
  before forward stage 5.
- A forward transform of antenna 0 starts only after the previous frame's
  output has read work set A.
- The output formatter latches ``ib`` when a frame's output starts.

Revision B: early exit
~~~~~~~~~~~~~~~~~~~~~~

Revision B differs from revision A only in when a frame ends. Revision A
decodes the configuration word's 5-bit ``exit_exp`` field and ignores it.
Revision B keeps it as the threshold exponent ``T`` (0 to 31):

- ``T`` is stored with the pending configuration set when the frame's
  configuration word is accepted, and the frame's passes compare against it
  there. It is the frame's own threshold in every pass that can end the frame
  early, because the next configuration word is accepted only after the frame
  has released the input store (review case C3). That release comes after
  the forward transforms of the last pass by count, or at the end of a pass
  that ends the frame.
- After pass ``p`` the sequencer compares the pass's tail-change energy ``E``
  as defined above, the full unsigned 32-bit sum with its saturation, not the
  reported ``E >> 8``. The frame ends after pass ``p`` when ``p`` is below the
  pass count and ``E < 2**T``, that is when bits 31 to ``T`` of ``E`` are all
  0. With ``T = 0`` only ``E = 0`` ends the frame; with ``T = 31`` every
  ``E`` below ``2**31`` does; a saturated sum never does. Equal to ``2**T``
  is not below it, and the frame goes on.
- When ``p`` equals the pass count the frame ends as in revision A, whatever
  ``E`` is.
- A pass that ends the frame early has already written the next pass's
  corrected head rows in its tail step, since the energy is known only when
  the tail step ends. It then releases both stores, and the output and the
  status packet start, as after a last pass (review case C1). The status
  packet's passes-run field gives ``p``, and the energies of the passes not
  run are 0.
- Everything else, the issue sequence of every transform included, is as in
  revision A. A frame that does not end early is processed cycle for cycle as
  in revision A.

Throughput
~~~~~~~~~~

``frame_cycles`` counts the clk cycles between the acceptance of the 32nd
sample word of two consecutive PN420 frames, with both north links offering a
word every link cycle and the south always ready. The 32nd word is past the
link FIFO, which takes a frame's first words as soon as the previous frame's
words are in. Both frames follow an earlier frame, so the interval is the
steady one. ``frame945_cycles`` is the same for two PN945 frames with two
passes. PN420 frames take two passes at ``LANES = 4`` and one at
``LANES = 3``.

The frame interval runs from the release of the input store by frame N's last
pass to the same release by frame N + 1.

============================================== ============ ============
Step after the release (cycles)                LANES = 4    LANES = 3
============================================== ============ ============
Frame N inverse and tail energy                6,900        8,800
Channel load of frame N + 1                    6,470        6,470
Preparation of frame N + 1                     2,300        2,300
Weights, until forward 0 may start             2,900        1,300
One pass (three transforms, tail, head rows)   18,600       24,300
Forward transforms of the last pass            11,400       15,200
PN420 interval (2 and 1 passes)                48,570       34,070
PN945 interval (2 passes)                      48,570       58,370
============================================== ============ ============

Samples of frame N + 1 load during frame N's inverse, in 6,470 cycles. The
table gives the plan's estimates. At ``LANES = 3`` the workload run measures
33,093 cycles for PN420 and 59,494 for PN945; a tail operation takes about
2,350 cycles with 128 taps.

Planned size
------------

The block is planned at 155,000 logic cells at ``LANES = 3``, buffers and
tie cells not counted. The limits allow twice that, 310,000 cells. The first
estimate of 35,000 cells, and the unit budgets of 53,000 cells at
``LANES = 4`` behind it, assumed about 6,000 cells a lane. The first full
synthesis (run 01) found the units up to five times their budgets, with no
function beyond this specification:

=================== ============ ================ ==============================
Unit                Budget       Run 01, LANES 3  Cause
=================== ============ ================ ==============================
Transform engine    28,500       67,237           twelve exact constant products
                                                  and twelve 30-bit accumulations
                                                  a lane, prefix-tree adders
Weight unit         6,000        26,566           exact 37 by 24 bit products
Tail removers       6,000        21,915           128-tap echo and its decisions
Output formatter    1,500        6,013            scaling and the status packet
Slicer              1,500        2,658
Link receivers      4,300        4,053
Loader              1,200        1,860
Sequencer           with output  530
Store steering      3,000        1,956
Total logic         53,000       133,668
=================== ============ ================ ==============================

The RTL at freeze synthesizes to 153,380 logic cells by the sign-off size
check, which sets the plan.
