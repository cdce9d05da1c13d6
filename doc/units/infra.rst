Clocking, resets and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each fast clock enters through its own on-chip clock controller, which passes the PLL clock in functional
mode and the test clocks in test mode. A root clock gate sits directly below each controller and stops the
domain's tree while nothing in it is working. The register file runs on pclk, which a clock mux replaces
by scan_clk in test mode. Every reset port asserts asynchronously and is released through a reset
synchronizer on the clock of each domain that uses it.

.. table:: Clock nets in the top

   ==================  ======================  ===========================================================
   Net                 Source                  Loads
   ==================  ======================  ===========================================================
   clk_spec_free       ``u_occ_spec``          Root gate and its enable logic, synchronizers into clk_spec,
                                               lane valid flops and local input gates, reset flops
   clk_spec_gated      ``u_root_gate_spec``    Every other clk_spec flop and both clocks of each lane macro
   clk_fit_free        ``u_occ_fit``           Root gate and its enable logic, synchronizers into clk_fit,
                                               reset flops
   clk_fit_gated       ``u_root_gate_fit``     Every other clk_fit flop, including the FIFO read clock
   pclk_muxed          ``u_pclk_mux``          Register file, its synchronizers and reset flops
   ==================  ======================  ===========================================================

Clock controllers
^^^^^^^^^^^^^^^^^

``u_occ_spec`` and ``u_occ_fit`` are two copies of ``clock_controller``. In functional mode (``test_mode``
low) the PLL clock passes through one static mux. In test mode the output follows ``scan_clk`` while
``scan_en`` is high. When ``scan_en`` falls, the controller passes exactly one launch and one capture pulse
of its PLL clock, at the PLL period and with full high and low phases, and then stays low until
``scan_en`` rises again.

.. table:: clock_controller ports

   =========  =========  ==============================================================
   Port       Direction  Function
   =========  =========  ==============================================================
   clk_pll    in         PLL clock of the domain (clk_spec or clk_fit port)
   scan_clk   in         Tester clock, shift and pclk capture
   test_mode  in         Static, high in both test modes
   scan_en    in         High in shift, low in capture
   clk_out    out        Clock of the domain, ahead of its root gate
   =========  =========  ==============================================================

Inside, ``scan_en`` passes a two-stage synchronizer on the PLL clock and a delay flop, whose outputs mark
the falling edge for one cycle. The falling edge loads a two-bit pulse register with ``11``, which then
shifts out one bit per PLL cycle. Its low bit enables a clock gate on the PLL clock, so exactly two PLL
pulses pass for every falling edge that the synchronizer sees. A second mux, selected by ``scan_en``
itself, picks ``scan_clk`` or the gated PLL clock, and the static mux picks between that and the plain
PLL clock.

Counting PLL edges from the first one after ``scan_en`` falls, the synchronizer output falls at edge 2, the
pulse register loads at edge 3, and the two capture pulses rise at edges 4 and 5. When the first
synchronizer stage resolves late, everything moves one edge later. The last pulse therefore ends within
6.5 PLL periods of the fall.

Neither switch can produce a runt, provided that the tester keeps these conditions:

- ``scan_clk`` is low whenever ``scan_en`` changes.
- ``scan_en`` stays low for at least 8 periods of the slower PLL clock (8.9 ns at 900 MHz), so the
  gated PLL clock is low again before ``scan_en`` rises. One scan_clk period is enough.
- ``scan_en`` stays high for at least 3 PLL periods between two captures, so that the synchronizer sees
  every falling edge.

When ``scan_en`` falls, the gated PLL clock has been low for more than two PLL periods, so both mux inputs
are low at the switch. When it rises, both are low again by the second condition. A shorter capture
window can cut the second pulse, because ``scan_en`` switches the mux directly.

The controller's flops have no reset and are not scan-replaced. They need none, because the pulse register
clears itself within two PLL cycles after the synchronizer sees ``scan_en`` high, and a shift always
precedes a capture. In functional mode their state does not reach the output. ``test_mode`` is static,
and you must change it only while the PLL clock and ``scan_clk`` are low or stopped.

Root gates
^^^^^^^^^^

``u_root_gate_spec`` and ``u_root_gate_fit`` are ``clock_gate`` cells whose enable is the OR of registered
flags from the domain's free side. Their test enable is ``test_mode``, so both gates are open in shift and
capture. The gate samples its enable while the clock is low, so a flag set at one edge opens the gate for
the next edge. That is why every flag that must wake the domain comes from a flop on the free clock.

.. table:: Root gate enable terms

   ==================================  ============================================  ==========
   Term                                Source                                        Domain
   ==================================  ============================================  ==========
   Bins in a lane's pipeline           ``busy`` of each ``bin_lane``                 clk_spec
   Frame timer and period control      ``busy`` of ``bank_control``                  clk_spec
   Conversion running                  ``busy`` of ``converter``                     clk_spec
   FIFO write side                     ``write_busy`` of ``fit_fifo``                clk_spec
   Trim load or strobe                 ``busy`` of ``trim_spec``                     clk_spec
   FIFO holds words                    ``read_busy`` of ``fit_fifo``                 clk_fit
   Fit running                         ``busy`` of ``rls_solver``                    clk_fit
   Trim computation or hand-off        ``busy`` of ``trim_fit``                      clk_fit
   Configuration request seen          ``u_config_spec``, ``u_config_fit``           both
   Status read request seen            ``u_read_spec``, ``u_read_fit``               both
   Own reset                           ``spec_reset``, ``fit_reset``                 both
   Partner fast domain in reset        ``fit_reset_at_spec``, ``spec_reset_at_fit``  both
   Register file in reset              ``apb_reset_at_spec``, ``apb_reset_at_fit``   both
   ==================================  ============================================  ==========

What sets each unit's flag is given in the unit's section. The request terms of the register agents are
the XOR of the request synchronizer's output and the agent's acknowledge flop, both on the free clock, so
they are high for exactly the load cycle.

pclk mux
^^^^^^^^

``u_pclk_mux`` is a ``clock_mux`` selecting ``scan_clk`` when ``test_mode`` is high and ``pclk``
otherwise. Its select is static in every mode, so it has no glitch protection. You must not change
``test_mode`` while either clock is running.

Resets
^^^^^^

Every reset port is active low and asynchronous. Each domain that uses a port has its own
``reset_sync`` on its clock (the free clock for the fast domains), which asserts at once and releases at
the second clock edge after the port rises. One further flop on the same clock registers the result, and
its output drives the units as ``reset``, active high and synchronous. ``reset_sync`` is the only module
with an asynchronous reset, and every other flop in the block has a synchronous reset or none.

.. table:: Reset signals from u_reset_control

   ========================  ==========  =============  ==============================================
   Signal                    Clock       Port           Use
   ========================  ==========  =============  ==============================================
   spec_reset                clk_spec    rst_spec_n     Every clk_spec unit
   fit_reset                 clk_fit     rst_fit_n      Every clk_fit unit
   apb_reset                 pclk        presetn        Register file
   fit_reset_at_spec         clk_spec    rst_fit_n      ``partner_reset`` of clk_spec crossings
   apb_reset_at_spec         clk_spec    presetn        clk_spec half of the register handshakes
   spec_reset_at_fit         clk_fit     rst_spec_n     ``partner_reset`` of clk_fit crossings
   apb_reset_at_fit          clk_fit     presetn        clk_fit half of the register handshakes
   spec_reset_at_pclk        pclk        rst_spec_n     pclk half of the clk_spec handshakes
   fit_reset_at_pclk         pclk        rst_fit_n      pclk half of the clk_fit handshakes
   ========================  ==========  =============  ==============================================

``trim_fit`` clears its trim sets when it sees ``fit_reset`` and ``spec_reset_at_fit`` high in one
cycle. Both come from synchronizers on the clk_fit free clock that assert at once and release two edges
late, so any overlap of the two ports shows as at least two such cycles.

A port's reset reaches its own units at the second clock edge after it falls (one edge for the register,
then the first edge that the open root gate passes). The units' ``reset`` falls at the third or fourth
edge after the port rises. Every partner domain sees the reset in the same way on its own clock.

Minimum reset lengths
^^^^^^^^^^^^^^^^^^^^^

Because each ``reset_sync`` asserts asynchronously and releases two edges after the port rises, every
domain that uses a port holds its registered reset for at least three of its own edges, however short
the port pulse is. The handshakes between clocks need no more than that. Each half clears while its view
of the partner's reset is high, the other half then sees the cleared toggle for at least two of its own
cycles, and a load that is repeated after a reset takes the same held values. The units' pipelines need
one edge, because their valid flags are reset and their data registers are not.

The specified minimum lengths are longer, so that each reset is held while every domain that sees it
takes several edges with the port itself still low. That does not rely on the stretching above and leaves
room for a slower pclk.

.. table:: Minimum reset lengths

   ==========  ======================  ====================================================
   Port        Specified minimum       Edges of the slowest domain that sees it (pclk)
   ==========  ======================  ====================================================
   rst_spec_n  128 clk_spec cycles     11 pclk edges in 113.8 ns
   rst_fit_n   128 clk_fit cycles      14 pclk edges in 142.2 ns
   presetn     16 pclk cycles          16 pclk edges, 144 clk_fit edges in 160 ns
   ==========  ======================  ====================================================

The fast clocks must run during their reset. To clear the trim sets, as at power-on, the two fast resets
must overlap for at least the longer of their minimum lengths (142.2 ns). The sets are cleared in clk_fit
when its views of both resets are high at one edge. Each view rises at the first or second clk_fit edge
after its port falls and falls at the third or fourth edge after its port rises, so two fast resets act
alone when one rises at least four clk_fit cycles before the other falls. Closer resets may clear the sets
as an overlap does.

Register file
^^^^^^^^^^^^^

``u_regfile`` is an APB4 slave on pclk. It holds the configuration, sends it to each fast domain by a
configuration handshake, and reads the status windows of the fast domains by a read handshake. ``pprot``
is ignored, ``paddr[1:0]`` is ignored, and ``pstrb`` is ignored on reads.

Every response is registered, so every transfer has at least one wait state. Counting access cycles from
the first one (``psel`` and ``penable`` high), ``pready`` is high in the second access cycle for a local
register and for every error, and in the fifth or sixth access cycle for a status window read.
``prdata`` is zero with ``pslverr`` and on writes.

.. table:: Transfer outcomes

   ===================================================  =================  ==========================
   Access                                               pslverr            Effect
   ===================================================  =================  ==========================
   Read of a local register                             0                  None
   Write of a configuration register                    0                  Written, then sent
   Read of a status window                              0                  Read handshake
   Write of ID, RESET_STATUS or a status window         1                  None
   Address 0x028 to 0x0FF or 0x400 to 0xFFF             1                  None
   Configuration write, a target domain in reset        1                  None
   Status window read, its domain in reset              1                  None
   ===================================================  =================  ==========================

"In reset" means the pclk view in RESET_STATUS. CONTROL targets both fast domains, PERIOD targets clk_spec,
and COHERENCE_MIN to STEP_GAIN target clk_fit. Local reads never fail, so you can poll RESET_STATUS at any
time.

.. table:: Register map

   =======  ==============  ======  =========  ==================================================
   Offset   Name            Access  Domain     Fields (reset value)
   =======  ==============  ======  =========  ==================================================
   0x000    ID              RO      pclk       [31:8] 0x42414C, [7:4] version 1, [3:0] LANES
   0x004    CONTROL         RW      both       [0] enable (0), [1] update_enable (0)
   0x008    PERIOD          RW      clk_spec   [4:0] period_log2 (8), [11:8] shift (1),
                                               [23:16] settle_frames (0)
   0x00C    COHERENCE_MIN   RW      clk_fit    [11:0] coherence_min, Q1.11 (1024)
   0x010    CLOSURE_MAX     RW      clk_fit    [15:0] closure_max, delay units (512)
   0x014    MIN_FRAMES      RW      clk_fit    [19:0] min_frames (1024)
   0x018    STEP_DELAY      RW      clk_fit    [15:0] step_delay (256)
   0x01C    STEP_PHASE      RW      clk_fit    [15:0] step_phase (256)
   0x020    STEP_GAIN       RW      clk_fit    [15:0] step_gain (256)
   0x024    RESET_STATUS    RO      pclk       [0] clk_spec in reset, [1] clk_fit in reset
   0x100    status          RO      clk_spec   64 words from ``bank_control``
   0x200    trim results    RO      clk_fit    64 words from ``trim_fit``
   0x300    solver results  RO      clk_fit    64 words from ``rls_solver``
   =======  ==============  ======  =========  ==================================================

Bits outside the fields read as zero and ignore writes. ``pstrb`` selects the bytes written, and a write
with no strobe bit set changes no field but is otherwise handled like any other write. A write of
``period_log2`` below 4 stores 4, and one above 16 stores 16, so the register always reads back the value
in use. The ID of a five-lane build is 0x42414C15.

Configuration handshake
^^^^^^^^^^^^^^^^^^^^^^^

The configuration registers themselves are the held values. When a write lands, the register file toggles
the domain's request, and the values stay unchanged until the acknowledge returns. In the fast domain the
request passes a two-stage synchronizer on the free clock. In the cycle after its output changes, the
configuration agent loads every field of the domain at once on the gated clock and toggles its
acknowledge, which passes a two-stage synchronizer in pclk. The load cycle is a root gate enable term, so
the gated clock has an edge there.

.. table:: Configuration delivered to the fast domains

   ==========  =======================================================================================
   Domain      Signals
   ==========  =======================================================================================
   clk_spec    cfg_enable, cfg_period_log2[4:0], cfg_shift[3:0], cfg_settle_frames[7:0]
   clk_fit     cfg_update_enable, cfg_coherence_min[11:0], cfg_closure_max[15:0], cfg_min_frames[19:0],
               cfg_step_delay[15:0], cfg_step_phase[15:0], cfg_step_gain[15:0]
   ==========  =======================================================================================

The fast domain loads the new values at its third or fourth clock edge after the pclk edge that ends the
write's first access cycle, and they are visible from that edge on. The handshake stays pending until the
second or third pclk edge after that pclk edge.

A configuration write while the target domain's handshake is pending holds ``pready`` low until the
acknowledge arrives, then writes and sends as usual. A write to CONTROL waits for both domains. The fast
side therefore always loads a complete, stable set, and a write can never meet the fast side while it
loads. Each domain sees the writes in the order in which they completed, and two quick writes to one domain
both take effect, one after the other.

Status read handshake
^^^^^^^^^^^^^^^^^^^^^

A read in a status window holds the word index (``paddr[7:2]``, and for clk_fit the window bit
``paddr[8]``) in pclk and toggles the domain's read request. In the fast domain the request passes a
two-stage synchronizer on the free clock, and in the cycle after its output changes the read agent captures
the owner's ``status_data`` into a holding register on the gated clock and toggles its acknowledge. When
the acknowledge has passed the pclk synchronizer, the register file copies the holding register into
``prdata`` and raises ``pready``.

Each window owner presents ``status_data[31:0]`` as a combinational function of ``status_addr[5:0]``. The
word is taken from the owner's registers in the one clock edge at which the agent captures it. In clk_fit,
``status_addr`` is shared by ``trim_fit`` and ``rls_solver``, and the held window bit selects which owner's
data is captured. What each word holds is given in the owner's section.

Resets and the register file
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A reset of a fast domain clears both halves of that domain's handshakes. Its configuration fields return to
their reset values, and the register file sends its current values again as soon as its view of that reset
ends. A reset of the register file returns every register to its reset value, clears both halves of all
four handshakes, and sends the reset values to both fast domains when it ends. After any reset, every fast
domain therefore holds the register file's values once the resend has been acknowledged.

An access to a register of a domain that is in reset ends with ``pslverr`` and has no effect, including a
read handshake or a waiting write during which the domain enters reset. The pclk view of a fast reset rises
at the first pclk edge after the port falls and falls at the third or fourth pclk edge after the port
rises. An access to that domain whose first access cycle ends at or before the third pclk edge after
``rst_spec_n`` or ``rst_fit_n`` rises therefore ends with ``pslverr``, and one whose first access cycle
ends after the fourth edge proceeds. A configuration write to that domain may then wait for the resend,
and completes normally.

While the register file is in reset, ``pready``, ``pslverr`` and ``prdata`` are low. An access that starts
in the first cycle after ``presetn`` rises is held with ``pready`` low until the register file leaves reset,
at the third or fourth pclk edge after the rise, and then completes normally. A configuration write also
waits for the resend to that domain.
