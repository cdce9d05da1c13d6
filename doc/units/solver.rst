RLS solver
~~~~~~~~~~

The solver (``rls_solver``, instance ``u_solver``) reads the fit FIFO on ``clk_fit_gated`` and fits,
for each of the eight overlaps, a straight line through the bin phases and a straight line through the
bin log gain ratios, weighted by the bin coherence. Both fits are recursive least-squares (RLS) updates on
the regressor ``[1, f]`` and share the matrix ``P`` and the gain vector. All arithmetic runs on one
pipelined FP32 fused multiply-add (``fp32_fma``) that takes one operation per cycle. The eight overlaps
are interleaved, so that every overlap issues one operation in every eighth cycle and each operation may
use any earlier result of its own overlap.

A period takes ``M = 16·LANES`` bins per overlap. With 21 operations per bin the bins take
``168·M`` cycles, 10,752 at ``LANES = 4`` and 13,440 at ``LANES = 5``, and a final pass of 104 cycles
corrects and converts the results. In steady state the solver never waits for the FIFO, because the
converter delivers a bin every 18 clk_spec cycles or so, faster than the solver takes them.

Multiply-add
^^^^^^^^^^^^

``fp32_fma`` computes ``a·b + c`` on IEEE-754 binary32 operands with a single rounding. It differs from
the standard in the handling of special values, so that no infinity or NaN can ever arise:

* An operand whose exponent field is 0 is read as a zero of the same sign (subnormals are flushed).
* An exponent field of 255 has no special meaning. Such an operand is read as the normal number
  ``1.m·2^128``. The solver never produces one.
* The exact value ``a·b + c`` is rounded to 24 significant bits, to nearest with ties to even, with an
  unbounded exponent range.
* A rounded magnitude of ``2^128`` or more gives the largest finite number with the sign of the exact
  value (``0x7F7FFFFF`` or ``0xFF7FFFFF``).
* A rounded magnitude below ``2^-126`` gives a zero with the sign of the exact value.
* An exact zero is ``−0`` when the sign of the product (``sign(a) xor sign(b)``) and the sign of ``c``
  are both negative, and ``+0`` otherwise.

The unit has seven register ranks and never stalls. Operands presented in cycle ``t`` are captured in
the operand registers at the end of ``t``, and their result appears on ``result`` in cycle ``t+7``, so
an operation that depends on it can be presented in cycle ``t+7``. The adders are parallel prefix
adders (``solver_prefix_adder``), and the 24 partial products are reduced by rows of full adders, so
that every rank fits one clk_fit cycle at the slow corner.

.. table:: fp32_fma pipeline

   =====  ===================================================================================
   Rank   Content
   =====  ===================================================================================
   1      Operand registers ``a``, ``b``, ``c``
   2      Unpacked operands, the 24 partial products reduced to four rows, alignment shift
   3      Product (48 bits) and the addend aligned into a 74-bit window with a sticky bit
   4      Sum or difference of product and addend (76 bits, two's complement)
   5      Magnitude and sign of the sum
   6      Normalized 24-bit significand, guard and sticky bits, exponent
   7      Rounded, limited and packed result
   =====  ===================================================================================

.. table:: fp32_fma ports

   ======  =====  =========  ================================================================
   Port    Width  Direction  Description
   ======  =====  =========  ================================================================
   clk     1      in         clk_fit
   a       32     in         multiplicand
   b       32     in         multiplier
   c       32     in         addend
   result  32     out        ``a·b + c`` of the operands presented seven cycles earlier
   ======  =====  =========  ================================================================

FIFO words
^^^^^^^^^^

A bin word carries the phase ``φ`` in ``[43:28]`` (signed, π = 2^15), the log gain ratio ``λ`` in
``[27:12]`` (signed, 2^-12 neper) and the weight ``u`` in ``[11:0]`` (unsigned Q1.11). Bit 45 marks the
start word, which is the first bin word of a period (overlap 0, bin 0). Bit 44 marks the status word,
whose ``[43:24]`` are the frame count, ``[23:16]`` the generation, bit 15 the lane error flag and bit 14
the saturation flag. Word ``n`` of a period is overlap ``n mod 8`` and bin ``j = n div 8``, so the
``8·M`` bin words are followed by the status word.

The phase of a bin is unwrapped in integer arithmetic before the fit. Each overlap keeps a 24-bit signed
reference ``ref``. At bin 0 the unwrapped phase is ``φu = φ`` and ``ref`` loads ``φu``. At every later
bin the step ``δ = (φ − ref[15:0]) mod 2^16``, read as a signed 16-bit value, gives ``φu = ref + δ``,
and ``ref`` loads ``φu`` only when ``u`` is not zero, so a bin without weight never breaks the chain.
The delay range is therefore set by the phase step between adjacent weighted bins, which must stay
below π. ``φu`` stays within ±2^22, and its fitted intercept is taken modulo 2^16 at the end.

Every integer becomes FP32 exactly, with no rounding:

.. table:: FP32 operands

   ========  ===================================  ==========================================
   Operand   Value                                Range
   ========  ===================================  ==========================================
   ``φu``    the unwrapped phase                  within ±2^22 (phase units)
   ``λ``     the log gain field                   −32768 to 32767 (gain units, 2^-12 neper)
   ``w``     ``u·2^-11``                          0 to 4095/2048
   ``f``     ``j·2^-s``                           0 to ``(M−1)·2^-s``
   ========  ===================================  ==========================================

Here ``s = 6`` for ``LANES = 4`` (``M = 64``) and ``s = 7`` for ``LANES = 5`` (``M = 80``), the
smallest ``s`` with ``M ≤ 2^s``. The fitted lines are ``φu ≈ θp0 + θp1·f`` and ``λ ≈ θg0 + θg1·f``,
so the intercepts refer to bin 0 of the overlap.

State and start of a period
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each overlap keeps seven FP32 state values, ``P00``, ``P01``, ``P11`` (the symmetric matrix ``P``),
``θp0``, ``θp1``, ``θg0`` and ``θg1``, five FP32 temporaries ``A`` to ``E``, the values ``φu``, ``λ``
and ``u`` of its current bin word, ``ref`` and a 20-bit integer weight sum.

The state is not cleared at the start word. Instead, every read of a state value during bin 0 returns
its initial value, ``P00 = P11 = 65536.0`` (``0x47800000``), ``P01 = 0`` and ``θ = 0``, and every state
value is first written during bin 0 after its last read there. The weight sum of an overlap is loaded
with ``u`` at its bin 0 word and has ``u`` added at every later bin word. It cannot overflow, because
80·4095 is below 2^20.

The initial ``P`` is a prior of variance 2^16 on both parameters. It biases the fit toward zero by about
``P/2^16`` in relative terms, which the final pass removes to first order. A larger prior would lose
``P`` to cancellation in FP32 at the first bins.

Operations per bin
^^^^^^^^^^^^^^^^^^

For each bin the overlap issues the 21 operations below, in this order. ``x ← FMA(a, b, c)`` writes the
rounded ``a·b + c`` to ``x``. A minus sign on an operand flips its sign bit. ``seed(D)`` is the
reciprocal seed of the value in ``D``, defined below. The constant ``1.0`` is ``0x3F800000``, and the
operand ``0`` is ``+0``.

.. table:: Operations for one bin

   ====  ==========  ==================================  ==============================================
   Step  Target      Operation                           Meaning
   ====  ==========  ==================================  ==============================================
   1     ``B``       ``FMA(P01, f, P00)``                ``u0``, first element of ``P·[1, f]``
   2     ``C``       ``FMA(P11, f, P01)``                ``u1``, second element
   3     ``A``       ``FMA(θp1, −f, φu)``                phase less the slope term
   4     ``D``       ``FMA(C, f, B)``                    ``[1, f]·P·[1, f]``
   5     ``A``       ``FMA(θp0, −1.0, A)``               phase innovation
   6     ``D``       ``FMA(w, D, 1.0)``                  denominator ``d``
   7     ``E``       ``FMA(−D, seed(D), 1.0)``           seed error ``e = 1 − d·r0``
   8     ``E``       ``FMA(E, E, E)``                    ``e + e²``
   9     ``E``       ``FMA(seed(D), E, seed(D))``        ``r = r0·(1 + e + e²) ≈ 1/d``
   10    ``E``       ``FMA(w, E, 0)``                    ``c = w/d``
   11    ``D``       ``FMA(E, B, 0)``                    gain ``k0 = c·u0``
   12    ``E``       ``FMA(E, C, 0)``                    gain ``k1 = c·u1``
   13    ``P00``     ``FMA(−D, B, P00)``                 ``P00 − k0·u0``
   14    ``P01``     ``FMA(−E, B, P01)``                 ``P01 − k1·u0``
   15    ``P11``     ``FMA(−E, C, P11)``                 ``P11 − k1·u1``
   16    ``θp0``     ``FMA(D, A, θp0)``                  phase intercept update
   17    ``θp1``     ``FMA(E, A, θp1)``                  phase slope update
   18    ``A``       ``FMA(θg1, −f, λ)``                 log gain less the slope term
   19    ``A``       ``FMA(θg0, −1.0, A)``               gain innovation
   20    ``θg0``     ``FMA(D, A, θg0)``                  gain intercept update
   21    ``θg1``     ``FMA(E, A, θg1)``                  gain slope update
   ====  ==========  ==================================  ==============================================

The reciprocal seed ``r0 = seed(D)`` is formed from the bits of ``D`` without an operation. With ``E_d``
the exponent field of ``D`` and ``i`` its mantissa bits ``[22:16]`` (0 to 127), let
``q = floor((131072 + K) / (2·K))`` with ``K = 257 + 2i``, which lies between 128 and 255. The seed has
sign 0, exponent field ``(253 − E_d) mod 256`` and mantissa ``{q[6:0], 16'b0}``, so ``r0`` is within
0.0056 (about 2^-7.5) of ``1/d`` over every mantissa. Steps 7 to 9 refine it to ``r0·(1 + e + e²)``, whose
error is ``e³``, at most 1.75·10^-7 (2.3·10^-7 with the rounding of the three steps). The sign of
``D`` is ignored. Because ``w ≥ 0`` and ``P`` stays positive definite, ``d ≥ 1``.

A bin of zero weight gives ``c = 0``, so it changes neither ``P`` nor ``θ``.

Final pass
^^^^^^^^^^

After bin ``M−1`` every overlap runs 12 more operations. The first nine add ``P·θ/2^16`` to the
parameters that reach the result bus, which removes the bias of the prior to first order. The last three
convert the results to integers by adding ``MAGIC = 1.5·2^23`` (``0x4B400000``).

.. table:: Final pass

   ====  ==========  ==================================  ==========================
   Step  Target      Operation                           Result field
   ====  ==========  ==================================  ==========================
   1     ``A``       ``FMA(P01, θp1, 0)``
   2     ``B``       ``FMA(P11, θp1, 0)``
   3     ``C``       ``FMA(P01, θg1, 0)``
   4     ``A``       ``FMA(P00, θp0, A)``
   5     ``B``       ``FMA(P01, θp0, B)``
   6     ``C``       ``FMA(P00, θg0, C)``
   7     ``θp0``     ``FMA(A, 2^-16, θp0)``
   8     ``θp1``     ``FMA(B, 2^-16, θp1)``
   9     ``θg0``     ``FMA(C, 2^-16, θg0)``
   10    ``A``       ``FMA(θp0, 1.0, MAGIC)``            ``result_phase``
   11    ``B``       ``FMA(θp1, 2^-s, MAGIC)``           ``result_delay``
   12    ``C``       ``FMA(θg0, 1.0, MAGIC)``            ``result_gain``
   ====  ==========  ==================================  ==========================

``2^-16`` is ``0x37800000``. Let ``x`` be a result of steps 10 to 12. When ``x`` is positive with an
exponent field of 150, ``n = {~x[22], x[21:0]}`` read as a 23-bit signed value is the input rounded to
nearest with ties to even. ``result_delay`` and ``result_gain`` are then ``n`` limited to −32768 and
32767, and ``result_phase`` is ``n mod 2^16`` read as signed, because phase wraps. In every other case
the input had a magnitude of about 2^22 or more, and all three fields take 32767 when ``x`` is positive
with an exponent field above 150 and −32768 otherwise.

The delay is the phase slope per bin, ``θp1·2^-s``, in phase units per bin. ``θg1`` is not corrected
and goes to the status window only. ``result_coherence_sum`` is the weight sum of each overlap.

With every input exact, the results lie within 2 units of a weighted least-squares fit in double
precision through the same unwrapped phases, log gain ratios and weights, rounding included, when every
weight is at least 1/2 and the phases and log gain ratios lie within about 500 units RMS of their fitted
lines. Wider spreads give larger differences from the FP32 rounding, about 4 units at 1,000 units RMS and
7 at 2,000. Smaller weight sums leave a bias of the prior beyond its first-order correction: with every
weight at 1/2048 and the bins exactly on lines of up to 8,000 units per bin, the phase differs by up to 12
units at ``LANES = 4`` and 51 at ``LANES = 5``. A fit that rests on a few weak bins of scattered phase can
differ by hundreds of units. ``make accuracy_solver`` measures these cases.

Interleave and word flow
^^^^^^^^^^^^^^^^^^^^^^^^

The per-overlap values sit in rings of eight registers that rotate in every cycle, and the slot counter
``o`` (0 to 7) counts with them, so the overlap whose values are at the head of the rings is always
``o``. In each cycle overlap ``o`` issues one operation and a result lands in the head of its target ring,
eight cycles after its operation, one more than the latency of the multiply-add. A round is one step of
overlaps 0 to 7, so the issue order is step 1 of overlaps 0 to 7, then step 2, and so on, and the step
and bin counters move at the end of a round.

The operand registers of the multiply-add are loaded through a multiplexer only, whose selects come
from a register that holds the decoded operation of the current step. The FP32 forms of ``λ`` and ``w``
are converted in the cycle before they are used, from the ring position that rotates to the head at the
next edge, and held in registers. ``φu`` is converted over two cycles, its magnitude first and the
normalization second. The regressor ``f`` is loaded into a register together with the bin counter, and
``seed(D)`` is formed from the value that ``D`` takes at the next edge, so it is ready in the cycle in
which ``D`` reaches the head. None of this changes the issue order or any value.

In the round of step 1 of bins 0 to ``M−1`` every overlap reads one FIFO word in its slot, unwraps its
phase and keeps ``φu``, ``λ`` and ``u`` for the later steps of that bin, which use them no earlier than
step 3. Overlap 0 reads the status word in its slot of step 1 of the final pass. Step 1 only reads the
fit state, so it can be issued again without harm. When a word is missing in its slot, the overlap
issues step 1 anyway, the round is repeated, and an overlap that has its word already issues step 1
again without reading. Words are read strictly in the order of the FIFO, overlap 0 first, so a round ends
only when all eight words (or the status word) have been read. The final pass ends with a round without
issues, in which the last results land.

Start, status and dropped words
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After reset the solver waits for a start word, and it reads and discards every other word meanwhile
(counted in ``WORDS_DISCARDED``). When a start word is at the head of the FIFO, the solver sets its
counters to step 1 of bin 0 in one cycle without a read, and overlap 0 reads the start word as its first
bin word in the next cycle with slot 0, between one and eight cycles later. The fit time is counted from
the cycle in which the start word is read.

Whenever the solver needs a word, these cases can occur:

.. table:: Word handling

   ============================  ======================  ==============================================
   Expected                      Word at the head        Action
   ============================  ======================  ==============================================
   bin word                      bin word                word read
   bin word or status word       start word              period dropped, restart at bin 0, word kept
   bin word                      status word             word read, period dropped, wait for a start
   status word                   status word             word read, final pass, result
   status word                   bin word                word read, period dropped, wait for a start
   ============================  ======================  ==============================================

A start word at the first read of bin 0 is the expected one and is read.

A clk_spec reset empties the FIFO and stops the converter, so the words that a fit still needs will never
come. While ``partner_reset`` (the clk_spec reset as seen in clk_fit) is high, the solver drops a fit whose
status word it has not yet read, in the first cycle of the reset that it sees, and then waits for a start
word. A fit that has read its status word needs no more words, and it finishes and delivers its result.

A dropped period is counted in ``PERIODS_DROPPED``, gives no ``result_valid`` and leaves the result bus
unchanged. Operations still in the multiply-add when a period is dropped are discarded.

Results and timing
^^^^^^^^^^^^^^^^^^

When the final pass has finished, the result bus loads at one clock edge, and ``result_valid`` is
high for the one cycle that follows it. The bus then holds until the next ``result_valid``. With the
start word read in cycle ``t0`` and ``result_valid`` high in cycle ``t1``, ``FIT_TIME`` becomes
``t1 − t0`` in cycle ``t1``. When no word is missing, that is ``168·M + 104`` cycles (10,856 at
``LANES = 4``, 13,544 at ``LANES = 5``), and every missing word adds one round of eight cycles.

``busy`` is a register. It is high from the cycle after the solver leaves its wait for a start word up
to and including the cycle in which ``result_valid`` is high, and low while the solver waits. Words that
arrive while the solver waits keep the FIFO's own busy flag high, so the clock runs to read them.

On ``reset`` the solver waits for a start word, clears ``result_valid``, ``busy`` and its counters, and
discards every operation in the multiply-add. The result bus, the FP32 state and the pipeline data are
not reset. Because every reset flop is synchronous, one cycle of ``reset`` is enough for the
solver itself.

Status window
^^^^^^^^^^^^^

``status_data`` is a combinational function of ``status_addr``. Word ``k`` is at byte address
``0x300 + 4k``. Unlisted words read as zero.

.. table:: Solver status words

   ======  =======  ==================  =============================================================
   Word    Address  Name                Content
   ======  =======  ==================  =============================================================
   0       0x300    SOLVER_STATE        bit 0 a period is being fitted, bit 1 ``busy``, ``[14:8]`` the
                                        bin ``j`` of the issue in progress (``M`` in the final pass,
                                        the bin of the drop after a dropped fit)
   1       0x304    FIT_TIME            ``[23:0]`` cycles of the last complete fit, saturating
   2       0x308    PERIODS_FITTED      ``[15:0]`` results delivered, wrapping
   3       0x30C    PERIODS_DROPPED     ``[15:0]`` periods dropped, wrapping
   4       0x310    WORDS_DISCARDED     ``[15:0]`` words discarded while waiting for a start word,
                                        wrapping
   5       0x314    LAST_STATUS         status word of the last result: ``[31:12]`` frames,
                                        ``[11:4]`` generation, bit 1 lane error, bit 0 saturation
   32+4o   0x380+   PHASE_FIT           ``θp0`` of overlap ``o`` (FP32, phase units)
           16o
   33+4o   0x384+   DELAY_FIT           ``θp1`` of overlap ``o`` (FP32, phase units per unit of
           16o                          ``f``, so the delay per bin is ``θp1·2^-s``)
   34+4o   0x388+   GAIN_FIT            ``θg0`` of overlap ``o`` (FP32, gain units)
           16o
   35+4o   0x38C+   GAIN_SLOPE_FIT      ``θg1`` of overlap ``o`` (FP32, gain units per unit of ``f``)
           16o
   ======  =======  ==================  =============================================================

The FP32 words read as zero until the first result after reset. After that they show the state of the
fit, which is the final value of the last result until the next start word and the running value during a
fit. A dropped fit leaves no final value, so from the drop until the next start word they read as zero.

Ports
^^^^^

.. table:: rls_solver ports (clk_fit)

   ======================  =====  =========  =======================================================
   Port                    Width  Direction  Description
   ======================  =====  =========  =======================================================
   clk                     1      in         clk_fit, gated
   reset                   1      in         clk_fit reset, synchronous, active high
   partner_reset           1      in         clk_spec reset as seen in clk_fit, active high
   read_valid              1      in         FIFO word available
   read_data               46     in         FIFO word
   read_ready              1      out        word taken when ``read_valid`` is also high
   result_valid            1      out        one-cycle pulse per complete period
   result_phase            128    out        overlap ``o`` at ``[16o+15:16o]``, signed, π = 2^15
   result_delay            128    out        signed, π/2^15 rad per bin, saturating
   result_gain             128    out        signed, 2^-12 neper, saturating
   result_coherence_sum    160    out        overlap ``o`` at ``[20o+19:20o]``, unsigned Q1.11
   result_frames           20     out        frame count from the status word
   result_generation       8      out        generation from the status word
   result_lane_error       1      out        lane error flag from the status word
   result_saturation       1      out        saturation flag from the status word
   status_addr             6      in         status word index
   status_data             32     out        status word
   busy                    1      out        registered, for the root clock gate
   ======================  =====  =========  =======================================================

The parameter ``LANES`` (4 or 5) sets ``M`` and ``s``.
