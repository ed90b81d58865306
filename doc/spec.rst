===========================================
bridgton-txfb transmit filter bank
===========================================

bridgton-txfb is the transmit filter bank of an HD-PLC IoT modem. It takes
PAM symbols from the MAC on a 32-bit AXI4-Stream, maps every subband through
a tone map, synthesizes a real 15.625 Msps line signal over 128 subbands with
a cosine-modulated filter bank, lowers its clip error by one
clip-and-refilter pass per symbol, and hands 12-bit samples to the DAC through an asynchronous
FIFO. Configuration arrives in-band on the same stream, marked by TUSER, and
read data and monitor flags return on an 8-bit AXI4-Stream. The block is
built in IHP SG13G2 with a 137.5 MHz core clock.

Two revisions are built from one RTL tree. ``txfb`` is the base revision.
``txfb_monitor`` adds the notch-depth monitor through the define
``TXFB_NOTCH_MONITOR`` in the same outline, pins and macro placement. Both
have the top module ``txfb``. ``txfb_monitor_eco1`` is ``txfb_monitor``
with the repeat flags of the notch-depth monitor, made as an ECO on the
final layout of ``txfb_monitor`` (see `Repeat flags`_).

What is seen at the ports and registers is specified in :doc:`interface`,
the floorplan in :doc:`floorplan`, and what the chip must provide in
:doc:`integration`.
The bit-exact reference model is ``model/txfb_model.py``. Where this document
and the model disagree, the disagreement is a fault in one of them and is
fixed in both.

Units
=====

=====================  ===================  ===============================================
unit                   instance             memories
=====================  ===================  ===============================================
stream unit            ``u_stream``         ``u_tonemap`` (RM_IHPSG13_1P_256x16_c2_bm_bist)
transform engine       ``u_transform``      ``u_bank0`` to ``u_bank3`` (RM_IHPSG13_1P_64x64_c2_bm_bist)
polyphase MAC array    ``u_polyphase``      ``u_coef0``, ``u_coef1`` (RM_IHPSG13_1P_64x64_c2_bm_bist),
                                            ``u_tail0``, ``u_tail1`` (RM_IHPSG13_2P_256x32_c2_bm_bist)
peak-reduction unit    ``u_peak``           none
DAC FIFO               ``u_dac_fifo``       none
notch-depth monitor    ``u_notch_monitor``  none (``txfb_monitor`` and ``txfb_monitor_eco1``)
=====================  ===================  ===============================================

Every SRAM, clock gate and synchronizer is instantiated through a wrapper
module (``txfb_sram_1p64x64``, ``txfb_sram_1p256x16``, ``txfb_sram_2p256x32``,
``txfb_clock_gate``, ``txfb_sync``, ``txfb_reset_sync``). The wrapper of an
SRAM ties every bit-mask input high, every BIST input inactive and ``A_DLY``
and ``B_DLY`` high.

Number formats
==============

All datapath values are two's complement. ``rnd(v, s)`` is
``(v + 2**(s-1)) >> s`` with an arithmetic (floor) shift. ``sat16(v)`` clamps
``v`` to -32768 to 32767. Coefficients and twiddle factors are Q1.15.

=================  ======  ==================================================
quantity           bits    format
=================  ======  ==================================================
PAM index          4       unsigned, subband 0 in bits 3:0 of the first beat
gain               12      unsigned integer, 0 to 4095
mapped value X     16      signed, ``(gain * level) >> 1``
prototype tap h    16      signed Q1.15
transform output   16      signed, DCT-IV / 32
tail sample        16      signed, output scale
clip level C       15      unsigned, output scale
DAC sample         12      signed, output sample ``>> 4``
=================  ======  ==================================================

Subband mapping
===============

A tone-map entry holds a 12-bit gain (bits 11:0), a 3-bit PAM code (bits
14:12) and the notch bit (bit 15). PAM code c from 1 to 4 gives
``L = 2**c`` levels. Code 0 and codes 5 to 7 switch the subband off. The
index i is taken modulo L, and the level is
``(2*i - (L - 1)) << (4 - c)``, so every order spans about the same range
(plus or minus 15 at 16 levels, plus or minus 8 at 2 levels). The mapped
value is ``X[k] = (gain * level) >> 1``. It is zero where the notch bit is
set or the subband is off.

Transform
=========

The engine computes ``u = DCT-IV(x) / 32``, where
``DCT-IV(x)[m] = sum_k x[k] cos(pi/128 (m + 1/2)(k + 1/2))``, through a
64-point complex FFT. Three passes are defined exactly, so that every
implementation gives the same bits. ``cmul(a, w, s)`` is the complex product
with each part rounded: ``(rnd(ar*wr - ai*wi, s), rnd(ar*wi + ai*wr, s))``.
Twiddle factors are ``tw(theta) = (q(cos theta), q(-sin theta))`` with
``q(v) = min(32767, round_half_away(32768 * v))``.

1. Pre-twiddle, n = 0 to 63:
   ``z[n] = sat16(cmul((x[2n], x[127-2n]), tw(pi (n + 1/4) / 128), 16))``.
2. Six radix-2 stages of constant geometry, s = 0 to 5 and i = 0 to 31, from
   ``a = z[i]`` and ``b = z[i+32]``:
   ``y[2i] = sat16(rnd(a + b, 1))`` for each part, and
   ``y[2i+1] = sat16(cmul(a - b, tw(2 pi e / 64), 16))`` with
   ``e = (i >> s) << s``. The result of one stage is the input of the next.
   After the last stage the value of frequency k stands at index ``br(k)``,
   the 6-bit reversal of k.
3. Post-twiddle, k = 0 to 63: ``y = cmul(Z[k], tw(pi k / 128), 13)``,
   ``u[2k] = sat16(yr)`` and ``u[127-2k] = sat16(-yi)``.

The pre-twiddle and every stage halve, so the FFT itself never saturates.
The post-twiddle gains four, which puts the output of a full-scale random
symbol about 18 dB below full scale, and it saturates on the rare coherent
symbol that would exceed 16 bits.

Synthesis
=========

A symbol's waveform is 512 samples long and overlaps four symbols. Its
sample n, with ``n = 128 q + r``, is ``p[n] = sat16(sign(q) * rnd(h[n] *
u[j], 15))`` with ``j = r`` and sign +1 for q = 0, ``j = 127 - r`` and -1
for q = 1, ``j = r`` and -1 for q = 2, and ``j = 127 - r`` and +1 for q = 3.
This is the periodic extension of the DCT-IV basis, so each pair
``(u[r], u[127-r])`` serves all four products of one position r.

The tails T1, T2 and T3 hold the partial sums of the three earlier symbols
that still overlap the current one, 128 samples each. A tail sample whose
slot has not been written since the core reset reads as zero.

Symbol loop
===========

With X the mapped symbol, one symbol runs through five steps. No step of
the next symbol starts before step 5 of the current one ends, because the
next symbol's peak search reads the tail that this symbol's correction
rewrote.

==== ==================================================================  ============
step work                                                                 cycles (L=4)
==== ==================================================================  ============
1    u = DCT-IV(X) / 32                                                   at most 220
2    pass A: blocks 0 and 1, clip error, window, fold                    at most 140
3    A = DCT-IV(f) / 32, masked correction, X' = X + E                    at most 220
4    u' = DCT-IV(X') / 32                                                 at most 220
5    pass B: 512 products, output block, new T1 to T3                    at most 140
     hand-offs                                                            at most 40
==== ==================================================================  ============

The sum is 980 cycles at four lanes against the 1,126 that the DAC allows
per symbol. The block is built with three lanes (``MAC_LANES``), which sets
its size nearest the plan. The symbol must never take more than 1,126
cycles.

The schedule does not depend on the data, so at three lanes every symbol
takes exactly 1,065 cycles, counted as ``SYMBOL_CYCLES`` counts them. Each
step starts in the cycle after the previous one ends, and both its first
and its last cycle are counted.

==== ===============================  =============================  ======
step first cycle                      last cycle                     cycles
==== ===============================  =============================  ======
1    ``tf_start`` of op 0             ``tf_done``                    218
2    the cycle after ``tf_done``      write of fold pair 63          211
3    ``tf_start`` of op 1             ``tf_done``                    218
4    ``tf_start`` of op 2             ``tf_done``                    218
5    the cycle after ``tf_done``      last tail write of pass B      200
==== ===============================  =============================  ======

A transform spends one cycle taking the command, 39 cycles on the
pre-twiddle, 23 on each of the six stages and 39 on the post-twiddle, and
raises ``tf_done`` in the cycle after. Each pass issues its 64 pairs of
steps three cycles apart, the last in its 191st cycle. Pass A then needs 20
more cycles until the last window step has passed through the fold, and
pass B 9 until its last tail write.

Pass A searches the output block and the next one for peaks. For r = 0 to
127, ``b[r] = sat16(T1[r] + p[r])`` and ``b[128+r] = sat16(T2[r] +
p[128+r])`` from u. With C the clip level, the clip error is
``e[n] = b[n] - clamp(b[n], -C, C)``, windowed as
``w[n] = rnd(h[n] * e[n], 15)`` for n = 0 to 255, and folded onto the
transform's input as ``f[m] = sat16((w[m] - w[255-m]) << 4)`` for m = 0 to
127, which is the adjoint of the synthesis extension with a gain of 16.

Step 3 transforms f into A. The correction is
``E[k] = -sat16(A[k] << 2)``, or zero where the correction mask bit k is
set, and ``X'[k] = sat16(X[k] + E[k])``. The correction mask of a symbol is
set for every notched subband, every subband below the low band edge or
above the high band edge, and every subband of a symbol without correction
(a flush symbol, or any symbol while ``CTRL.CORR_EN`` is low).

Pass B forms, for r = 0 to 127 and from u':
``out[r] = sat16(T1[r] + p[r])``, ``T1'[r] = sat16(T2[r] + p[128+r])``,
``T2'[r] = sat16(T3[r] + p[256+r])`` and ``T3'[r] = p[384+r]``. The DAC
receives ``out[r] >> 4`` in the order r = 0 to 127. The clip-and-refilter
pass lowers the clip error but bounds no sample.

The symbol's mapping, its 128 notch bits and its correction mask are
latched when it is mapped and travel with it, so a later tone-map change
never reaches a symbol that is already mapped.

A burst ends with three flush symbols (X = 0, no correction), after which
T1 to T3 are exactly zero. A burst that ends off a symbol boundary (TLAST
or a TUSER-high beat within a symbol) completes that symbol with X = 0 in
its missing subbands, then flushes.

The block counts, for every symbol, the cycles from the start of step 1 to
the end of step 5 and keeps the largest count in ``SYMBOL_CYCLES``. The
loop starts step 1 only when an output buffer is free, so the wait for a
buffer is never counted. The count starts with the cycle in which the
step-1 transform is started and ends with the cycle of the last tail write
of pass B, both included. ``SYMBOL_CYCLES`` therefore reads 1,065 once a
symbol has left the loop since the core reset, and zero before.

The drain sends each output block to the FIFO once pass B has written it
and the block before it has been sent. It writes the samples in order, one
every 8 cycles while a block is waiting and the FIFO has room. That is
17.1875 Msps against the 15.625 Msps of the DAC, so the FIFO fills during a
burst and the DAC then sets the pace. A sample that finds the FIFO full is
written in the first cycle in which the FIFO has room, and the next sample
is fetched in the cycle after, so it follows 7 cycles later if the FIFO
still has room. Two writes into the FIFO are therefore never less than 7
cycles apart, and never less than 8 unless the first of them waited for
room. The delay from the last tail write of pass B to the first write of
its block is not specified.

Note that E can reach +32,768 before it is added, so the sum is formed
in 17 bits and then saturated.

Notch-depth monitor
===================

The monitor (``txfb_monitor`` and ``txfb_monitor_eco1``) taps the samples that the drain writes
into the FIFO. For each of up to four enabled bands b with centre subband
k, it accumulates over a window of W symbols (``128 W`` samples)
``C = sum s[n] cos(2 pi (2k+1) n / 512)`` and
``S = sum s[n] sin(2 pi (2k+1) n / 512)``, and once for all bands
``P = sum s[n]**2``. W must be a multiple of four, so that the band centre
falls on bin ``(2k+1) W / 4`` of the window with no leakage from a window
function. The depth of band b is the mean bin power of the window over the
power in its centre bin, ``P / (C**2 + S**2)`` by Parseval's theorem. A band
whose depth is below its threshold (``MON_BANDb`` bits 31:16) is counted in
``MON_FAILSb``, and a notch flag packet naming the failing bands is sent at
the end of the window.

One 12x15 multiply-accumulate forms ``s sin`` and ``s cos`` for the four
bands in eight cycles a sample, and ``s**2`` is built by shift and add over
six cycles, so the monitor keeps up with the drain and never holds it back.
A sample that follows the one before by seven cycles, which happens only
after the drain has waited for room in the FIFO, is taken a cycle late. The
window-end evaluation has a shift-and-add path of its own. Two multipliers
and a squarer, as first planned, would add about 800 cells to the
monitor's 3,700.

A window starts with the first sample of a burst and with every W symbols
after it. A window that the last flush sample of a burst leaves incomplete
is discarded without a flag, so the next burst always starts a whole
window. The monitor's gate stays open until both output blocks have
drained and any window-end calculation has finished.

Monitor arithmetic
------------------

The monitor works in integers on the 12-bit samples ``s[n]`` that the drain
writes into the FIFO, where n is 0 at the first sample of the window. The
sums below are exact, and nothing in them is truncated or saturated.

The settings of a window are the contents of ``MON_CTRL`` and ``MON_BAND0``
to ``MON_BAND3`` at the time its first sample is written into the FIFO. A
write to these registers therefore acts from the next window that starts
after it, and the window in progress keeps its own settings. A write at a
symbol boundary within a burst takes effect for every window that starts
with a symbol after it, and a window that starts with the last symbol
ahead of it may take either settings. A window with at least one band
enabled is W symbols long. A window with no band enabled is one symbol
long and is not evaluated. Every window starts with the first sample of a
burst or with the sample after the last one of the previous window. A window is complete when its ``128 W``-th sample has been written,
and a window that the last flush sample of a burst leaves incomplete is
discarded.

The sine table T holds 129 unsigned 15-bit words,
``T[j] = round(32767 sin(pi j / 256))`` for j = 0 to 128, rounded to the
nearest integer (``T[0] = 0``, ``T[64] = 23170``, ``T[128] = 32767``). No
entry lies near a rounding tie. At sample n, band b with subband k has the
phase ``p = ((2k + 1) n) mod 512``. Its quadrant ``q = p >> 7`` and the
offset ``i = p mod 128`` select a magnitude and a sign for each sum.

========  ==============  ===========  ================  =============
q         sine magnitude  sine sign    cosine magnitude  cosine sign
========  ==============  ===========  ================  =============
0         ``T[i]``        +1           ``T[128 - i]``    +1
1         ``T[128 - i]``  +1           ``T[i]``          -1
2         ``T[i]``        -1           ``T[128 - i]``    -1
3         ``T[128 - i]``  -1           ``T[i]``          +1
========  ==============  ===========  ================  =============

Each product is rounded before its sign is applied. With ``mc`` and ``cs``
the cosine magnitude and sign, and ``ms`` and ``ss`` those of the sine, the
window accumulates

* ``C = sum cs * rnd(s[n] * mc, 12)``,
* ``S = sum ss * rnd(s[n] * ms, 12)`` and
* ``P = sum s[n]**2``.

Every term of C and S lies within plus or minus 16,383. C and S are held in
30 bits and P in 37 bits, which holds a window of 252 symbols exactly. The
table and the rounding give C and S a gain of 32767 / 4096, close to 8,
over the sums defined above.

At the end of a complete window each enabled band is evaluated in three
steps, with t the threshold in bits 31:16 of its ``MON_BANDb``.

1. The shift e is the smallest value from 0 to 19 for which both ``C >> e``
   and ``S >> e`` (arithmetic shifts) lie in -1024 to 1023.
2. ``Q = (C >> e)**2 + (S >> e)**2``, which is at most ``2**21``.
3. The band fails when ``64 P < t * Q * 4**e``.

The factor 64 removes the gain of C and S, so a band fails when its depth is
below t. A band whose threshold is zero never fails, and neither does a band
of a window whose samples are all zero.

MON_FAILSb counts every window in which band b fails and stays at 0xFFFF
once it gets there. When at least one band of a window fails, a notch flag
packet is requested whose data byte has bit b set for each failing band b
and bits 7:4 clear (in ``txfb_monitor_eco1``, bits 7:4 carry the repeat
flags). A window in which no band fails sends no packet. The
request and the counts are made no later than 250 cycles of ``clk`` after
the cycle in which the last sample of the window is written into the FIFO.
The packet is sent in the first cycle in which no other response packet is
in flight. A read response that becomes ready in the cycle in which the
flag packet could start goes first, and one that becomes ready while the
packet is being sent follows it. A request made while the previous flag
packet is still waiting adds its bands to that packet, so a single packet
reports both windows.

Repeat flags
------------

In ``txfb_monitor_eco1`` bit 4+b of the notch flag packet's data byte is
set when band b fails in the window and also failed in the window just
before it in the same burst. The window just before is the one that ended
with the sample before this window's first sample, whether it was
evaluated or not. A band is followed by its index b, whatever its subband
and threshold in either window. The following rules apply.

* A window with no band enabled between two failing windows clears the
  repeat of every band, because it is itself the window just before the
  second one and is not evaluated.
* A band that is disabled in a window does not fail in it, so its repeat
  is clear in that window and in the next one.
* The first window of a burst never sets bits 7:4. This holds after a gap
  and when the next burst follows at once, also where the previous burst's
  last window ended on its last flush sample and is still being evaluated
  when the new window starts.
* A window that the end of a burst leaves incomplete is discarded, and the
  next window is the first of a burst.
* A core reset clears the memory, so the first window after it sets no
  repeat flag.
* A request merged into a waiting packet takes the OR of both requests in
  all eight bits, so bits 7:4 are a subset of bits 3:0 in every packet. A
  request made in the cycle in which the waiting packet starts is sent in
  a packet of its own, as in ``txfb_monitor``.

The memory is kept at the window's last sample. Two registers hold it:
``window_chained`` records whether the window in progress follows a
complete, evaluated window of its own burst, and is cleared by a core
reset, by the end of a window with no band enabled, and at every burst end.
At the last sample of a complete window, ``repeat_memory`` takes the bands
that failed in the last evaluated window if ``window_chained`` is set, and
zero otherwise. That evaluation ended no later than 250 cycles after its
window's last sample, and a window of W symbols takes at least
``7 x 128 x 4`` cycles, so the result is always in place. The packet's bits
7:4 are the failing bands of the window ANDed with ``repeat_memory``. The
response unit's waiting and sending packet registers hold all eight bits.
The ``ID`` register of ``txfb_monitor_eco1`` reads 0x54460201. Every other
rule of the monitor, ``MON_FAILSb`` and the response stream is unchanged.

Monitor registers
-----------------

The monitor holds 822 register bits, listed below. The last column names
the control register that a setting is copied from, or what a result
drives. Every other register is internal and cannot be read.

=========================================  ====  =====  =====  =====================================  ===========================
register                                   bits  count  total  function                               seen at
=========================================  ====  =====  =====  =====================================  ===========================
``flush_run``                              2     1      2      last flush symbol of a burst           internal
``end_queue``                              1     4      4      symbols in the loop that end a burst   internal
``queue_write``, ``queue_read``            2     2      4      places in ``end_queue``                internal
``sample_index``                           7     1      7      sample within the symbol               internal
``window_open``                            1     1      1      window in progress                     internal
``window_left``                            8     1      8      symbols left, at most W - 1 = 251      internal
``enable_window``                          1     4      4      enabled bands of the window            copy of ``MON_CTRL`` 3:0
``subband_window``                         7     4      28     centre subband k                       copy of ``MON_BANDb`` 6:0
``threshold_window``                       16    4      64     threshold t                            copy of ``MON_BANDb`` 31:16
``enable_eval``                            1     4      4      enabled bands under evaluation         copy of ``MON_CTRL`` 3:0
``threshold_eval``                         16    4      64     thresholds under evaluation            copy of ``MON_BANDb`` 31:16
``arrived``                                1     1      1      sample waiting for slot 0              internal
``arrived_first``, ``arrived_complete``    1     2      2      its window starts or ends with it      internal
``running``                                1     1      1      sample in the eight slots              internal
``run_first``, ``run_complete``            1     2      2      its window starts or ends with it      internal
``power_keep``                             1     1      1      P carries over from the last sample    internal
``slot``                                   3     1      3      slot of the sample                     internal
``rotation``                               3     1      3      band and half at the ring head         internal
``sample_hold``                            12    1      12     s[n] for the products and the square   internal
``phase``                                  9     4      36     phase p of each band                   internal
``magnitude_q``, ``negative_q``            16    1      16     table magnitude and sign               internal
``multiply_valid``, ``multiply_first``     1     2      2      product in the multiplier              internal
``product_valid``, ``product_first``       1     2      2      product at the multiplier's output     internal
``high_sum``, ``high_carry``               17    2      34     product and sum, carry-save            internal
``low_carry``                              2     1      2      carry of the low half                  internal
``low_ring``                               15    7      105    bits 14:0 of C and S                   internal
``high_ring``                              15    8      120    bits 29:15 of C and S                  internal
``high_step``, ``high_clear``              3     1      3      step of the high half                  internal
``square_bits``                            3     1      3      booth digit of s                       internal
``square``                                 23    1      23     partial square of s                    internal
``power_low``                              23    1      23     bits 22:0 of P                         internal
``power_carry``                            1     1      1      carry into bit 23 of P                 internal
``power_high``                             14    1      14     bits 36:23 of P                        internal
``power_high_step``, ``power_high_clear``  1     2      2      step of the high half                  internal
``power_high_window``                      1     1      1      high half ends the window              internal
``power_window``                           37    1      37     P under evaluation                     internal
``extract_step``                           3     1      3      window-end extraction                  internal
``shift``                                  5     1      5      shift e                                internal
``copy``                                   27    4      108    e, ``|C >> e|``, ``|S >> e|``, then Q  internal
``eval_state``, ``eval_count``             5     1      5      evaluation state and band count        internal
``eval_band``                              2     1      2      band under evaluation                  internal
``step``                                   5     1      5      step within a state                    internal
``product_high``, ``product_low``          43    1      43     Q, then ``t Q 4**e``                   internal
``overflow``                               1     1      1      ``t Q 4**e`` above 43 bits             internal
``first_digit``, ``second_digit``          1     2      2      multiplier bits of the next step       internal
``product_digit``                          1     1      1      multiplier bit of the product          internal
``fail_valid``, ``fail_band``              3     1      3      failing band                           ``MON_FAILSb``
``flag_valid``, ``flag_bands``             5     1      5      failing bands of the window            notch flag packet
=========================================  ====  =====  =====  =====================================  ===========================

``txfb_monitor_eco1`` adds two registers, for 827 bits in all.

=========================================  ====  =====  =====  =====================================  ===========================
register                                   bits  count  total  function                               seen at
=========================================  ====  =====  =====  =====================================  ===========================
``window_chained``                         1     1      1      window follows an evaluated window     internal
``repeat_memory``                          4     1      4      bands that failed the window before    notch flag packet bits 7:4
=========================================  ====  =====  =====  =====================================  ===========================

The widths follow from the limits of the arithmetic above. A window holds at
most 32,256 samples. Because 2k + 1 is odd, every 512 samples pass each
phase once. Summing the largest term at each phase of the table over such a
window gives 336,418,362 as the largest ``|C|`` or ``|S|``, above
``2**28``, so C and S need their 30 bits. P can reach 32,256 times
``2048**2``, above ``2**36``, so it needs 37 bits. The product register is
as wide as ``64 P``.

``make REVISION=txfb_monitor THREADS=4 synth`` maps the monitor to 820 flops
(40,171 um2) and 2,923 other cells (29,587 um2), 69,758 um2 in all. These
are the instances under ``u_notch_monitor`` in
``build/txfb_monitor/1_synth.v``, counted by ``flow/scripts/unit_cells.py``
with the areas of the slow-corner Liberty that synthesis maps to. The two
bits that synthesis drops are ``high_carry`` bit 0, which is always zero,
and ``high_sum`` bit 16. Scan insertion then replaces each flop by a larger
scan flop. The copies of the settings (164 bits), the sums C and S with the
multiplier's output (264 bits), P with its copy and the partial square (97
bits) and the copy ring (108 bits) make up three quarters of the flops. The
window's copies are needed because a write acts only from the next window,
and the evaluation's copies because the next window starts while the last
one is still being evaluated.

Two registers repeat another one. ``power_keep`` is always the inverse of
``run_first``, and ``eval_band`` always equals ``fail_band`` plus one once
``fail_band`` is preset a band early at the extraction. Without them the
monitor passes the testbench and the mutants of ``signoff`` with 817 flops
and 69,603 um2 at synthesis, 154 um2 less. The removal was tried on a copy
of the RTL while run 29 was being built, and is left for the monitor's
next change.

Five further changes would each remove flops at the cost of a longer path
in one cycle, and none is made.

================================================  ====  ======================================
change                                            bits  path it lengthens
================================================  ====  ======================================
phase from the sample count, not a ring per band  34    9x7 product before the sine table
digits of s**2 added into P, no partial square    23    booth digit and shift before P's adder
multiplier's output added before its register     17    17-bit adder after the tree
table index registered instead of its magnitude   7     sine table before the multiplier
shift e found at place 1 instead of place 2       5     shift search before normalizing
================================================  ====  ======================================

The second was built, with a one-hot register for the shift that gives
back 7 of its bits, together with the two removals above, and passes the testbench. After
``make REVISION=txfb_monitor THREADS=4 place`` its path into ``power_low``
had a setup slack of -1.261 ns (-1.138 ns after ``make cts``), where the
monitor's worst path in the databases of run 26 had -0.149 ns (+0.004 ns
after the clock tree). Both paths carry a chain of buffers that the setup
repair at placement inserts. The RTL with only the two removals gives
+0.024 ns and +0.008 ns. These slacks are read with placement parasitics by
``flow/scripts/unit_slack.tcl``, for example::

   CHECK_ODB=build/txfb_monitor/4_cts.odb PROPAGATED=1 UNIT=u_notch_monitor \
   DESIGN_DIR=flow/txfb openroad -exit -no_init flow/scripts/unit_slack.tcl

Size in the outline
^^^^^^^^^^^^^^^^^^^

In the final database the monitor takes 81,826 um2 of cells under
``u_notch_monitor`` with its scan flops, and its control and status
registers in the stream unit (``MON_CTRL``, ``MON_BANDb``, ``MON_FAILSb``
and the flag state) another 20,965 um2 (runs 25 and 27), where the plan
counted 2,500 cells for it. Together with the cells that the flow adds on
them they make about 111,000 um2, so the final drop fills about 59% of
the core less the macros (1,312,245 um2) in the locked outline, not the
55% that the plan expects. The best reading is 59.4% (run 29), and the
miss stands in ``signoff/pending``.

Unit interfaces
===============

All interfaces run on ``clk``. Unit-internal timing is free as long as each
rule below holds.

Stream unit to transform engine (symbol load)
---------------------------------------------

=================  =====  ===============================================
signal             bits   meaning
=================  =====  ===============================================
``xl_ready``       1      engine to stream: the next symbol may be loaded
``xl_valid``       1      one mapped value this cycle
``xl_index``       7      subband k, 0 to 127 in ascending order
``xl_data``        16     X[k]
=================  =====  ===============================================

Once ``xl_ready`` is high it stays high until the value of index 127 has
been taken. The stream unit may pause between values. The engine raises
``xl_ready`` no later than the end of step 4 of the symbol in the loop, so
that mapping overlaps pass B.

Stream unit to peak-reduction unit (symbol descriptor)
------------------------------------------------------

=================  =====  ===============================================
signal             bits   meaning
=================  =====  ===============================================
``sym_valid``      1      a loaded symbol waits; held until taken
``sym_take``       1      peak to stream: the loop starts it (one cycle)
``sym_flush``      1      the symbol is a flush symbol
``sym_mask``       128    correction mask, bit k for subband k
=================  =====  ===============================================

``sym_valid`` rises only after the last value of the symbol was loaded.

Peak-reduction unit to transform engine (commands)
--------------------------------------------------

=================  =====  ===============================================
signal             bits   meaning
=================  =====  ===============================================
``tf_start``       1      start one transform (one cycle)
``tf_op``          2      0: u = T(X), 1: A = T(f) then X' = X + E,
                          2: u' = T(X')
``tf_mask``        128    correction mask of the symbol, held from ``tf_start``
                          of op 1 up to and including its ``tf_done``
``tf_done``        1      engine to peak: the transform finished (one cycle)
=================  =====  ===============================================

Result read port (polyphase to transform engine)
------------------------------------------------

``u_rd_en`` and ``u_rd_index`` (7 bits, r) request the pair; exactly two
cycles later ``u_rd_data`` (32 bits) holds ``{u[127-r], u[r]}`` of the last
forward transform. One request per cycle is served while the engine is not
transforming.

Fold write port (peak-reduction unit to transform engine)
---------------------------------------------------------

``f_wr_en``, ``f_wr_index`` (6 bits, m from 0 to 63) and ``f_wr_data``
(32 bits, ``{f[127-m], f[m]}``) write one pair per cycle. All 64 pairs are
written before op 1 starts.

Polyphase MAC array and peak-reduction unit
-------------------------------------------

These two units are one datapath in two instances. The polyphase array
holds the coefficient and tail memories, the lanes and the tail sums. The
peak-reduction unit holds the loop sequencer, the clip and error stage, the
fold, the cycle counter and the drain. Their signals are listed in the
source of ``txfb_polyphase`` and ``txfb_peak``.

Configuration port (stream unit to polyphase MAC array)
--------------------------------------------------------

``cf_valid``, ``cf_write``, ``cf_addr`` (9 bits, tap index) and
``cf_wdata`` (16 bits) request one coefficient access, held until
``cf_done`` (one cycle), which returns ``cf_rdata`` (16 bits) for a read.
The request may stay high for up to two cycles after ``cf_done``, and a new
request starts only after ``cf_valid`` has been low for a cycle.

Clocks and resets
=================

=========  ===========  ==========  =========  =======================================
clock      port         frequency   period     domain
=========  ===========  ==========  =========  =======================================
core       ``clk``      137.5 MHz   7.2727 ns  every unit and the FIFO write side
DAC        ``dac_clk``  15.625 MHz  64 ns      FIFO read side, from the AFE
scan       both         25 MHz      40 ns      mode ``scan_shift``
=========  ===========  ==========  =========  =======================================

``clk`` and ``dac_clk`` are asynchronous. The only crossings are the FIFO's
Gray pointers, the FIFO's storage, which the ``dac_clk`` output register
reads under the synchronized write pointer, the two resets and the FIFO's
flush handshake.

``rst_n`` resets the core domain and ``dac_rst_n`` the DAC domain. Each is
asserted asynchronously and released through a two-stage synchronizer of
its own domain. Both clocks must run during either reset. The minimum low
time of each reset is 8 ``dac_clk`` periods (512 ns), which covers the
synchronizers of both domains and the flush handshake, whose longest path
is two ``dac_clk`` stages and two ``clk`` stages there and back.

Registers that drive unit clock-gate enables or SRAM controls are reset
synchronously by the synchronized reset, and every unit clock gate is held
open while the synchronized reset is asserted. An asynchronous assertion
of ``rst_n`` can therefore neither shorten a gated clock pulse nor cut an
SRAM access short, and the tone map and the coefficients survive a core
reset. The clock gates that synthesis puts on the FIFO's storage words take
their enables from the full flag behind the write side's pointer
synchronizer, which the core reset clears asynchronously. Their latches
hold the enable while the clock is high, so no pulse is shortened, and
the words are flushed by the same reset. Only the port handshakes ``s_axis_tready`` and ``m_axis_tvalid`` are
forced low asynchronously.

A core reset alone flushes the FIFO on both sides. ``dac_sample_valid``
falls within three ``dac_clk`` cycles of the assertion of ``rst_n``. A DAC
reset alone empties the FIFO, and its write side then shows full until the
DAC reset has ended and the flush is acknowledged, so the drain and the
loop stall while the core keeps running.

Clock gating
============

A clock gate (``sg13g2_slgcp_1`` in ``txfb_clock_gate``) sits at the root
of the transform engine, the polyphase MAC array, the peak-reduction unit
and the notch-depth monitor. The stream unit and the FIFO write side are
never gated at their root. Synthesis adds gates on enable-loaded registers.

=================  ===============================================================
gate               open while
=================  ===============================================================
transform          core reset, a burst or its flush in flight (symbol buffered,
                   mapping, or in the loop)
polyphase          core reset, a burst or its flush in flight, a coefficient
                   access pending, output blocks not yet drained
peak               core reset, a burst or its flush in flight, output blocks not
                   yet drained
monitor            core reset, a burst or its flush in flight, output blocks
                   not yet drained, a window-end calculation running, a flag
                   waiting on the response stream, a monitor register access
=================  ===============================================================

Each enable is registered and rises at least a cycle before its unit is
used, since the gate holds it in a latch. ``scan_enable`` drives every
gate's test enable.

Test
====

Full scan uses eight chains of mux-D flip-flops, balanced within 10%.
``scan_enable`` drives every scan enable and the test enable of every clock
gate. ``test_mode`` takes both resets from their ports, bypassing the
synchronizers. In scan shift both clocks run at 25 MHz. A chain that passes
from ``dac_clk`` flip-flops to ``clk`` flip-flops has a lockup latch
(``sg13g2_dllrq_1``). No chain ends on a synchronizer's first stage.

Spare cells
===========

From release 1.4 on, both revisions carry clusters of spare cells for a
later change in the metal layers alone. They are added by the layout flow,
not by the RTL, and take no part in the function: every input is tied or
held by its planned net, every output other than a cluster's ties and
scan-enable copy is open, and the spare flip-flops, which hang on the clock
of the registers round them with their scan enable connected and their
data and scan inputs tied low, are in no scan chain. The
registers, the ports, the ``ID`` value and every behaviour in this document
are unchanged by them. The clusters' contents and grid are given in the
floorplan document ("Spare cells").

RTL freeze
==========

The RTL of the base revision ``txfb`` is frozen at commit ``cc0288f``, the
last change to ``rtl/``, after the first full pass through routing found no
need for another. A later change to ``rtl/`` needs a reason from a report,
a review finding or a failing test, named in its commit. The
``txfb_monitor`` revision adds its unit as specified here and leaves the
base units unchanged.
