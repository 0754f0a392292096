SC-FDE burst demodulator: block specification
=============================================

The block ``fde`` equalizes single-carrier bursts in the frequency domain. It
takes channelized samples of up to two carriers from the west, removes the
frequency offset, transforms each 256-symbol block, applies per-bin MMSE
weights, transforms back, removes the residual phase and sends 8-bit soft
symbols east. Four copies sit on the hub chip, one per carrier group. The
block runs on ``clk_core`` at 82.5 MHz. Its register port runs on ``clk_reg``
at 25 MHz, asynchronous to ``clk_core``.

This document is the specification of the base revision. The bit-exact
reference model and the testbench follow it. Ports and registers are in
the interface specification (*SC-FDE burst demodulator: interface*), and the
floorplan derivation is in *SC-FDE burst demodulator: floorplan*.

Burst format
------------

A burst is a sequence of complex samples on one carrier. Sample ``n`` counts
from 0 at the sample that carries ``w_first``.

* Unique word ``m`` (UW, 32 samples) occupies samples ``256m`` to
  ``256m + 31``, for ``m = 0 .. N+1``.
* The training block is samples 32 to 287. It is constant-amplitude, and its
  last 32 samples are UW 1.
* Data block ``k`` (``k = 1 .. N``) is samples ``256k + 32`` to ``256k + 287``:
  224 data symbols followed by UW ``k+1``. The UW ahead of each block is its
  cyclic prefix.
* The burst has ``N >= 1`` data blocks and ``256(N+1) + 32`` samples.
  ``w_last`` marks sample ``256N + 287``.

The UW is fixed. Symbol ``i`` (``i = 0 .. 31``) is ``u[i] = uI[i] + j uQ[i]``
with ``uI[i] = 1 - 2 bit_i(0x6A1F3C95)`` and ``uQ[i] = 1 - 2 bit_i(0x33D258E7)``,
where ``bit_i`` is bit ``i`` counted from the least significant bit.

Number formats and common operations
------------------------------------

Complex values hold their real part in bits 15:0 of a 32-bit memory word
and the imaginary part in bits 31:16, both two's complement. Angles are
unsigned 16-bit fractions of a turn (``2^16`` is one turn). The operations
below are used throughout, and every rounding point of the block is one of
them.

``x >>> s``
  Arithmetic shift right (floor division by ``2^s``).

``sat_w(x)``
  Clamp ``x`` to the range of a ``w``-bit two's complement number.

``rnd(x, s)``
  ``(x + 2^(s-1)) >>> s`` for ``s >= 1``, and ``x * 2^(-s)`` for ``s <= 0``.

``A[i]``
  Arctangent table, ``round(2^16 atan(2^-i) / 2 pi)`` for ``i = 0 .. 15``:
  8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

Rotation ``ROT(x, y, a)``
  Rotates ``x + jy`` (16-bit each) by the angle ``a``.

  1. ``q = ((a + 0x2000) mod 2^16) >> 14`` and
     ``r = ((a + 0x2000) mod 2^14) - 0x2000``.
  2. Rotate by ``q`` quarter turns, exactly: ``q = 1`` gives ``(-y, x)``,
     ``q = 2`` gives ``(-x, -y)``, ``q = 3`` gives ``(y, -x)``.
  3. For ``i = 0 .. 13``: if ``r >= 0`` then ``(x, y, r) = (x - (y >>> i),
     y + (x >>> i), r - A[i])``, else ``(x, y, r) = (x + (y >>> i),
     y - (x >>> i), r + A[i])``. All three updates use the values from
     before the step. ``x`` and ``y`` are held in 19 bits, which never
     overflow.
  4. The result is ``sat_16(rnd(x * 19898, 15))`` and
     ``sat_16(rnd(y * 19898, 15))``. 19898 is ``2^15`` over the gain of
     the 14 steps (1.646760), rounded.

Angle ``VEC(x, y)``
  The angle of ``x + jy``, for inputs of up to 22 bits.

  1. If ``x < 0``: ``(x, y) = (-x, -y)`` and ``t = 0x8000``; otherwise
     ``t = 0``.
  2. For ``i = 0 .. 15``: if ``y >= 0`` then ``(x, y, t) = (x + (y >>> i),
     y - (x >>> i), t + A[i])``, else ``(x, y, t) = (x - (y >>> i),
     y + (x >>> i), t - A[i])``, with ``t`` taken modulo ``2^16``. ``x`` and
     ``y`` are held in 24 bits.
  3. The result is ``t``.

Complex product ``MUL(b, c)``
  ``b`` has 18-bit parts and ``c`` 16-bit parts, with ``c = 16384`` standing
  for 1.0. The result is ``sat_16(rnd(br cr - bi ci, 15))`` and
  ``sat_16(rnd(br ci + bi cr, 15))``. The product also halves ``b``.

Frequency offset
----------------

The offset estimator works on the raw 12-bit samples ``s[n]`` of each burst.

* For each UW ``m``, ``C_m = sum over i of s[256m + i] conj(u[i])``, that is
  ``Cr = sum(sI uI + sQ uQ)`` and ``Ci = sum(sQ uI - sI uQ)``, exact.
* ``theta_m = VEC(Cr, Ci)``.
* For ``m >= 1``, ``f_m`` is ``theta_m - theta_(m-1)``, taken modulo
  ``2^16`` as a signed 16-bit number and sign-extended to 24 bits. Its unit
  is ``2^-24`` turn per sample.

Each stored sample (``n >= 32``) is rotated by the phase ``phi[n]``, a 24-bit
number taken modulo ``2^24``:

* ``phi[32] = 32 f_1``, and ``phi[n+1] = phi[n] + g(n)``.
* ``g(n) = f_1`` for ``n < 576``, and ``g(n) = f_m`` for
  ``256m + 64 <= n < 256(m+1) + 64``, ``m >= 2``.

Each new estimate therefore takes effect at a fixed sample, 32 samples after
its UW ends, whatever the engine is doing. The estimate for UW ``m`` is ready
within 24 cycles of the UW's last sample, so the interlock that holds
``w_ready`` low at sample ``256m + 64`` while ``f_m`` is not ready never acts
at the port's full rate. The block keeps it so that the rule holds for any
arrival pattern.

The stored value of sample ``n`` is ``ROT(4 sI[n], 4 sQ[n], (-(phi[n] >> 8))
mod 2^16)``. The factor 4 places the 12-bit input in the 16-bit memory word
with two bits of headroom.

The training block arrives before ``f_1`` exists, because ``f_1`` needs UW 1,
which ends the training block. Its samples are stored raw, as
``(4 sI[n], 4 sQ[n])``. Once ``f_1`` is ready the block replays them: it
reads each raw sample of the training block, rotates it by ``phi[n]`` and
writes it back in place. ``w_ready`` is low from the cycle after sample 287
is accepted until the replay has written its last sample, so sample 288 is
the first sample that is rotated as it arrives.

Transform
---------

The engine computes 256-point transforms in place, four samples a cycle, in
four radix-4 decimation-in-frequency passes. Sample ``n`` has base-4 digits
``d3 d2 d1 d0`` (``n = 64 d3 + 16 d2 + 4 d1 + d0``).

Memory map
~~~~~~~~~~

* Bank memories (four, 256 words each) hold four block slots. Sample ``n``
  of slot ``s`` is in bank ``(d3 + d2 + d1 + d0) mod 4`` at address
  ``{s[1:0], d3, d2, d1}``.
* Input buffer (two memories of 512 words) holds two block buffers for each
  of two contexts. Sample ``j`` (``j = 0 .. 255``, counted from the block's
  first sample) of buffer ``b`` of context ``c`` is in memory ``j[7]`` at
  address ``{c, b, j[6], j[5:0]}``. The first pass reads quarter ``j[7:6]``
  from memory ``j[7]`` on port ``j[6]``, so it reads four operands a cycle.
* Weight memories (two of 512 words) use the bank index ``B`` of the
  position that a word belongs to. The word is in memory ``B[1]``. The
  weight of position ``n`` for context ``c`` is at ``{0, c, B[0], d3, d2,
  d1}``. The reference word for position ``n`` of copy ``r`` is at ``{1, r,
  B[0], d3, d2, d1}``; it holds reference bin ``K``, the bin whose digits are
  those of ``n`` reversed. Port ``B[0]`` of memory ``B[1]`` reads the coefficient for bank
  ``B``, so a pass reads four coefficients a cycle.

Every butterfly of every pass, in the natural or the digit-reversed order,
touches each bank exactly once, so no pass has a bank conflict.

Butterfly
~~~~~~~~~

A pass varies one digit ``v``. A butterfly takes the four samples that share
the other three digits, ``a_0 .. a_3``, where ``a_k`` has digit ``v`` equal
to ``k``. The forward butterfly is::

    b0 = a0 + a1 + a2 + a3
    b1 = a0 - j a1 - a2 + j a3
    b2 = a0 - a1 + a2 - a3
    b3 = a0 + j a1 - a2 - j a3

The inverse butterfly exchanges ``j`` and ``-j``. The sums are exact in 18
bits. Output ``k`` is ``MUL(b_k, c_k)``, written back to the position of
``a_k``, so each pass halves the values once.

The coefficient ``c_k`` is a twiddle factor, a weight, a reference bin or
one. Twiddles come from ``TW[e] = (round(16384 cos(2 pi e / 256)),
round(-16384 sin(2 pi e / 256)))``, with halves rounded away from zero.

* Forward pass ``p`` (``p = 0 .. 3``) varies ``d(3-p)``. Its twiddle is
  ``TW[(k r 4^p) mod 256]``, where ``r = n mod 4^(3-p)`` is the value of
  the digits below the varied one.
* Inverse pass ``p`` varies ``d(p)``. It works on the digit-reversed index
  ``l`` (digits ``L3 L2 L1 L0 = d0 d1 d2 d3``), and its twiddle is
  ``conj(TW[(k r 4^p) mod 256])`` with ``r = l mod 4^(3-p)``.
* The last forward pass has no twiddles (``r = 0``). Its multipliers apply
  the weights in a data job, the reference spectrum in the first transform
  of a training job, and one in the second. The coefficient of output ``k``
  is the word for the position of ``a_k``, the position that the output is
  written to.

After the four forward passes, bin ``K`` of the transform is at the position
``n`` whose digits are those of ``K`` reversed. The four inverse passes then
leave time sample ``n`` at position ``n``. With one halving per pass, the
forward transform gives ``DFT(x) / 16`` and the inverse gives ``IDFT(X)
256 / 16``, so the pair returns its input.

Pass order
~~~~~~~~~~

Each pass issues its 64 butterflies in the order below, where ``t`` is the
issue slot within the pass. The order makes every operand of a pass written
by the pass before it at least 16 slots before it is read, for a
read-to-write turnaround ``L`` of up to 15 cycles. Passes therefore follow
each other with no gap, and a job's passes take 64 cycles each when no other
reader takes a bank read slot.

============  ===========  ==========================
pass          varies       issue slot ``t``
============  ===========  ==========================
forward 0     ``d3``       ``16 d2 + 4 d1 + d0``
forward 1     ``d2``       ``16 d1 + 4 d3 + d0``
forward 2     ``d1``       ``16 d0 + 4 d3 + d2``
forward 3     ``d0``       ``16 d1 + 4 d3 + d2``
inverse 0     ``d0``       ``16 d1 + 4 d3 + d2``
inverse 1     ``d1``       ``16 d2 + 4 d3 + d0``
inverse 2     ``d2``       ``16 d3 + 4 d1 + d0``
inverse 3     ``d3``       ``16 d2 + 4 d1 + d0``
============  ===========  ==========================

The tightest case is the first slot of each pass after forward 0, whose
last operand was written in slot 48 of the pass before, so ``48 + L < 64``.
A slot that another reader takes delays the rest of the job by one cycle and
keeps the order. The engine asserts that no bank word is read while a write
to it is still in its pipeline.

Jobs
~~~~

The engine runs one job at a time, with its passes back to back.

=============  ======  ================================================
job            passes  sequence
=============  ======  ================================================
training       12      forward 0 (from the input buffer), forward 1, 2,
                       forward 3 with the reference spectrum, inverse 0
                       to 3, forward 0 with the window, forward 1, 2,
                       forward 3 with one
data           8       forward 0 (from the input buffer), forward 1, 2,
                       forward 3 with the weights, inverse 0 to 3
=============  ======  ================================================

The window of the training job keeps the first 32 taps of the channel
estimate: in its second forward 0, operand ``n`` is read as zero when
``n >= 32``. The result of the training job is the smoothed channel estimate
``H`` of the burst, one value per bin, left in its bank slot.

Channel estimate and weights
----------------------------

The reference spectrum ``R`` of the training block is written by the host,
one value per bin ``K`` in natural order (see the interface specification).
The host chooses ``R[K] = 2^25 / Y[K]``, saturated to 16 bits, where ``Y[K]``
is the value that bin ``K`` would have at the input of the multipliers of
forward pass 3 for the transmitted training block. A channel of unit gain
then gives ``H = 1024``, and its single tap reads 16384 after the training
job's inverse passes, which leaves 6 dB of headroom below the 16-bit limit
for channel gain and input level. The test generator computes ``R`` this
way.

The weight unit reads ``H`` four bins a read slot and writes one weight a
cycle, in an order of its own. For each bin, with ``H = (Hr, Hi)`` and the
register ``NOISE``:

1. ``D = min(Hr^2 + Hi^2 + NOISE, 2^32 - 1)``. If ``D = 0`` the weight is 0.
2. ``e`` is the number of leading zeros of ``D`` as a 32-bit number,
   ``m = (D << e) >> 16`` and ``rr = floor(2^31 / m)``.
3. ``Wr = sat_16(rnd(Hr rr, 23 - e))`` and ``Wi = sat_16(rnd(-Hi rr, 23 - e))``,
   with the product exact before shifting.

This is ``conj(H) 2^24 / (|H|^2 + NOISE)`` with 16 significant bits in the
reciprocal. A unit channel with ``NOISE = 0`` gives ``W = 16384``, which is
one. Weights saturate for bins more than 6 dB below unit gain unless
``NOISE`` limits them.

Phase tracking and output
-------------------------

After the last inverse pass of a data job, ``y[n]`` is the equalized block
in natural order. The phase tracker takes the angle of its trailing UW from
the write data of that pass:

* ``P = sum over i of y[224 + i] conj(u[i])``, exact, and
  ``theta = VEC(sat_22(Pr), sat_22(Pi))``. The clamp matters only when
  every UW sample sits at the 16-bit limit.
* ``theta_prev`` is 0 for the first data block of a burst, and the
  ``theta`` of the burst's previous data block otherwise.
* ``delta = theta - theta_prev``, modulo ``2^16``, as a signed 16-bit
  number.
* Data symbol ``i`` (``i = 0 .. 223``) is rotated by ``-psi_i`` with
  ``psi_i = ((256 theta_prev + delta (i + 16) + 128) >> 8) mod 2^16``, the
  sums taken modulo ``2^24``. This interpolates the phase linearly between
  the centres of the two UWs that surround the block.
* ``z_i = ROT(yr[i], yi[i], -psi_i mod 2^16)``, and the soft symbol is
  ``e_i = sat_8(rnd(zr, 5))``, ``e_q = sat_8(rnd(zi, 5))``.

Symbols leave in order ``i = 0 .. 223``, block after block in the order in
which the engine finished them. The UW is not sent. ``e_first`` marks the
first symbol of a burst's first data block and ``e_last`` the last symbol
of its last data block. ``e_carrier`` and ``e_tag`` carry the burst's
carrier and tag.

LLR output (final revision)
---------------------------

The final revision estimates the noise of each data block from its trailing
UW and can send log-likelihood ratios (LLRs) east in place of the soft
symbols. ``LLR_CONTROL.enable`` selects the format (interface
specification, LLR revision). With the bit clear, which is its reset value,
the east port carries exactly what the base revision sends, in the same
cycles. The LLR format below is a proposal. The hub customer has not
approved it yet, so the unit, the clamp and the handling of a zero estimate
may still change.

Noise estimate
~~~~~~~~~~~~~~

The estimate uses the 32 UW samples ``y[224 + i]`` that the phase tracker
correlates, rounded to the scale of the soft symbols, ``v[i] = rnd(y[224 +
i], 5)`` (12 bits). We fit the known word to them with one complex gain,
which turns it by the UW's angle, the phase that the tracker's
interpolation reaches at the UW's centre, and measure what is left:

* ``C = sum over i of v[i] conj(u[i])`` and ``W = sum over i of (vr[i]^2 +
  vi[i]^2)``, exact.
* ``R = 64 W - Cr^2 - Ci^2``, exact. This is 64 times the residual energy
  after the fit, so it is never negative, and it is at most ``2^32``.
* ``M`` is the ``x`` that ``VEC(sat_22(Pr), sat_22(Pi))`` holds after its
  last step, the magnitude of the phase tracker's ``P`` times the gain of
  the 16 steps (1.646760). It stays below ``2^23``.

With ``a = P / 64`` the fitted gain and ``sigma^2 = 1024 R / (64 * 31)`` the
noise power per complex sample, in the units of ``y``, the LLR of a bit
carried by a component ``z`` is ``4 |a| z / sigma^2``. In units of 1/4 that
is about ``301.2 M z / (1024 R)``.

Scale
~~~~~

Each block gets a 6-bit gain mantissa ``G`` and a shift ``s``, from a
32-entry reciprocal table and a 9-bit by 9-bit product, with no divider:

1. ``R' = max(R, 64)``. ``b`` is the bit length of ``R'`` (7 to 33), and
   ``j`` the five bits below its leading one,
   ``j = (R' >> (b - 6)) - 32``.
2. ``T[j] = round(2^5 * 496 / (1.646760 (32.5 + j)))``, with halves away
   from zero:

   ==========  =====================================================
   ``j``       ``T[j]``
   ==========  =====================================================
   0 to 7      297, 288, 279, 272, 264, 257, 250, 244
   8 to 15     238, 232, 227, 222, 217, 212, 207, 203
   16 to 23    199, 195, 191, 187, 184, 180, 177, 174
   24 to 31    171, 168, 165, 162, 159, 157, 154, 152
   ==========  =====================================================

3. ``m = max(bit length of M - 9, 0)`` and ``Q = (M >> m) T[j]``.
4. ``q = max(bit length of Q - 6, 0)``, ``G = Q >> q`` and
   ``s = max(b + 9 - m - q, -2)``.

The lower limit on ``s`` changes no result, because it acts only when
``G`` is at least 32, which saturates every nonzero value at ``s = -2``
as well. Together the cuts to 9 and 6 bits and the table's 32 steps keep
the scale within about 5 % of the formula above, which is well inside the
spread of an estimate from 32 samples.

LLRs
~~~~

Data symbol ``i`` is rotated as in the phase tracker, to ``(zr, zi)``, and
each component becomes ``min(max(rnd(z G, s), -127), 127)``. The LLR has
the sign of the soft symbol, and its unit is 1/4, so it spans -31.75 to
31.75. The value -128 is never sent, which keeps the range symmetric.
``e_first``, ``e_last``, ``e_carrier``, ``e_tag`` and the order of the
symbols are as for soft symbols.

Normal operation puts blocks between about 0 and 10 dB SNR inside the
range. In the model, the bench case ``final_llr``, with ``NOISE`` set for
10 dB, gives blocks whose mean LLR magnitude is 7 to 8 at 0 dB, 17 to 24 at
6 dB and 84 to 118 at 12 dB. At the 25 dB of the sustained workload every
LLR saturates.

A residual below 64 counts as 64, so the estimate is never zero. A block
whose residual is zero or tiny, such as one received without noise,
saturates every nonzero LLR. A block whose UW correlates to exactly zero
has ``M = 0``, so all its LLRs are 0, whatever its soft symbols carry.

Timing and control
~~~~~~~~~~~~~~~~~~

* The estimate runs beside the UW angle. The rounded taps and ``C``
  follow the phase tracker's correlation one cycle later, and ``W`` a
  cycle after that. The 9-bit by 9-bit multiplier of the scale then forms
  ``Cr^2`` and ``Ci^2`` from the low 9 bits and the high 8 bits of
  ``|Cr|`` and ``|Ci|``, one partial product a cycle, and each product is
  subtracted from ``64 W`` in the cycle after. ``R`` and the table lookup
  are done 10 cycles after the angle starts, well before it is done.
  ``M`` is cut as the angle completes, ``Q`` follows a cycle later, and
  ``G`` and ``s`` reach the block's entry in the cycle after that, at
  least 11 cycles before its first symbol can leave the rotator.
* Each LLR takes two pipeline stages between the rotator and the symbol
  FIFO: the product ``z G``, and the shift, rounding and clamp. LLR blocks
  therefore leave two cycles later than soft-symbol blocks.
* The FIFO has 14 entries. A soft-symbol read leaves the room that the
  base revision's 12 entries gave, so its timing does not change. An LLR
  read may use the two extra entries, which cover its two extra stages and
  keep the drain, and so the blocks per cycle, as fast as the base's.
  Because a drain is held by its room after its first few reads, its last
  LLR read leaves 14 places taken, and a soft read of the next block waits
  at least six cycles. The LLR and soft symbols of two blocks therefore
  never reach the FIFO in the same cycle.
* The enable is read once for each data block, when the phase tracker
  starts on it, and the block goes out wholly in that format. The start
  lies between the acceptance of the block's last sample and its first
  symbol, so a write whose commit falls in that window may give the block
  either format.

Burst handling
--------------

Contexts
~~~~~~~~

A burst is open from its first sample until its last sample, and at most two
are open. Each open burst holds one of two contexts, which keeps its offset
estimator state, its input block buffers, its weights and its reference
copy. A burst that starts on a carrier with no open burst takes context 0
when it is free and context 1 otherwise. A context is free again when its
burst's last sample is accepted.
Work that the closed burst still has in the engine and at the east port
keeps what it needs with the job: carrier, tag, first and last flags and
the position in the burst travel with the bank slot, and the closed burst's
last block uses its weights before any later burst of that context can
write new ones, because jobs run in order.

* A first sample while two bursts are open is a protocol error. It is
  accepted and dropped, and ``STATUS.overflow`` is set. The rest of that
  burst is dropped as stray samples.
* A sample that is not a first sample and whose carrier has no open burst
  is accepted, dropped, and sets ``STATUS.stray``.
* A first sample on a carrier that has an open burst aborts that burst and
  starts a new one in the same cycle, in the context that the abort frees.
  This is not an overflow, even when two bursts were open.
* ``w_last`` with any sample other than the last sample of a data block
  aborts the burst; the sample is accepted and dropped.
* An aborted burst sets ``STATUS.malformed``. Its incomplete block is
  discarded, its complete data blocks are processed and sent, and it sends
  no ``e_last``. A burst that aborts before its training job has started
  sends nothing.

Each burst takes the reference copy that ``CONTROL.ref_active`` selects when
its first sample is accepted, and uses it in forward pass 3 of its training
job. The copy is busy from that first sample until that pass has read it, or
until the burst aborts if its training job has not started. The host writes
only the inactive copy, and a write to a busy copy is refused.

Job order
~~~~~~~~~

Jobs run in the order in which they become ready. A training job becomes
ready when its replay ends and a bank slot is free. A data job becomes ready
when its last sample is accepted. The west port holds back the last sample
of a data block until the block can start at once:

* its burst's weights are written,
* no other job is waiting, and the engine is idle or has at most 16 issue
  slots of its current job left, and
* a bank slot other than that of the current job is free.

This moves any wait for the burst's own preamble work, for another burst's
training or for a full engine ahead of the last sample, so every data block
meets the latency bound below from the moment its last sample is accepted.
A held data block takes no bank slot and no place in the job order, so a
training job that is waiting runs first, and a training job that becomes
ready after a data job was accepted runs after it. No burst's blocks can
then stand between its training job and the engine (plan review D3).

The memories that several units share are granted at each cycle in a fixed
order:

* Input buffer: the first pass of a job has both ports of both memories
  for its 64 issue slots. The replay and sample writes use them otherwise,
  and a replay does not start while a job is waiting to start.
* Bank read port: drain reads of the phase tracker, then reads of the
  weight unit, then the engine. A slot that the engine loses delays its job
  by one cycle.
* Weight memory port 0: weight-unit writes, then host reference writes,
  then the engine's reads in forward pass 3, which need port 0 of both
  memories in the same cycle.

A bank slot is taken when a job starts. A data job's slot is freed when
the phase tracker has read its last data symbol, and a training job's slot
when the weight unit has read the last bin.

Flow control at the west port
-----------------------------

``w_ready`` is a register output, and ``w_valid`` reaches only the load
enables of the input registers at the pins. The block therefore decides
``w_ready`` for a cycle before it knows whether a transfer happens at the
edge that starts that cycle, and looks one sample ahead. ``w_ready`` is low
in a cycle if one of the conditions below holds for the next sample of
either open burst, or if ``w_ready`` was high in the cycle before and a
condition holds for the sample after the next one of either burst. The
conditions are:

* the core is in reset or ``CONTROL.enable`` is 0 (for every sample),
* a replay is due or running, or a job's first pass holds the input buffer
  (for every sample); a replay is due from the acceptance of sample 287
  until it has written its last sample,
* the sample is to be stored in a block buffer that still holds a block
  that the engine has not read,
* the sample is the last sample of a data block and the conditions of the
  job order are not met, or
* the sample is sample ``256m + 64`` and ``f_m`` is not ready.

Because ``w_ready`` is decided a cycle ahead, a write that clears
``CONTROL.enable`` stops transfers from the second ``clk_core`` edge after
its commit edge. A transfer at the first edge after the commit edge is
still allowed, and it sees the write's other fields (a first sample there
takes the new ``ref_active``).

A first sample never waits, so a new burst's first sample needs no
condition. Samples of the two carriers may be interleaved in any order. An
aborted burst has no estimate and no replay.

Cycle budgets
-------------

All figures are at four samples a cycle (``LANES = 4``); the RTL supports no
other width. Numbers marked *bench* are measured by the testbench and
reported with the run that made them.

Throughput
~~~~~~~~~~

A data job takes 8 passes of 64 issue slots, plus the slots that the drain
of the previous block takes (56 reads of four symbols), so blocks inside a
burst leave about 570 cycles apart. Each burst adds a training job of 12
passes, the weight unit's reads and writes, which hold back the next job's
forward pass 3 by up to 89 cycles (see Latency), and the time in which the
burst's own preamble work (samples 0 to 287, the estimate, the replay and
the weights) holds the west port or leaves the engine without a job. How
much of that time another carrier's jobs cover depends on how the carriers'
bursts line up. The worst case is two carriers that change bursts in the
same cycle: every burst change then costs about 1,125 cycles a burst beyond
the blocks' own time, and a burst of ``N`` data blocks takes about
``572 + 1,125 / N`` cycles a block.

=============================  ===========================
burst length ``N``             cycles per data block
=============================  ===========================
4                              853
8                              713
11                             674 (bench, 674.6)
14                             652
15                             647 (bench, 647.5)
16 (sustained workload)        642 (bench, 642.8)
=============================  ===========================

Rows not marked bench are estimates from the formula, and the block's
figures lie within 1 % of them.

The target of one block per 650 cycles holds for bursts of 15 data blocks or
more, with the carriers' bursts aligned. The sustained workload (two
carriers, bursts of 16 data blocks) and the shortest such burst (two
carriers, 15 data blocks) are bench runs. An engine-time estimate that
counts only the training job and the weight reads (832 cycles a burst)
would give 11 blocks; it holds only when the carriers' burst changes are
spread apart, which the block cannot assume.

Latency
~~~~~~~

Latency counts from the cycle in which the last sample of a data block is
accepted to the cycle in which its first symbol is accepted at the east
port, with ``e_ready`` high. Every data block is held at the west port until
it can start (see Job order), so the bound holds for every block, including
the first blocks of a burst, while ``e_ready`` stays high. East
backpressure, on the block itself or on an earlier block, adds to the
latency and is not counted.

A data job that has started still shares its memories with three units,
and each of them can take issue slots from it:

* The phase tracker drains the previous data block, with 56 bank reads ahead
  of the engine.
* A data block whose last sample is accepted in the last 16 slots of another
  burst's training job starts as that job ends, and that burst's weights are
  then computed beside it. The weight unit's 64 reads go ahead of the engine
  at the bank read port, and its 256 writes hold port 0 of the weight
  memories, which the engine reads in forward pass 3. Forward pass 3 can
  issue its first slot only after the last write, 281 cycles after the data
  job's first issue slot instead of 192, so it starts up to 89 cycles late.
  A block that starts later loses fewer slots.
* A host write to ``REF_DATA`` during forward pass 3 takes one slot.
  Register accesses are committed at least six ``clk_reg`` cycles apart
  (about 20 ``clk_core`` cycles), so at most 4 such writes meet one pass.

Without east backpressure, the drain and the weights never fall in the same
data job. A data job that follows a training job finds the previous block
drained, because the training job takes 768 slots, and a data job that
follows another data job finds the weight unit done, because that job took
at least 512. The table counts the larger of the two.

===========================================  =====  ========
step                                         bound  measured
===========================================  =====  ========
rotator (10), end of the current job (16)    26     16
8 passes of 64 slots                         512    512
drain (56) or another burst's weights (89)   89     89
host reference writes in forward pass 3      4      3
last write after the last read (L)           12     8
trailing-UW angle (20), first symbol (24)    44     37
total                                        687    663
LLR stages, final revision with LLRs on      2      2
total, final revision with LLRs on           689    665
===========================================  =====  ========

The bound is 687 cycles against the latency target of 700. The measured
column gives the largest figure of each step over the 256 blocks of the
eight bench runs that report a latency (``workload``, ``latency``,
``first_block``, ``short_burst``, ``third_burst`` with ``slot_reuse``,
``back_to_back``, ``malformed`` and ``registers``). The step figures come
from event probes in a simulation copy of the RTL, and each step peaks in a
block of its own. The largest latency, 663 (bench), is the carrier 12 block
of ``slot_reuse`` pairs 0 and 1 in the ``third_burst`` run: it lost 89
slots to the carrier 13 weights and 2 to the bench's reference load. The
weights alone give 660 (bench) in the ``back_to_back`` run (block 5 of the
carrier 12 burst) and in the ``registers`` run. The largest drain loss is
49 slots. The ``uw_limit`` case, which the ``third_burst`` run now also
plays, came later, and its 18 blocks are not in the step figures.

First-block delay
~~~~~~~~~~~~~~~~~

A burst's first data block waits for the burst's own preamble work. From
the acceptance of sample 287 (the end of the training block) to the
acceptance of the first symbol of block 1 this is: the estimate (24), the
replay (about 280), the training job (768 slots), the weights (64 read
slots and 256 write cycles) and then one data block (at most 687), about
2,080 cycles when the engine has no other work. The bound is 2,200 cycles,
and the bench checks it on single bursts.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a two-stage synchronizer. Registers that hold state between
transfers are reset; pipeline data registers behind a reset valid bit are
not. Memories are never cleared, so the reference copies survive a reset,
including any bin that an interrupted ``REF_DATA`` write reached. The host
writes both copies after power-up and again after a core reset that
interrupted a reference load.

``rst_core_n`` resets the whole of the ``clk_core`` domain: bursts in
progress are lost, all registers return to their reset values
(``CONTROL.enable`` is 0, so ``w_ready`` stays low until the host sets it),
and ``e_valid`` is low. It must be held low for at least 4 cycles of
``clk_core``. The ``clk_reg`` side sees the reset pin through a two-stage
synchronizer of its own, two or three rising edges of ``clk_reg`` late at
each end, and samples no new access while it sees the reset.

``rst_reg_n`` resets the ``clk_reg`` side of the register port: ``r_ack`` is
low, the request to the core is withdrawn and the port returns to idle. It
must be held low for at least 4 cycles of ``clk_reg``. The port samples its
first access at the fifth or sixth rising edge of ``clk_reg`` after the
release, since the synchronizer that shows it the core reset restarts with
it. Traffic at the west and east ports is not affected.

Neither reset clears a register of the other clock domain. Each side sees
the other side's reset, or the withdrawn request, through a synchronizer,
so every register of one access sees the same outcome, and an access is
never performed in part.

A register access in flight when a reset asserts has one outcome. The
access is sampled at the first rising edge of ``clk_reg`` at which
``r_req`` is high and the port is idle (the sampling edge), and the core
commits it at the third rising edge of ``clk_core`` after that edge, or one
edge later, since the request passes a synchronizer.

* ``rst_core_n``: the core finishes an access at its commit edge, or a
  ``REF_DATA`` write at the end of its wait for a memory cycle. An access
  that the core had not finished before the reset asserted is performed
  once the core is out of reset, on the reset register state, and then
  acknowledged. An access that the core had finished is acknowledged, and
  not performed again, if the reset asserts after the third rising edge
  of ``clk_reg`` after the edge at which the core finished it, and is
  performed once more after the reset and then acknowledged if the reset
  asserts before the first. Between those edges either outcome is
  possible, because the acknowledge passes a synchronizer and the request
  is withdrawn only when it arrives. An
  acknowledged access is undone by the reset like all other register
  state. An ``r_ack`` that is already high stays high until ``r_req``
  falls.
* ``rst_reg_n``: the access ends without an acknowledge. The core sees the
  request from the first rising edge of ``clk_core`` after the later of
  the sampling edge and the second ``clk_core`` edge after a core reset is
  released. A write takes effect, whole, if the reset asserts after the
  second such edge, and has no effect if it asserts before the first.
  Between those two edges either outcome is possible. A ``REF_DATA`` write
  that is waiting for its memory cycle is still performed, and the next
  access is committed only after it. A request that is still high at the
  first sampling edge after the reset is a new access, so a write that took
  effect before the reset is performed again. Reads have no side effects.
* Both resets: the access is not acknowledged. The ``rst_reg_n`` rule
  decides whether it takes effect, and a core reset after its commit edge
  undoes it like all other register state.

Each edge in these rules is an edge at the block's clock pins. A reset
within 2 ns of such an edge may give either outcome, since the reset and
clock trees inside the block differ in delay.

No port accepts a transfer while the logic behind it is in reset. An access
that starts in the first ``clk_reg`` cycle after either reset ends is
performed normally once both sides are out of reset.

A register write takes effect at its commit edge. An event at the same edge
(a first sample taking ``ref_active``, the weight unit reading ``NOISE``, a
sticky bit being set) sees the value from before the write. Flow control
at the west port gives the edge from which a cleared ``CONTROL.enable``
stops transfers.

Clocking
--------

``clk_core`` clocks every unit and all eight memories. ``clk_reg`` clocks
only the register port's own side: the captured access, the acknowledge and
the read data register. The two are asynchronous, and the only signals that
cross are the request and acknowledge levels of the register handshake,
each through a two-stage synchronizer, the access and read data that are
held stable while those levels are in flight, the core reset pin, which the
``clk_reg`` side synchronizes, and each domain's own reset pin. Each unit
gates the clock of its wide datapath registers while it is idle, through
the kit's clock-gate cell with its test enable on ``test_mode``.

One ``clk_core`` tree runs from the pin at the middle of the north edge and
is balanced to the flops and to the sixteen memory clock pins together, so
that memory read data meets its capture flops with the same skew as any
other path. ``clk_reg`` has a small tree of its own beside the register
block. The floorplan document derives the tree's structure.

Test modes
----------

``test_mode`` and ``scan_en`` select the mode: ``func`` (0, 0), ``capture``
(1, 0) and ``shift`` (1, 1). Both clocks run at 25 MHz in the test modes. In
``test_mode`` each reset synchronizer passes its reset pin straight through,
so a scan shift cannot reset the block and the tester controls reset in
capture. Clock gates take ``test_mode`` on their test enable. Eight scan
chains, none mixing clock domains and each of at most 1,000 flops, run from
``scan_in[i]`` to ``scan_out[i]``. The RTL ties ``scan_out`` low; chains are
stitched after placement.

Size
----

The plan estimated about 37,000 cells at four samples a cycle. The RTL as
frozen maps to 95,699 cells (569,958 um2) with a script that maps every
cone for least delay, and to 54,601 cells (475,446 um2) with ABC's choice
mapper on unit gate delays. The flow's mapper works on the cells' own
delays and gives 63,479 cells (499,326 um2) at commit 5f226b2. That count
is the block's planned size, 1.7 times the first estimate. The final
revision maps to 62,296 cells (506,930 um2) at the same commit; its generic
netlist before mapping is 9.7% larger than the base's (92,068 gates
against 83,950). Once the noise unit's reciprocal lookup took a cycle of
its own (commit 1ac38f3), the final maps to 69,571 cells (536,184 um2),
7.4% over the base's area, which is about what the drop's logic should
cost. The engine width stays at four lanes
(``LANES = 4``) because every cycle target above is a four-sample figure
and the RTL is frozen and verified at that width. Two lanes were not built,
so no cell count is given for them. Neither the function nor the size is
padded or cut to meet the first estimate.

Utilization
-----------

Utilization is the standard-cell area of the final layout, without fill,
decap and tap cells, over the core area less the footprints of the eight
macros (1.901 mm2). The project's own script measures it.
