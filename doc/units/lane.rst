Bin lanes and bank control
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane (``bin_lane``, instance ``gen_lane[L].u_lane``) takes one beat per clk_spec cycle, forms the
cross-spectrum and both band powers, rounds them stochastically, shifts them right by ``shift`` and adds
them into 32-bit saturating accumulators addressed by the bin index. A lane owns four accumulator macros,
a ``{Ci, Cr}`` macro and a ``{Pb, Pa}`` macro in each of two banks (ping is bank 0, pong is bank 1). One
bank accumulates the current period while the converter reads the other. ``bank_control`` times frames
and periods, selects the bank of every beat, collects the lane errors and saturation of every period,
starts the converter and serves the clk_spec status window.

Lanes run on ``clk_spec_gated`` except the input register, which sits on ``clk_spec_free``. The pipeline
never stalls, so a beat moves one stage per cycle. In this section a beat is in stage S0 (the input
register) during its cycle 0 and in stage Sn during its cycle n. Every clock edge named below ends the
cycle that it follows.

.. table:: Lane pipeline

   =====  =====  =====================================================================================
   Stage  Cycle  Content and work done in that cycle
   =====  =====  =====================================================================================
   S0     0      Input beat. Bank control computes ``beat_bank`` and ``beat_first`` for it
   S1     1      Partial dot products, bank and first-frame flag. Macro read issued, bin index
                 checked against the frame and the beats ahead
   S2     2      Exact ``Cr``, ``Ci``, ``Pa``, ``Pb``. Rounding and shift. ``lane_error`` is high
   S3     3      Rounded addends. The old accumulator words sit in the read data registers. Saturating
                 add
   S4     4      Sums and the saturation flag. ``saturation`` is high. Write issued
   =====  =====  =====================================================================================

Input register
^^^^^^^^^^^^^^

The valid flop ``s0_valid`` is clocked by ``clk_spec_free`` and loads ``bin_tvalid & cfg_enable`` at
every edge. The 56 data flops (``bin_tdata`` and ``bin_tuser``) sit behind a local ``clock_gate`` on
``clk_spec_free`` whose enable is ``bin_tvalid & cfg_enable`` and whose test enable is ``scan_en``. A beat
is accepted when ``s0_valid`` is set. Because both the valid flop and the data flops run on the free
clock, the first beat after idle is captured while the root gate is still opening, and the root gate
passes the edge that moves it into S1. The data flops hold their last beat while ``s0_valid`` is low, so
you must qualify ``s0_frame_start`` and ``s0_bin`` with ``s0_valid``.

Products
^^^^^^^^

With the lane's four 12-bit two's complement inputs ``ai``, ``aq``, ``bi`` and ``bq`` (``bin_tdata`` is
``{bq, bi, aq, ai}``), the lane forms exactly

.. code-block:: text

   Cr = ai*bi + aq*bq
   Ci = aq*bi - ai*bq
   Pa = ai*ai + aq*aq
   Pb = bi*bi + bq*bq

Every result lies in [−2^23, 2^23] and is carried as a 25-bit signed value with no loss. The largest
value, 2^23, comes from ``Cr``, ``Pa`` and ``Pb`` at the −2048 corner. The products are spread over
two register stages. S1 holds partial dot products over slices of the second factor, and S2 holds their
exact weighted sum, so no bit is lost between the stages.

Stochastic rounding
^^^^^^^^^^^^^^^^^^^

Each lane has a 16-bit Fibonacci LFSR with the polynomial x^16 + x^14 + x^13 + x^11 + 1. It shifts left,
and the new bit 0 is ``s[15] ^ s[13] ^ s[12] ^ s[10]``, so the sequence has the full length of 65,535
states. Reset loads ``16'hACE1 + L`` for lane ``L`` (``16'hACE1`` for lane 0, ``16'hACE2`` for lane 1,
and so on).

The beats accepted by a lane since reset are numbered from 0. Beat ``n`` is rounded with state ``x(n)``,
where ``x(0)`` is the reset value and ``x(n+1)`` is ``x(n)`` advanced by one shift. Every accepted beat
advances the LFSR once, in its cycle 2 after its value is taken. This includes beats that are dropped as
an address hazard and beats outside any period. Beats that arrive while ``cfg_enable`` is low are not
accepted and do not advance it.

With ``s`` the value of ``cfg_shift`` in the beat's cycle 2 and ``r`` the low ``s`` bits of the state
(``r = x(n) & (2^s − 1)``, so ``r`` is 0 when ``s`` is 0), each of the four results ``q`` becomes

.. code-block:: text

   y = (q + r) >>> s

where ``>>>`` is an arithmetic right shift, which is the floor of ``(q + r) / 2^s``. The same ``r``
serves all four results of the beat. ``y`` fits in 25 bits and is sign-extended to 32 bits for the add.
You should change ``cfg_shift`` only while ``cfg_enable`` is low, because a period accumulated with two
shifts has no meaning.

Accumulation
^^^^^^^^^^^^

Accumulator words are addressed by the bin index ``s0_bin`` of the beat, in the bank given by
``beat_bank``. The word layout is

.. table:: Accumulator words

   ======================  ===========  ===========
   Macro                   Bits 63:32   Bits 31:0
   ======================  ===========  ===========
   ``u_cross_ping/pong``   ``Ci``       ``Cr``
   ``u_power_ping/pong``   ``Pb``       ``Pa``
   ======================  ===========  ===========

Each 32-bit field is two's complement. The new value is the exact sum of the old value and ``y``, clamped
to [−2^31, 2^31 − 1]. A field saturates when the exact sum lies outside that range. When the old value
already sits at a limit and the sum stays in range, nothing saturates. A beat in which any of its four
fields saturates sets ``saturation`` in its cycle 4.

When ``beat_first`` was high for the beat, the old value is taken as zero and the macro is not read. This
is the first-frame rule, and it means that a bank never needs clearing after reset or after a conversion.
Otherwise the lane issues the read in cycle 1, the macro's read data is registered at the edge ending
cycle 2, the saturating sum is registered at the edge ending cycle 3, and the write is issued in cycle 4
and lands at the edge ending cycle 4. A bin therefore returns to its word long after the write, as the
next visit to the same bin is 128 beats later.

A read in cycle 1 misses the writes of the beats then in S2, S3 and S4, and a read and write of one
address at the same edge returns an unknown word. To avoid both, a beat in S1 whose bin index and bank
equal those of a writing beat in S2, S3 or S4 is dropped. It is not read, it is not written, and it
raises a lane error. The rule holds for a beat with ``beat_first`` too. A dropped beat does not write,
so later beats are not compared with it, but its bin index still enters the record of indices seen in
the frame. In a stream that keeps to the frame rules this never happens.

Converter reads
^^^^^^^^^^^^^^^

The read data register of each macro sits beside the macro and serves both the lane and the converter.
The converter presents ``conv_read_en``, ``conv_bank`` and ``conv_addr`` in cycle ``t``, and the lane
returns the two words of that bank on ``conv_cross`` and ``conv_power`` in cycle ``t+2``. Outside such a
cycle these outputs carry no meaning. The converter must read only the frozen bank and must wait at least
8 cycles after ``convert_start`` before its first read, by which time the last write of the frozen
period has landed. If a lane read and a converter read ever met on one macro, the lane would win.

Frame checks and lane errors
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A frame boundary is a cycle in which lane 0's S0 holds an accepted beat with ``frame_start``. Each lane
keeps its own frame. A lane starts framing at its first accepted ``frame_start`` beat after reset, and
its frame and index checks are idle before that. The misaligned check runs from reset. Neither ``cfg_enable`` nor a period change resets a
frame. Bank control counts the beats of each lane's frame and compares every lane's marker with lane 0.
The lane itself keeps a 128-bit record of the bin indices seen in its frame.

.. table:: Lane error events

   ===============  ===========================================  ===========  =========================
   Event            Raised when                                  Seen by      Charged to
   ===============  ===========================================  ===========  =========================
   Misaligned       In a cycle where exactly one of lane 0 and   Bank         The periods before and
   marker           lane L (L ≥ 1) has an accepted               control,     after this cycle's
                    ``frame_start`` beat in S0. It is raised     cycle 0      boundary
                    for lane L
   Short frame      An accepted ``frame_start`` beat arrives     Bank         The period before this
                    while the lane's frame holds 1 to 127        control,     cycle's boundary
                    beats                                        cycle 0
   Long frame       An accepted beat without ``frame_start``     Bank         The beat's period
                    arrives while the lane's frame holds         control,
                    exactly 128 beats. It is raised once per     cycle 0
                    frame
   Repeated index   An accepted beat without ``frame_start``     Lane,        The beat's period
                    carries a bin index already seen in the      cycle 1
                    lane's frame
   Address hazard   The beat is dropped as described under       Lane,        The beat's period
                    Accumulation                                 cycle 1
   ===============  ===========================================  ===========  =========================

A missing index needs no separate check, because a frame of 128 beats that misses an index also repeats
one, and a shorter frame raises a short frame. Where a cycle holds no boundary, the periods before and
after it are the same period. The beat's period is the period into which ``beat_bank`` and
``beat_first`` placed it. An event charged to a period sets that period's lane error flag and the flag
of its lane. An event charged to a discarded period, to a frame discarded after a trim swap, or to the time before
the first period, sets no flag. The period is still converted, and its status word tells the trim unit to ignore it.

The lane raises ``lane_error`` in the beat's cycle 2 for a repeated index or an address hazard. The
lane error counter adds, in every cycle, the number of lanes with a bank control event in that cycle (a
lane with several such events counts once) plus the number of lanes with ``lane_error`` high. The
saturation counter adds the number of lanes with ``saturation`` high.

Periods and banks
^^^^^^^^^^^^^^^^^

After reset no period is open, no frames are being discarded and bank 0 is active. Every boundary is
handled by the first case below that applies, with ``K`` the value of ``cfg_period_log2`` clamped to 4 to
16, ``S`` the value of ``cfg_settle_frames``, and the converter idle when ``convert_busy`` is low and no
``convert_start`` is pending. The settle count holds the number of frames still to be discarded after a
trim swap.

.. table:: Frame boundary

   =====================================  ==================================================================
   Condition at the boundary              Result
   =====================================  ==================================================================
   ``swap_now`` high, frame count at      The period ends with its frame count and the active bank toggles,
   least 2^K and converter idle           as in the ending case below. The settle count takes ``S``. A
                                          period opens in the new bank with frame count 1 only if ``S`` is 0
   ``swap_now`` high                      Trim restart. An open period is discarded. The settle count takes
                                          ``S``, and a period opens in the same bank with frame count 1 only
                                          if ``S`` is 0
   Settle count above 0                   The settle count decrements. When it reaches 0, a period opens in
                                          the active bank with frame count 1
   No period open                         A period opens in the active bank with frame count 1
   Frame count at least 2^K and           The period ends with its frame count. The active bank toggles and
   converter idle                         a period opens in it with frame count 1. ``convert_start``
                                          follows in cycle 4 of the boundary beat
   Otherwise                              The frame count increments, saturating at 2^20 − 1
   =====================================  ==================================================================

A trim swap is therefore followed by ``S`` discarded frames, the swap's boundary frame included, and the
next period opens at the boundary ``S`` frames after the swap. These frames cover the delay from
``trim_data`` through the fractional-delay filters, the mixers and the channelizer back to the bin ports,
so no frame of a period was formed under an older set (see the interface description, section "Trim
bus").

``beat_bank`` is the active bank after the boundary's case is applied, so the boundary beat is the first
beat of a new period. ``beat_first`` is high for every beat from the boundary that opened the current
period up to the cycle before the next boundary, and for every beat while no period is open (before the
first boundary after reset, and while the settle count is above 0). Those beats are written into the
active bank with an old value of zero and are overwritten by the first frame of the next period.

A period therefore lasts at least 2^K frames and ends at the first boundary after that count at which
the converter is idle. Its frames lie wholly in one bank, and a period is never converted while it
accumulates. Note that ``swap_now`` does not discard a period that is due to end at the same boundary.
That period ends normally under the old set, and after the settle frames the new period opens in the
other bank under the new set.

The ``generation`` input must be the generation of the set under which the beats before the boundary
were taken, so ``trim_spec`` changes it at the earliest in the cycle after ``swap_now``. Because every
swap opens a new period, a period is taken wholly under one set, and its generation is the value of
``generation`` in the cycle of its ending boundary.

When a period ends, ``convert_bank``, ``convert_frames`` and ``convert_generation`` take its values in
cycle 1 of the ending boundary beat. ``convert_lane_error`` and ``convert_saturation`` collect the
period's late reports in cycles 1 to 3 and are final in cycle 4, the cycle in which ``convert_start`` is
high for one cycle. The last beat of the period reports its saturation in cycle 3 of the boundary beat,
so nothing of the period arrives after that. All five hold until the next period ends, so the converter
may read them at any time during its conversion.

Trim swap
^^^^^^^^^

``trim_spec`` raises ``swap_now`` in the boundary cycle at which it loads a new trim set. Unless the
period ends at that boundary, the accumulating period is discarded and the restart counter increments.
With ``cfg_settle_frames`` at 0, a new period opens in the same bank with the boundary beat as its first
beat. Otherwise it opens at the boundary ``cfg_settle_frames`` frames later. Beats of the discarded
period still in flight, and the beats of the discarded frames, are written into the same bank with
``beat_first`` high and are overwritten by the first frame of the new period. A swap while frames are
being discarded loads the settle count again. Such a swap, like one before the first period, discards
no open period and is not counted in RESTARTS. While no period is open, the FRAME status reads a frame
count of 0 with bit 24 low, and the lane error flags and the saturation flag of the open period are held
at 0.

Accumulation enable
^^^^^^^^^^^^^^^^^^^

While ``cfg_enable`` is low the lanes accept no beats, so no boundary occurs and no frame is counted. An
open period is neither ended nor discarded. It continues when ``cfg_enable`` returns high, and any frame
cut by the change raises a short or long frame event. You should therefore change ``cfg_enable`` only
while the channelizer is idle, or expect the period in progress to carry a lane error.

Idle
^^^^

A lane's ``busy`` is the OR of its registered ``s0_valid`` and the valid flags of S1 to S4, so it rises
from the free clock when a beat arrives and stays high until the beat's write has landed. The busy of
bank control is high while a ``convert_start`` is pending, in cycles 1 to 4 of an ending boundary beat.
Both must be ORed into the root gate enable of clk_spec.

Status window
^^^^^^^^^^^^^

Bank control serves the clk_spec status window at byte addresses 0x100 to 0x1FF. ``status_addr`` is the
word index (address bits 7:2) and ``status_data`` is a combinational mux of the registers below. Every
other index reads 0. All counters reset to 0 and wrap modulo 2^32.

.. table:: Status registers

   =======  =============  ============================================================================
   Address  Name           Fields
   =======  =============  ============================================================================
   0x100    PERIODS        [31:0] periods ended since reset, counted at the ending boundary, wrapping
   0x104    RESTARTS       [31:0] periods discarded by a trim restart since reset
   0x108    FRAME          [19:0] frame count of the open period (0 when none is open), [24] a period is
                           open, [25] active bank, [26] conversion busy or pending, [27] frames are
                           being discarded after a trim swap
   0x10C    GENERATION     [7:0] the ``generation`` input
   0x110    LAST_PERIOD    [19:0] frames, [27:20] generation, [28] lane error, [29] saturation, [30] bank
                           of the last period that ended (0 until one has ended)
   0x114    LANE_ERRORS    [31:0] lane error events
   0x118    SATURATIONS    [31:0] saturated lane beats
   0x11C    LANE_FLAGS     [LANES−1:0] lanes with a lane error in the open period, [LANES+7:8] lanes with
                           a lane error in the last period that ended
   =======  =============  ============================================================================

``LAST_PERIOD`` and the upper field of ``LANE_FLAGS`` show the converter's status fields, so they change
from cycle 1 of the ending boundary beat and are final in cycle 4. The other registers follow the events
in the cycle after they are seen.

Ports
^^^^^

Widths use the top's ``LANES``. Every output comes straight from a flop except ``beat_bank`` and
``beat_first`` (logic on lane 0's S0 and ``swap_now``), ``conv_cross`` and ``conv_power`` (a bank mux of
read data registers), ``convert_lane_error`` and ``busy`` (ORs of flops) and ``status_data``.

.. table:: bin_lane ports (parameter ``LANE_INDEX``)

   ================  =====  ===  ====================================================================
   Port              Width  Dir  Meaning
   ================  =====  ===  ====================================================================
   clk_free          1      in   ``clk_spec_free``, input register and its local gate
   clk               1      in   ``clk_spec_gated``, pipeline and macros
   reset             1      in   Synchronous, active high
   scan_en           1      in   Test enable of the local gate
   cfg_enable        1      in   Accept beats
   cfg_shift         4      in   Right shift after rounding
   bin_tvalid        1      in   Lane's ``bin_tvalid`` bit
   bin_tdata         48     in   ``{bq, bi, aq, ai}``
   bin_tuser         8      in   ``{frame_start, bin[6:0]}``
   beat_bank         1      in   Bank of the beat in S0
   beat_first        1      in   Old value zero for the beat in S0
   conv_read_en      1      in   Converter read of this lane in this cycle
   conv_bank         1      in   Bank of the converter read
   conv_addr         7      in   Bin of the converter read
   s0_valid          1      out  Accepted beat in S0
   s0_frame_start    1      out  Marker of the beat in S0
   s0_bin            7      out  Bin index of the beat in S0
   conv_cross        64     out  ``{Ci, Cr}`` word, two cycles after the read
   conv_power        64     out  ``{Pb, Pa}`` word, two cycles after the read
   lane_error        1      out  Repeated index or address hazard, beat's cycle 2
   saturation        1      out  Saturated field, beat's cycle 4
   busy              1      out  Beats in flight
   ================  =====  ===  ====================================================================

.. table:: bank_control ports (parameter ``LANES``)

   ===================  ========  ===  ============================================================
   Port                 Width     Dir  Meaning
   ===================  ========  ===  ============================================================
   clk                  1         in   ``clk_spec_gated``
   reset                1         in   Synchronous, active high
   cfg_period_log2      5         in   Minimum period length as a power of two
   cfg_settle_frames    8         in   Frames discarded after a trim swap
   s0_valid             LANES     in   Each lane's ``s0_valid``
   s0_frame_start       LANES     in   Each lane's ``s0_frame_start``
   lane_error           LANES     in   Each lane's ``lane_error``
   saturation           LANES     in   Each lane's ``saturation``
   swap_now             1         in   Trim restart at this boundary
   generation           8         in   Set generation
   convert_busy         1         in   Converter working
   beat_bank            1         out  Bank of the beats in S0
   beat_first           1         out  First-frame flag of the beats in S0
   active_bank          1         out  Bank of the open period
   convert_start        1         out  One-cycle start of a conversion
   convert_bank         1         out  Frozen bank
   convert_frames       20        out  Frames of the frozen period
   convert_generation   8         out  Generation of the frozen period
   convert_lane_error   1         out  Lane error in the frozen period
   convert_saturation   1         out  Saturation in the frozen period
   busy                 1         out  ``convert_start`` pending
   status_addr          6         in   Status word index
   status_data          32        out  Status word
   ===================  ========  ===  ============================================================

.. table:: acc_ram ports

   ==============  =====  ===  ======================================================================
   Port            Width  Dir  Meaning
   ==============  =====  ===  ======================================================================
   clk             1      in   Both macro clocks and the read data register
   read_enable     1      in   Read, captured at the edge ending the cycle
   read_address    7      in   Read word
   write_enable    1      in   Write, landing at the edge ending the cycle
   write_address   7      in   Written word
   write_data      64     in   Written data, every bit written
   read_data       64     out  Read data register, valid in the second cycle after the read
   ==============  =====  ===  ======================================================================

The macro model ``fakeregfile_128x64`` captures ``raddr_in`` and ``ren_in`` at the rising edge of
``rclk`` and drives ``rdata_out`` after it. ``rdata_out`` holds its value while ``ren_in`` is low. A read
returns an unknown word when the same address is written at that edge. ``waddr_in``, ``wdata_in``,
``wen_in`` and ``wmask_in`` are captured at the rising edge of ``wclk``, and each ``wmask_in`` bit that
is 1 writes its data bit.
