Converter and fit FIFO
~~~~~~~~~~~~~~~~~~~~~~

The converter (``converter``, instance ``u_converter``) reads the frozen bank of every lane once per
period, turns each bin into a phase, a log gain ratio and a coherence weight, and writes one 46-bit word
per bin into the fit FIFO, followed by one status word. Three CORDIC datapaths do the work, one
iteration per clock each: a circular pass (``cordic_circular``) for the phase and magnitude of the
cross-spectrum, a hyperbolic pass (``cordic_hyperbolic``) for the log ratio and the geometric mean of
the powers, and a linear pass (``cordic_linear``) that divides the two magnitudes. The bins flow through
the passes as a pipeline, so a new bin enters every 18 cycles. The fit FIFO (``fit_fifo``, instance
``u_fit_fifo``) carries the words to clk_fit in the 32x46 two-clock macro.

Every arithmetic step below is exact integer arithmetic on two's complement values. ``x >>> n`` is an
arithmetic right shift, which rounds toward minus infinity, and no shift in the converter rounds in
any other way.

Read order
^^^^^^^^^^

A period gives ``8·M + 1`` words, with ``M = 16·LANES``. Word ``n`` for ``n < 8·M`` is a bin word, and
word ``8·M`` is the status word. For bin word ``n`` the converter reads

.. code-block:: text

   o    = n mod 8            overlap
   j    = n div 8            bin within the overlap
   g    = M*o + j            global bin
   lane = g div 128
   addr = g mod 128

from bank ``convert_bank``. Word 0 is bin 0 of overlap 0, word 1 is bin 0 of overlap 1, and word 8 is bin
1 of overlap 0, so the eight overlaps arrive interleaved.

Slot timing
^^^^^^^^^^^

The converter works in slots of 18 cycles, counted by ``c`` from 0 to 17. At the end of cycle 17 every
stage hands its bin to the next one (the handover), provided that ``write_valid`` is low in that cycle.
While the output register still holds a word, cycle 17 repeats, and the handover follows at the end of
the first cycle 17 in which the register is empty. A word taken in cycle 17 itself therefore delays the
handover by one cycle, which keeps ``write_ready`` off the load enables of the datapath. Nothing else
stalls, so a slot without backpressure is exactly 18 cycles, and the converter delivers one word every
18 cycles.

.. table:: Work in each slot

   =========  ===========  =====================================================================
   Stage      Cycles       Work
   =========  ===========  =====================================================================
   Fetch      0            ``conv_read_en[lane]``, ``conv_bank`` and ``conv_addr`` presented
   Fetch      2            Lane words registered from ``conv_cross`` and ``conv_power`` of ``lane``
   Fetch      3            Zero flags and normalization step 0
   Fetch      4 to 8       Normalization steps 1 to 5
   Fetch      9            Quarter turn of the cross-spectrum, start value of the log ratio
   Fetch      10 and 11    Difference and sum of the power mantissas
   Vector     0 to 16      Circular iteration ``c`` and hyperbolic iteration number ``c``
   Divide     0 to 15      Linear iteration ``c``
   Divide     16           Gain-compensated coherence registered
   Output     any          Word offered to the FIFO until taken
   =========  ===========  =====================================================================

A bin is fetched in one slot, vectored in the next, divided in the third, and its word is loaded into the
output register at the handover that ends the third slot. Each CORDIC datapath loads its start values at
the handover and counts its own iterations. The status word passes through the same
stages without a read, so it follows the last bin word by 18 cycles.

If ``convert_start`` is high in cycle ``T`` while the converter is idle, ``convert_busy`` is high from
cycle ``T+1``, cycles ``T+1`` to ``T+8`` pass without a read, and the read of word 0 is presented in cycle
``T+9``. The read of word ``n`` is presented 18 cycles after that of word ``n-1`` when there is no
backpressure. ``convert_start`` while the converter is busy is ignored. ``convert_bank``,
``convert_frames``, ``convert_generation``, ``convert_lane_error`` and ``convert_saturation`` must hold
from ``convert_start`` until ``convert_busy`` falls, which bank control guarantees because no period
ends while the converter is busy.

Without backpressure the status word is offered in cycle ``T + 9 + 18·(8·M + 3)``, which is ``T + 9279``
at ``LANES`` = 4 and ``T + 11583`` at ``LANES`` = 5, and ``convert_busy`` falls in the cycle after the FIFO
takes it. At ``LANES`` = 4 a conversion lasts 8.25 us, or 72.5 frames. ``busy`` equals ``convert_busy``.

Normalization
^^^^^^^^^^^^^

The lane word ``conv_cross`` is ``{Ci, Cr}`` and ``conv_power`` is ``{Pb, Pa}``, each field a 32-bit
signed value. Two flags are formed first:

.. code-block:: text

   power_zero = (Pa <= 0) or (Pb <= 0)
   cross_zero = (Cr == 0) and (Ci == 0)

The two powers and the cross-spectrum are then normalized in place, one step per cycle, so that the
leading one of each lands at a fixed position. A power ``P`` is shifted by an even amount ``s``, so that
its square root keeps an integer exponent, and both parts of the cross-spectrum are shifted together by
one amount ``sc``. The test for the cross-spectrum uses the OR of the ones' complement magnitudes of
its current parts, bits 30 to 0:

.. code-block:: text

   w = (Cr xor (Cr >>> 31)) or (Ci xor (Ci >>> 31))

.. table:: Normalization steps

   =====  =====  ===========================================  ===========================================
   Step   Cycle  Each power ``P`` (``s`` starts at 0)         Cross-spectrum (``sc`` starts at 0)
   =====  =====  ===========================================  ===========================================
   0      3      if P[30]: P = P >>> 2, s = -2                if w[30]: both >>> 2, sc = -2,
                                                              else if w[29]: both >>> 1, sc = -1
   1      4      if P[29:14] = 0: P = P << 16, s += 16        if w[28:13] = 0: both << 16, sc += 16
   2      5      if P[29:22] = 0: P = P << 8, s += 8          if w[28:21] = 0: both << 8, sc += 8
   3      6      if P[29:26] = 0: P = P << 4, s += 4          if w[28:25] = 0: both << 4, sc += 4
   4      7      if P[29:28] = 0: P = P << 2, s += 2          if w[28:27] = 0: both << 2, sc += 2
   5      8                                                   if w[28] = 0: both << 1, sc += 1
   =====  =====  ===========================================  ===========================================

Every left shift drops the bits above bit 31. A positive power ends as a mantissa ``m`` in [2^28, 2^30),
with ``s = 2·floor((29 − floor(log2 P)) / 2)``, and ``P`` equals ``m·2^−s`` except for the two bits that
step 0 drops. This gives ``ma``, ``sa`` from ``Pa`` and ``mb``, ``sb`` from ``Pb``. Unless both parts of the
cross-spectrum are 0 or −1, ``w`` ends in [2^28, 2^29), so both parts ``Cr'`` and ``Ci'`` lie in
[−2^29, 2^29]. The two exponent terms follow from the shifts:

.. code-block:: text

   k = (sa - sb) / 2                      exponent term of the log ratio, -15 to 15
   t = (sa + sb) / 2 - sc                 exponent of the coherence, -31 to 30

When ``power_zero`` is set the values derived from ``Pa`` and ``Pb`` do not reach any output, so you need
not model them.

Circular pass
^^^^^^^^^^^^^

The circular pass vectors ``(Cr', Ci')`` with ``x`` and ``y`` 32 bits wide and the angle ``z`` 22 bits
wide, in units of π/2^21, wrapping modulo 2^22. A quarter turn first brings the vector into the right
half plane, and the start angle carries the rounding offset of the phase (32):

.. code-block:: text

   Cr' >= 0:              x = Cr',  y = Ci',  z = 32
   Cr' < 0 and Ci' >= 0:  x = Ci',  y = -Cr', z = 2^20 + 32
   Cr' < 0 and Ci' < 0:   x = -Ci', y = Cr',  z = -2^20 + 32

Then for ``i`` = 0 to 16, one iteration per cycle:

.. code-block:: text

   y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
   y <  0:  x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]

with ``ATAN[i] = round(atan(2^-i) · 2^21 / π)``:

.. code-block:: text

   524288 309505 163534 83012 41667 20854 10430 5215 2608 1304 652 326 163 81 41 20 10

The results are ``x_c`` (the final ``x``, about 1.64676 times the magnitude of C') and ``phase = z[21:6]``, the 16-bit two's
complement angle with π = 2^15, rounded to nearest. When ``cross_zero`` is set the phase is 0.

Hyperbolic pass
^^^^^^^^^^^^^^^

The hyperbolic pass vectors the power mantissas with ``x`` and ``y`` 32 bits wide and ``z`` 26 bits wide
in units of 2^−20 neper:

.. code-block:: text

   x = ma + mb,  y = mb - ma,  z = k * 726817 + 128

where 726817 is ``round(ln 2 · 2^20)`` and 128 is the rounding offset of the output. The 17 iterations
use the shift sequence

.. code-block:: text

   1 2 3 4 4 5 6 7 8 9 10 11 12 13 13 14 15

which repeats 4 and 13 for convergence. For each shift ``i`` of the sequence:

.. code-block:: text

   y >= 0:  x, y, z = x - (y >>> i), y - (x >>> i), z + ATANH[i]
   y <  0:  x, y, z = x + (y >>> i), y + (x >>> i), z - ATANH[i]

with ``ATANH[i] = round(atanh(2^-i) · 2^20)`` for ``i`` = 1 to 15:

.. code-block:: text

   575989 267820 131761 65622 32779 16385 8192 4096 2048 1024 512 256 128 64 32

Apart from the offset of 128, the final ``z`` is ½·ln(Pb/Pa) in units of 2^−20. The final ``x``, called
``x_h``, is about 2·0.82816·√(ma·mb). The log gain ratio is ``z >>> 8``, saturated to [−32768, 32767], so
its LSB is 2^−12 neper. When ``power_zero`` is set the log gain ratio is 0.

Linear pass
^^^^^^^^^^^

The coherence γ, the magnitude of C over √(Pa·Pb), is the ratio of the two magnitudes times 2^t. The linear pass divides
with ``y`` 32 bits wide and the quotient ``z`` 18 bits wide in units of 2^−15:

.. code-block:: text

   d = x_h >>> 1
   y = x_c >>> min(1 - t, 31)      when t <= 1
   z = 0

Then for ``i`` = 0 to 15:

.. code-block:: text

   y >= 0:  y, z = y - (d >>> i), z + 2^(15 - i)
   y <  0:  y, z = y + (d >>> i), z - 2^(15 - i)

The gains of the two vectoring passes differ, so the quotient is corrected by the constant
65916 = round(2^16 · 2·0.8281594 / 1.6467603):

.. code-block:: text

   q     = max(z, 0)
   gamma = min((q * 65916 + 2^19) >> 20, 2048)

``gamma`` is the unsigned Q1.11 weight. It is 0 when ``power_zero`` or ``cross_zero`` is set. Otherwise it
is 2048 when ``t >= 2``, because the magnitudes then already show a coherence of at least 1.

Over inputs of every magnitude the three results lie within 0.72 LSB of the exact values (phase 0.72,
log gain ratio 0.65, weight 0.58), output rounding included. The worst errors over corner inputs, fine
sweeps of angle, power ratio and coherence, and 2·10^9 random inputs are 0.7144, 0.6448 and 0.5740 LSB
(``make accuracy_converter``). The log gain ratio keeps this accuracy up to its limits of −32768 and
32767, reached at power ratios of about 1/8.9·10^6 and 8.9·10^6.

Output words
^^^^^^^^^^^^

.. table:: FIFO word

   ========  ====================  ========================================================
   Bits      Bin word              Status word
   ========  ====================  ========================================================
   [45]      1 for word 0, else 0  0
   [44]      0                     1
   [43:28]   phase                 [43:24] ``convert_frames``
   [27:12]   log gain ratio        [23:16] ``convert_generation``
   [11:0]    gamma                 [15] ``convert_lane_error``, [14] ``convert_saturation``,
                                   [13:0] zero
   ========  ====================  ========================================================

The output register drives ``write_valid`` and ``write_data``. A word is taken in a cycle in which
``write_valid`` and ``write_ready`` are both high. ``convert_busy`` falls in the cycle after the status
word is taken.

Converter ports
^^^^^^^^^^^^^^^

.. table:: converter

   =========================  ===  ========================================================
   Port                       Dir  Function
   =========================  ===  ========================================================
   clk                        in   ``clk_spec_gated``
   reset                      in   clk_spec reset, returns the converter to idle
   convert_start              in   Start pulse from bank control
   convert_bank               in   Bank to read
   convert_frames[19:0]       in   Status fields of the period
   convert_generation[7:0]    in
   convert_lane_error         in
   convert_saturation         in
   convert_busy               out  Conversion running
   busy                       out  Root gate request, equal to ``convert_busy``
   conv_read_en[LANES-1:0]    out  Read of lane ``L`` on bit ``L``
   conv_bank                  out  Equal to ``convert_bank``
   conv_addr[6:0]             out  Shared read address
   conv_cross[64·LANES-1:0]   in   Lane ``L`` ``{Ci, Cr}`` at ``[64L+63:64L]``
   conv_power[64·LANES-1:0]   in   Lane ``L`` ``{Pb, Pa}`` at ``[64L+63:64L]``
   write_valid                out  Word offered to the FIFO
   write_data[45:0]           out  FIFO word
   write_ready                in   FIFO takes the word
   =========================  ===  ========================================================

``conv_read_en`` and ``conv_addr`` come from registers and are high (valid) in cycle 0 of a fetch slot
only. After a clk_spec reset the converter is idle with ``write_valid`` low.

Fit FIFO
^^^^^^^^

The fit FIFO holds 32 words in one ``fakeregfile_32x46`` macro (``u_ram.u_macro``) behind the wrapper
``fifo_ram``. The write side runs on ``clk_spec_gated`` and the read side on ``clk_fit_gated``. Each
side keeps a 6-bit binary pointer and its Gray code in registers, and sends the Gray register through a
two-stage ``sync_bit`` per bit to the other side. The synchronizers run on the free clock of the
receiving domain, so a new word raises ``read_busy`` while the clk_fit root gate is closed.

The write side takes a word when ``write_valid`` and ``write_ready`` are high, writes it at the low five
bits of its pointer with every mask bit set, and increments the pointer. The FIFO is full when the write
Gray pointer equals the synchronized read Gray pointer with its two upper bits inverted, and
``write_ready`` is low when it is full or the write side is blocked by a reset.

The read side is first-word-fall-through. It is empty when its Gray pointer equals the synchronized write
Gray pointer. When it is not empty and the macro output is free or moving on, it reads the macro at its
pointer and increments the pointer. The macro output holds that word until the output register is free,
then the output register takes it and raises ``read_valid``. A word is taken in a cycle in which
``read_valid`` and ``read_ready`` are both high. A word appears on ``read_valid`` after the fourth or
fifth clk_fit edge that follows its write, and a stream of reads gives one word per cycle.

.. table:: fit_fifo

   ==========================  ===  ==========================================================
   Port                        Dir  Function
   ==========================  ===  ==========================================================
   write_clk                   in   ``clk_spec_gated``
   write_free_clk              in   ``clk_spec_free``, read pointer synchronizer
   write_reset                 in   clk_spec reset
   write_partner_reset         in   clk_fit reset state synchronized into clk_spec
   write_valid                 in   Word offered
   write_data[45:0]            in   Word
   write_ready                 out  Word taken when ``write_valid`` is high
   write_busy                  out  Write side in reset or in the eight cycles after
   read_clk                    in   ``clk_fit_gated``
   read_free_clk               in   ``clk_fit_free``, write pointer synchronizer
   read_reset                  in   clk_fit reset
   read_partner_reset          in   clk_spec reset state synchronized into clk_fit
   read_valid                  out  Word available
   read_data[45:0]             out  Word
   read_ready                  in   Word taken when ``read_valid`` is high
   read_busy                   out  Words present, or the read side in reset
   ==========================  ===  ==========================================================

.. table:: fifo_ram

   ====================  ===  ==============================================================
   Port                  Dir  Function
   ====================  ===  ==============================================================
   write_clk             in   Macro ``wclk``
   write_enable          in   ``wen_in``
   write_address[4:0]    in   ``waddr_in``
   write_data[45:0]      in   ``wdata_in``, written with ``wmask_in`` all ones
   read_clk              in   Macro ``rclk``
   read_enable           in   ``ren_in``
   read_address[4:0]     in   ``raddr_in``
   read_data[45:0]       out  ``rdata_out``, valid in the cycle after the read, held while no read
   ====================  ===  ==============================================================

The behavioural model of the macro captures ``ren_in`` and ``raddr_in`` at the ``rclk`` edge and holds
``rdata_out`` while ``ren_in`` is low. A read of an address that is written while ``wclk`` is high
returns X, which covers a write at the same edge.

Resets of the FIFO
^^^^^^^^^^^^^^^^^^

Each side is in reset while its own reset or its partner reset is high. The read side in reset sets its
pointers and valid flags to zero in every cycle, and ``read_valid`` is low in every cycle in which it is
in reset. The write side keeps ``write_ready`` low while it is in reset and for eight cycles after, and
clears its pointers in every cycle from the eighth cycle after the reset is first seen to the eighth
cycle after it ends. A pulse of either reset therefore clears the pointers of both sides, so the FIFO is
empty afterwards.

The write side waits because its pointer jumps to zero, which the read side would otherwise sample as a
mix of old and new Gray bits, or as a pointer behind its own, and read a stale word. The read side must
therefore be in reset no later than eight clk_spec cycles after the write side first sees the reset,
which holds when the reset trees of the two domains have about the same number of register stages. The
read side may clear at once, because every word that the write side takes before its own pointer clear
is dropped by that clear. A reset must last long enough for the pointers to settle in the
synchronizers, which the minimum reset lengths cover.

After a lone clk_fit reset the converter goes on with its period. Its words are blocked while
``write_partner_reset`` is high, and the words before and during the reset are lost, so the solver drops
that period and waits for the next start word. A period whose start word the FIFO had not yet taken is
fitted normally. After a lone clk_spec reset the converter is idle, the FIFO is empty, and the next word is
the start word of the next period that ends. The solver drops a fit whose status word it has not read
as soon as it sees the clk_spec reset.
