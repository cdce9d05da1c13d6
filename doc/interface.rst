Band aligner interface
======================

``band_aligner`` receives bin pairs from the channelizer on ``LANES`` AXI4-Stream lanes in clk_spec and
drives the per-band trims of the eight bands on a 384-bit bus with a strobe, also in clk_spec. You control
it through a 32-bit APB4 slave on pclk. clk_fit runs the solver and the trim qualification inside the
block and reaches no port other than its clock and reset. ``LANES`` is a parameter of the top, 4 by
default, and 5 in the larger build. Widths below are given in ``LANES``.

Ports
-----

No port accepts a transfer while the logic behind it is in reset.

.. table:: Ports

   ============  ========  ===  ========  ================================  ==================================
   Port          Width     Dir  Clock     Meaning                           During and after reset
   ============  ========  ===  ========  ================================  ==================================
   bin_tvalid    LANES     in   clk_spec  Bit ``L`` is the valid of lane    Ignored while rst_spec_n is low
                                          ``L``                             and until CONTROL.enable is loaded
                                                                            again after it
   bin_tdata     48·LANES  in   clk_spec  Lane ``L`` at ``[48L+47:48L]``    As bin_tvalid
   bin_tuser     8·LANES   in   clk_spec  Lane ``L`` at ``[8L+7:8L]``       As bin_tvalid
   trim_data     384       out  clk_spec  Active trims, band ``k`` at       Zero from the second clk_spec edge
                                          ``[48k+47:48k]``                  after rst_spec_n falls. Not changed
                                                                            by rst_fit_n or presetn
                                                                            themselves. A set already waiting
                                                                            still swaps in at a frame boundary
   trim_strobe   1         out  clk_spec  High in the cycle a new set       Low from the second clk_spec edge
                                          first appears on trim_data        after rst_spec_n falls
   apb_psel      1         in   pclk      APB4 select                       A transfer is held while presetn
                                                                            is low
   apb_penable   1         in   pclk      APB4 enable                       As apb_psel
   apb_pwrite    1         in   pclk      High for a write                  As apb_psel
   apb_paddr     12        in   pclk      Byte address, bits 1 and 0        As apb_psel
                                          ignored
   apb_pwdata    32        in   pclk      Write data                        As apb_psel
   apb_pstrb     4         in   pclk      Byte strobes of a write, ignored  As apb_psel
                                          on reads
   apb_pprot     3         in   pclk      Ignored                           None
   apb_prdata    32        out  pclk      Read data, zero on writes and     Zero from the second pclk edge
                                          with apb_pslverr                  after presetn falls until the
                                                                            register file leaves reset
   apb_pready    1         out  pclk      Transfer complete                 Low, as apb_prdata
   apb_pslverr   1         out  pclk      Transfer failed, valid with       Low, as apb_prdata
                                          apb_pready
   clk_spec      1         in   none      Sample clock                      Must run while rst_spec_n is low
   clk_fit       1         in   none      Fit clock                         Must run while rst_fit_n is low
   pclk          1         in   none      APB clock                         Must run while presetn is low
   scan_clk      1         in   none      Tester clock                      None
   rst_spec_n    1         in   async     Reset of the clk_spec domain,     Asserts at once, released on
                                          active low                        clk_spec
   rst_fit_n     1         in   async     Reset of the clk_fit domain,      Asserts at once, released on
                                          active low                        clk_fit
   presetn       1         in   async     Reset of the register file,       Asserts at once, released on pclk
                                          active low
   test_mode     1         in   static    High in shift and capture         Not reset
   scan_en       1         in   scan_clk  High in shift, low in capture     Not reset
                                          and functional mode
   scan_in       8         in   scan_clk  Chain inputs                      Ignored while scan_en is low
   scan_out      8         out  scan_clk  Chain outputs, driven low in the  Not reset
                                          RTL
   ============  ========  ===  ========  ================================  ==================================

Each reset port asserts asynchronously and is released through a synchronizer in every domain that uses
it. The minimum length of each reset, and the overlap of rst_spec_n and rst_fit_n that clears the trim
sets, are given in the specification ("Clocking, resets and registers", section "Minimum reset lengths").
At power-on you must assert all three resets together for at least those lengths, because the trim sets
in clk_fit are cleared only by an overlap of both fast resets.

Bin lanes
---------

Each lane is an AXI4-Stream receiver without ``tready``, so the block never applies backpressure. Lane
``L`` accepts a beat at every rising clk_spec edge at which ``bin_tvalid[L]`` is high while CONTROL.enable
is in effect in clk_spec. A beat that is not accepted is lost without any report. ``bin_tdata`` and
``bin_tuser`` are sampled only with an accepted beat.

.. table:: Lane word, lane L

   ================  ===========  ================================================
   Bits              Field        Format
   ================  ===========  ================================================
   ``tdata[11:0]``   a_i          Signal ``a``, in-phase, 12-bit two's complement
   ``tdata[23:12]``  a_q          Signal ``a``, quadrature
   ``tdata[35:24]``  b_i          Signal ``b``, in-phase
   ``tdata[47:36]``  b_q          Signal ``b``, quadrature
   ``tuser[6:0]``    bin          Bin index, the accumulator address of the beat
   ``tuser[7]``      frame_start  First beat of a frame
   ================  ===========  ================================================

The global bin of a beat is ``128L + bin``. Its overlap, and the bands that signals ``a`` and ``b`` come
from, follow from the global bin as given in the specification (section "Frame and overlaps").

A stream that keeps these frame rules raises no lane error:

* A frame is 128 accepted beats on a lane. Its first beat carries ``frame_start`` and no other beat does.
* Every lane's ``frame_start`` beat is accepted in the same cycle as that of lane 0.
* Every bin index occurs once in each frame, and the order of the indices is the same in every frame.
* ``bin_tvalid`` may be low between beats. A frame counts accepted beats, not cycles.

Lane 0 alone defines the frame boundary, which is the cycle after the edge that accepts its
``frame_start`` beat. A lane checks its frames from its first accepted ``frame_start`` beat after reset.
Beats accepted before that are added into bank 0 and are overwritten by the first period.

.. table:: Lane errors

   ================  ============================================  ==============================
   Event             Raised for lane L when                        The beat
   ================  ============================================  ==============================
   Misaligned        Exactly one of lane 0 and lane ``L`` (``L``   Is accumulated
                     ≥ 1) has its ``frame_start`` beat accepted
                     at an edge
   Short frame       A ``frame_start`` beat is accepted after 1    Is accumulated
                     to 127 beats of the lane's frame
   Long frame        A beat without ``frame_start`` is accepted    Is accumulated
                     after 128 beats of the frame, once per frame
   Repeated index    A beat without ``frame_start`` carries an     Is accumulated
                     index already seen in the lane's frame
   Address hazard    A beat has the index and bank of a beat of    Is dropped
                     the same lane accepted 1 to 3 cycles earlier
   ================  ============================================  ==============================

Every event adds one to LANE_ERRORS (a lane counts once per cycle for the three frame events), sets the
lane's bit in LANE_FLAGS and marks a period as having a lane error. A misaligned marker marks the periods
before and after the boundary, a short frame the period before it, and the other events the beat's own
period. Such a period is still converted and fitted, but the trim unit rejects its result. A beat in
which an accumulator saturates adds one to SATURATIONS and sets the saturation flag of its period
(LAST_PERIOD[29]). It sets no LANE_FLAGS bit. The exact
assignment of events to periods is given in the specification (section "Frame checks and lane errors").

In release 1.1 both counts saturate. One clk_spec cycle can add up to 2·LANES to LANE_ERRORS and up to
LANES to SATURATIONS. An addition that would carry past 0xFFFFFFFF leaves the count at 0xFFFFFFFF, and
it stays there, whatever follows, until rst_spec_n clears it to zero. A count that reads 0xFFFFFFFF
therefore means at least that many events since the last reset. In release 1.0 both counts wrap at
2^32, so after a long fault burst a count can read small. PERIODS and RESTARTS wrap in both releases.

Trim bus
--------

``trim_data`` carries three 16-bit two's complement fields for each band ``k``, placed at
``[48k+47:48k]``. Band 0 is the reference, and its fields are always zero.

.. table:: Trim fields of band k

   ======  ====================  ====================  ========================================
   Field   Bits                  LSB                   Range
   ======  ====================  ====================  ========================================
   delay   ``[48k+15:48k]``      π/2^15 rad per bin    Saturates at −32768 and 32767
   phase   ``[48k+31:48k+16]``   π/2^15 rad            Wraps modulo 2^16
   gain    ``[48k+47:48k+32]``   2^-12 neper           Saturates at −32768 and 32767
   ======  ====================  ====================  ========================================

A new set passes from clk_fit to clk_spec by request and acknowledge and waits there for a frame
boundary. When lane 0's ``frame_start`` beat is on the ports in cycle ``p`` and a set is waiting, all 384
bits of ``trim_data`` change at the edge that ends cycle ``p+2``. The new set is on ``trim_data`` from
cycle ``p+3``, and ``trim_strobe`` is high in that cycle only. No cycle shows a mix of the old and the new
set. The swap increments the set generation, and unless the period ends at that boundary, it restarts the
accumulating period in the same bank (counted in RESTARTS). The new period opens PERIOD.settle_frames
frames after the swap, and the frames in between, the boundary frame included, are discarded.

The bins of the frames after a swap were formed from samples that passed the fractional-delay filters,
mixers and channelizer before the new set arrived there. You must therefore set PERIOD.settle_frames to at
least the delay from a change of ``trim_data`` to the first bin port beat of a frame whose samples were all
filtered and mixed under the new set, in whole frames (128 clk_spec cycles) and rounded up. With a smaller
value, the first period after a swap mixes frames of the old set into the result of the new one, and the
loop corrects part of the error twice. The reset value of 0 suits only a bin source without that delay.

While no beats are accepted (no bins, or CONTROL.enable at 0) there is no frame boundary, so a waiting set
stays waiting and ``trim_data`` keeps its value.

.. table:: Trim bus after each reset

   ======================  ====================================================================
   Reset                   trim_data and trim_strobe
   ======================  ====================================================================
   rst_spec_n alone        Zero during the reset. After it, the current set of clk_fit is sent
                           again and swaps in at the first frame boundary, with a strobe
   rst_fit_n alone         Unchanged. A swap in progress completes or is cancelled. After the
                           reset, the set on ``trim_data`` becomes the current set of clk_fit
                           and is sent again, and it swaps in at the first frame boundary, so
                           the data stays the same but ``trim_strobe`` pulses once and the
                           generation increments
   Both overlapping        Zero. The zero set is sent again and swaps in at the first frame
                           boundary with a strobe
   presetn alone           Unaffected. A waiting set still swaps in at a frame boundary
   ======================  ====================================================================

Two fast resets act alone when one rises at least four clk_fit cycles before the other falls. Closer
resets may clear the sets as an overlap does.

The first frame boundary after rst_spec_n needs accepted beats, so it follows the reload of
CONTROL.enable described under the resets below.

APB4 transfers
--------------

Every response is registered, so every transfer has at least one wait state. Access cycles are counted
from the first cycle with ``apb_psel`` and ``apb_penable`` high.

.. table:: Transfer timing

   ========================================================  ==================================
   Transfer                                                  apb_pready high in access cycle
   ========================================================  ==================================
   Read of a local register (0x000 to 0x024)                 2
   Write of a configuration register, no transfer pending    2
   Write of a configuration register, its transfer pending   One cycle after the acknowledge of
                                                             the pending transfer is seen in
                                                             pclk
   Read of a status window (0x100 to 0x3FF)                  5 or 6 at the nominal clock
                                                             frequencies
   Any access that fails                                     2, or the cycle after the failure
                                                             is seen
   ========================================================  ==================================

.. table:: apb_pslverr

   ==========================================================  =========  =======================
   Access                                                      pslverr    Effect
   ==========================================================  =========  =======================
   Read of a local register                                    0          None
   Write of CONTROL to STEP_GAIN, target domains out of reset  0          Written, then sent
   Read of 0x100 to 0x3FF, word listed or not                  0          Read handshake
   Write of ID, RESET_STATUS or 0x100 to 0x3FF                 1          None
   Any access to 0x028 to 0x0FF or 0x400 to 0xFFF              1          None
   Write whose target domain is in reset                       1          None
   Read of a status window whose domain is in reset            1          None
   Waiting write or read whose domain enters reset             1          None
   ==========================================================  =========  =======================

"In reset" means the view of the domain's reset in pclk, which RESET_STATUS shows. It rises at the first
pclk edge after the reset port falls and falls at the third or fourth pclk edge after the port rises.
CONTROL targets both fast domains, so a write of CONTROL fails when either is in reset and then changes
neither. ``apb_prdata`` is zero whenever ``apb_pslverr`` is high.

``apb_pstrb`` selects the bytes written. A write with no strobe bit set changes no field but is otherwise
an ordinary write, so it also sends the domain's configuration again. ``apb_pprot`` has no effect, and
``apb_paddr[1:0]`` are ignored.

Register map
------------

The register file holds the configuration in pclk and sends it to each fast domain by a configuration
handshake. Once the transfer is accepted, in an access cycle that ends at pclk edge ``Ew``, the target
domain loads every field of that domain at its third or fourth clock edge after ``Ew``. At the nominal
frequencies this is within the write transfer, so a later read returns the value in use. Bits outside the
fields read as zero and ignore writes.

.. table:: Local registers

   ======  =============  =======  ====================  ===  ========  ========  ==============================
   Offset  Register       Bits     Field                 Acc  Reset     Domain    Takes effect in
   ======  =============  =======  ====================  ===  ========  ========  ==============================
   0x000   ID             [31:8]   signature             RO   0x42414C  pclk      Read only
   0x000   ID             [7:4]    version               RO   1         pclk      Read only
   0x000   ID             [3:0]    lanes                 RO   LANES     pclk      Read only
   0x004   CONTROL        [0]      enable                RW   0         clk_spec  Beats accepted from the edge
                                                                                  after the load edge on
   0x004   CONTROL        [1]      update_enable         RW   0         clk_fit   Decision on a result
   0x008   PERIOD         [4:0]    period_log2           RW   8         clk_spec  At every frame boundary. A
                                                                                  write below 4 stores 4, one
                                                                                  above 16 stores 16
   0x008   PERIOD         [11:8]   shift                 RW   1         clk_spec  Rounding of each beat, with
                                                                                  the value in effect two edges
                                                                                  after the edge that accepts
                                                                                  it. Change it only while
                                                                                  enable is 0
   0x008   PERIOD         [23:16]  settle_frames         RW   0         clk_spec  Frames discarded after each
                                                                                  trim swap, read at the swap
   0x00C   COHERENCE_MIN  [11:0]   coherence_min, Q1.11  RW   1024      clk_fit   Coherence check, one overlap
                                                                                  per cycle
   0x010   CLOSURE_MAX    [15:0]   closure_max           RW   512       clk_fit   Decision on a result
   0x014   MIN_FRAMES     [19:0]   min_frames            RW   1024      clk_fit   Decision on a result
   0x018   STEP_DELAY     [15:0]   step_delay            RW   256       clk_fit   Update, one band per cycle
   0x01C   STEP_PHASE     [15:0]   step_phase            RW   256       clk_fit   Update, one band per cycle
   0x020   STEP_GAIN      [15:0]   step_gain             RW   256       clk_fit   Update, one band per cycle
   0x024   RESET_STATUS   [0]      clk_spec in reset     RO   Live      pclk      Read only
   0x024   RESET_STATUS   [1]      clk_fit in reset      RO   Live      pclk      Read only
   ======  =============  =======  ====================  ===  ========  ========  ==============================

The ID of a four-lane build reads 0x42414C14. The units of the clk_fit fields and the rules that use them
are given in the specification (section "Trim unit"). The byte strobes write ``[7:0]``, ``[15:8]`` and
``[19:16]`` of a field separately. CONTROL takes both bits from ``apb_pstrb[0]``, and PERIOD takes
period_log2 from ``apb_pstrb[0]``, shift from ``apb_pstrb[1]`` and settle_frames from ``apb_pstrb[2]``.

The three status windows are read through a read handshake. The unit that owns a window presents each word
as a function of its registers, and the word is captured at one clock edge of that domain. Words not
listed read as zero without an error.

.. table:: clk_spec status from bank control, read only, reset to zero by rst_spec_n

   ======  =============  =======================================================================
   Offset  Name           Fields
   ======  =============  =======================================================================
   0x100   PERIODS        ``[31:0]`` periods ended since reset, counted at the ending boundary,
                          wrapping
   0x104   RESTARTS       ``[31:0]`` periods discarded by a trim swap, wrapping
   0x108   FRAME          ``[19:0]`` frames of the open period (0 before the first), ``[24]`` a
                          period is open, ``[25]`` active bank, ``[26]`` conversion running or
                          about to start, ``[27]`` frames after a trim swap being discarded
   0x10C   GENERATION     ``[7:0]`` set generation of the active trims
   0x110   LAST_PERIOD    Last period that ended: ``[19:0]`` frames, ``[27:20]`` generation,
                          ``[28]`` lane error, ``[29]`` saturation, ``[30]`` bank
   0x114   LANE_ERRORS    ``[31:0]`` lane error events, saturating at 0xFFFFFFFF (release 1.0:
                          wrapping)
   0x118   SATURATIONS    ``[31:0]`` saturated lane beats, saturating at 0xFFFFFFFF (release
                          1.0: wrapping)
   0x11C   LANE_FLAGS     ``[LANES−1:0]`` lanes with a lane error in the open period,
                          ``[LANES+7:8]`` lanes with a lane error in the last period that ended
   ======  =============  =======================================================================

LAST_PERIOD and the upper field of LANE_FLAGS are written at the end of the boundary cycle that ends a
period, can still gain late flags in the next three cycles, and are final from the fourth cycle after the
boundary.

.. table:: clk_fit trim results from trim_fit, read only, reset to zero by rst_fit_n except the sets

   ================  ===============  ===========================================================
   Offset            Name             Fields
   ================  ===============  ===========================================================
   0x200 + 8k        CURRENT_PD       Current set, band ``k``: ``[31:16]`` phase, ``[15:0]``
                                      delay
   0x204 + 8k        CURRENT_G        Current set, band ``k``: gain, sign-extended
   0x240 + 8k        LAST_GOOD_PD     Last-good set, band ``k``: ``[31:16]`` phase, ``[15:0]``
                                      delay
   0x244 + 8k        LAST_GOOD_G      Last-good set, band ``k``: gain, sign-extended
   0x280             CLOSURE_DELAY    Delay closure of the last evaluated result, sign-extended
                                      from 20 bits
   0x284             CLOSURE_PHASE    Phase closure, sign-extended from 16 bits
   0x288             CLOSURE_GAIN     Gain closure, sign-extended from 20 bits
   0x28C             DECISION         Last decision, see below
   0x290             APPLIED          ``[15:0]`` updates applied, saturating
   0x294             REJECTED         ``[15:0]`` results rejected, saturating
   0x298             DROPPED          ``[15:0]`` results dropped, saturating
   0x29C             REVERTED         ``[15:0]`` reverts to the last-good set, saturating
   0x2A0             GOOD_FRAMES      ``[19:0]`` frames of consecutive good periods under the
                                      current set
   0x2A4             TRIM_STATE       ``[7:0]`` current generation, ``[8]`` update waiting for
                                      confirmation, ``[9]`` set sent and not yet acknowledged,
                                      ``[10]`` transfer open, to be settled after a reset
   ================  ===============  ===========================================================

Both sets and TRIM_STATE bits 0 to 8 and 10 keep their values through a lone reset of either fast
domain and are cleared only when both fast resets overlap. They are unknown after power-on until that happens.

.. table:: DECISION word

   =========  ======================================================================
   Bits       Meaning
   =========  ======================================================================
   [0]        Valid gate passed (no lane error, no saturation)
   [1]        Coherence gate passed by every overlap
   [2]        Closure gate passed
   [3]        Frame gate passed
   [4]        Result dropped. Bits [3:0] and [15:5] are then zero
   [5]        Update applied
   [6]        Set confirmed as last-good
   [7]        Reverted to the last-good set
   [15:8]     Bit ``8+o`` set when overlap ``o`` passed the coherence gate
   [23:16]    Generation of the result
   [31:24]    Current generation when the result arrived
   =========  ======================================================================

.. table:: clk_fit solver results from rls_solver, read only, reset to zero by rst_fit_n

   ==============  ================  ============================================================
   Offset          Name              Fields
   ==============  ================  ============================================================
   0x300           SOLVER_STATE      ``[0]`` a period is being fitted, ``[1]`` solver busy,
                                     ``[14:8]`` bin of the issue in progress (``16·LANES`` in the
                                     final pass, and after a dropped fit the bin at which it was
                                     dropped, until the next start word)
   0x304           FIT_TIME          ``[23:0]`` clk_fit cycles of the last complete fit,
                                     saturating
   0x308           PERIODS_FITTED    ``[15:0]`` results delivered, wrapping
   0x30C           PERIODS_DROPPED   ``[15:0]`` periods dropped, wrapping
   0x310           WORDS_DISCARDED   ``[15:0]`` FIFO words discarded while waiting for a start
                                     word, wrapping
   0x314           LAST_STATUS       Status of the last result: ``[31:12]`` frames, ``[11:4]``
                                     generation, ``[1]`` lane error, ``[0]`` saturation. Zero
                                     until the first result
   0x380 + 16o     PHASE_FIT         Phase intercept of overlap ``o``, FP32
   0x384 + 16o     DELAY_FIT         Phase slope of overlap ``o`` per unit of the regressor, FP32
   0x388 + 16o     GAIN_FIT          Gain intercept of overlap ``o``, FP32
   0x38C + 16o     GAIN_SLOPE_FIT    Gain slope of overlap ``o``, FP32
   ==============  ================  ============================================================

The FP32 words read as zero until the first result after reset. Between results they hold the final values
of the last fit until the next start word, and during a fit they show its running state. After a dropped
fit they read as zero until the next start word. The regressor
scaling is given in the specification (section "RLS solver").

Requests that meet
------------------

Configuration
~~~~~~~~~~~~~

The fast domains never read a pclk register directly. They load a held copy, and a write that would change
it while a transfer is pending waits. The fast side uses the loaded values as follows, so a load can meet
their use only in the cases listed.

.. table:: Configuration writes that meet other requests

   ==========================================  ================================================
   Case                                        Outcome
   ==========================================  ================================================
   Write, same domain's transfer pending       ``apb_pready`` stays low until the acknowledge
                                               is seen, then the write completes. Both values
                                               take effect, in the order written
   Write of CONTROL, either transfer pending   Waits for both
   Write, other domain's transfer pending      No wait. The order between the two domains is
                                               free
   Read of a register after its write          Returns the written value (period_log2 clamped),
                                               which is also in use in the fast domain unless
                                               the domain is in reset
   Load at a frame boundary                    period_log2 is read once per boundary, so each
                                               boundary uses either the old or the new value
   Load while beats are in flight              A beat is accepted or not by the enable in
                                               effect at the edge that accepts it, and it is
                                               rounded with the shift in effect two edges later
   Load while trim_fit evaluates a result      Overlaps checked before the load use the old
                                               coherence_min and the later ones the new. The
                                               same holds for the step limits and the bands.
                                               closure_max, min_frames and update_enable are
                                               read once per result
   ==========================================  ================================================

Status reads
~~~~~~~~~~~~

A status read returns one word captured at a single edge of its domain, so a word that changes near the
read shows either its value before or after that edge, never a mix. Words read in separate transfers are
captured at different edges. To read the words of the trim sets consistently, read TRIM_STATE before and
after them and repeat when the two reads differ. Every decision that changes either set also changes
TRIM_STATE within 11 clk_fit cycles (bit 8, bit 9 or the generation), and decisions are at least a fit
time apart, so two equal reads show that neither set changed between them. The FP32 words of the solver
do not change while SOLVER_STATE bit 0 is 0, which holds from the end of one fit to the next start word.
A status read and a configuration write to the same domain use separate handshakes, and their order is
free.

Resets
~~~~~~

.. table:: Access while a domain is in reset

   ==================================  ===================  ===================  ===================
   Interface                           rst_spec_n low       rst_fit_n low        presetn low
   ==================================  ===================  ===================  ===================
   Bin lanes                           Beats ignored        Accepted. No period  Accepted, with the
                                                            ends while the       configuration in
                                                            converter waits for  use
                                                            the FIFO
   Trim bus                            Zero, no strobe      Held, no new swap    Unaffected
   APB, local registers                Normal               Normal               Held
   APB, clk_spec registers and window  apb_pslverr          Normal               Held
   APB, clk_fit registers and windows  Normal               apb_pslverr          Held
   APB, CONTROL write                  apb_pslverr          apb_pslverr          Held
   ==================================  ===================  ===================  ===================

A held transfer keeps ``apb_pready`` low and completes normally once the register file has left reset.
A configuration write accepted before or at the pclk edge at which the view of a fast reset rises completes
without error. Its value
is in the register and reaches the domain with the resend after the reset.

.. table:: First cycle after a reset

   ============  ==============================================================================
   Reset         Outcome
   ============  ==============================================================================
   presetn       An access that starts in the first cycle after presetn rises is held until the
                 register file leaves reset, at the third or fourth pclk edge after the rise,
                 and then completes. A configuration write can wait for the resend. Every
                 register returns to its reset value, and the resend loads them into both fast
                 domains, so CONTROL.enable and update_enable become 0 there. Bins are then
                 ignored until you set CONTROL.enable again, and a frame cut by that raises a
                 lane error
   rst_spec_n    An access to CONTROL, PERIOD or the 0x100 window whose first access cycle ends
                 at or before the third pclk edge after the rise fails with apb_pslverr. One
                 that ends at the fourth edge can fail or proceed, and one that ends later
                 proceeds. The register file resends the configuration when its view of the
                 reset falls. CONTROL.enable, as held in the register, is loaded at the third
                 or fourth clk_spec edge after the fourth or fifth pclk edge after the rise,
                 and beats are accepted from the next edge on. Beats before that are lost
   rst_fit_n     The same rule as for rst_spec_n applies to CONTROL, 0x00C to 0x020 and the
                 0x200 and 0x300 windows, counted from the rise of rst_fit_n. The bins are not
                 affected. The trim set is sent again, as described under the trim bus
   ============  ==============================================================================

When a reset meets a transfer in progress between the domains, each side clears its half of every
handshake and FIFO, and the outcomes are these.

.. table:: Reset during a transfer between domains

   ==============================================  ============================================
   Case                                            Outcome
   ==============================================  ============================================
   rst_spec_n while the converter fills the FIFO   The converter stops and the FIFO is emptied,
                                                   so the rest of the period is lost. The
                                                   solver drops its partial fit as soon as it
                                                   sees the reset (PERIODS_DROPPED), clears
                                                   SOLVER_STATE bits 0 and 1, and waits for a
                                                   start word. Its FP32 words read zero until
                                                   then. The period that was accumulating is
                                                   lost too
   rst_fit_n while the converter fills the FIFO    The FIFO is emptied and the solver waits for
                                                   a start word. The converter stalls during
                                                   the reset and eight clk_spec cycles after
                                                   it, then finishes its period, whose
                                                   remaining words the solver discards
                                                   (WORDS_DISCARDED). A period whose start word
                                                   the FIFO had not yet taken is fitted
                                                   normally. The next period is fitted normally
   rst_spec_n at the status word of a period       If the solver has read the status word when
                                                   it sees the reset, the fit finishes and its
                                                   result is delivered (PERIODS_FITTED).
                                                   Otherwise as in the first row
   rst_fit_n at the status word of a period        As for rst_fit_n above. No result is
                                                   delivered for that period
   rst_spec_n between a trim request and its swap  The request is cancelled, the active trims
                                                   go to zero, and the set is sent again after
                                                   the reset
   rst_fit_n between a trim request and its swap   The swap can still complete with the held
                                                   set. After the reset, clk_fit takes the set
                                                   that clk_spec holds, old or new, as its
                                                   current set and sends it again, so
                                                   ``trim_data`` keeps the value it had when the
                                                   reset ended
   Fast reset during a status read of its window   The read ends with apb_pslverr, or with the
                                                   word if its acknowledge was seen in pclk
                                                   before the reset
   presetn during any transfer                     The transfer gets no response, and the
                                                   master must end it (apb_psel low) while
                                                   presetn is low. Both halves of every
                                                   register handshake clear, and the fast
                                                   domains keep their configuration until the
                                                   resend
   ==============================================  ============================================

Trim swap and frame boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Trim request meeting a frame boundary

   ========================================  ==================================================
   Case                                      Outcome
   ========================================  ==================================================
   Request seen by the boundary cycle        Swap at that boundary
   Request seen in the cycle after it        Swap at the next boundary. For a request that
                                             clk_fit raises near a boundary, which of the two
                                             boundaries is used is free, and the set loaded is
                                             the same
   Swap at a boundary where a period ends    The period ends normally under the old generation,
                                             and the new period opens in the other bank under
                                             the new set. RESTARTS does not count it
   Swap at the first boundary after reset    The first period opens with the new set
   ========================================  ==================================================

Two lanes disagreeing on frame_start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Markers of lane 0 and lane L in one cycle

   ==================  ==================  ======================================================
   Lane 0              Lane L              Outcome
   ==================  ==================  ======================================================
   Marker              Marker              Normal frame boundary
   Marker              No marker           Boundary taken from lane 0. Misaligned event for lane
                                           ``L``, which also raises a long frame if it accepts a
                                           129th beat before its own marker
   No marker           Marker              No boundary. Misaligned event for lane ``L``, which
                                           also starts a new frame and raises a short frame if
                                           its frame held 1 to 127 beats
   ==================  ==================  ======================================================

The affected periods carry a lane error, so the trim unit rejects their results and reverts an update that
was waiting for confirmation.

Test pins by mode
-----------------

.. table:: Test pins

   ==========  ==========  ========  ====================  ====================  ======================
   Mode        test_mode   scan_en   scan_clk              scan_in, scan_out     clk_spec, clk_fit
   ==========  ==========  ========  ====================  ====================  ======================
   func        0           0         Not used              Not used              Functional clocks
   shift       1           1         Shifts every chain    Chain data            Not used by the chains
   capture     1           0         Clocks the pclk       Not used              Two pulses each,
                                     flops                                       through the clock
                                                                                 controllers
   ==========  ==========  ========  ====================  ====================  ======================

``scan_en`` reaches the scan enable of every scan flop and the test enable of the local clock gates, so you
must keep it low in functional mode. ``test_mode`` opens both root clock gates and selects ``scan_clk`` for
the pclk domain. It is static, and you must change it only while every clock is low or stopped. The flow
stitches eight chains between ``scan_in`` and ``scan_out``, each inside one clock domain. In the RTL
``scan_in`` is unused and ``scan_out`` is driven low. The tester must keep ``scan_clk`` low whenever
``scan_en`` changes, keep ``scan_en`` low for at least 8 periods of the slower PLL clock in each capture,
and keep it high for at least 3 PLL periods between two captures. The capture pulses are described in the
specification (section "Clock controllers").

Five-lane derivative
--------------------

The five-lane derivative is built with ``LANES`` = 5. Everything in this description holds for it with
the values in the table, which lists what differs from a four-lane build. The lane word, the lane rules,
the trim bus, the APB port and every register offset stay as they are.

.. table:: Values that LANES sets

   ================================================  =======================  =======================
   Item                                              LANES 4                  LANES 5
   ================================================  =======================  =======================
   ``bin_tvalid``, ``bin_tdata``, ``bin_tuser``      4, 192 and 32 bits       5, 240 and 40 bits
   Global bins of a frame                            0 to 511                 0 to 639
   Bins per overlap ``M``                            64                       80
   Overlap of global bin ``g``                       ``g div 64``             ``g div 80``
   ID                                                0x42414C14               0x42414C15
   LANE_FLAGS, open and last period                  ``[3:0]``, ``[11:8]``    ``[4:0]``, ``[12:8]``
   Most added per clk_spec cycle to LANE_ERRORS      8 and 4                  10 and 5
   and SATURATIONS
   SOLVER_STATE ``[14:8]`` in the final pass         64                       80
   FIT_TIME with no word missing                     10,856                   13,544
   Delay per bin from DELAY_FIT, gain slope per bin  DELAY_FIT·2^-6,          DELAY_FIT·2^-7,
   from GAIN_SLOPE_FIT                               GAIN_SLOPE_FIT·2^-6      GAIN_SLOPE_FIT·2^-7
   Coherence gate, ``coherence_sum[o]`` above        ``coherence_min``·64     ``coherence_min``·80
   Words per period in the fit FIFO                  513                      641
   Bin pins on the west edge                         228                      285
   ================================================  =======================  =======================

The misaligned check compares each of lanes 1 to 4 with lane 0. Lane ``L`` still carries global bins
``128L`` to ``128L+127``, so a lane can carry bins of two overlaps (lane 0 carries overlap 0 and bins 0 to
47 of overlap 1), and the bands of signals ``a`` and ``b`` follow from overlap ``g div 80``.
