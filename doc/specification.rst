Band aligner specification
==========================

The band aligner measures how adjacent bands of an eight-band complex digitizer disagree where their
spectra overlap, fits the delay, phase and gain of each overlap, and drives per-band trims to the
fractional-delay filters and mixers. It is one flat block, ``band_aligner``, in ASAP7 at 1.125 GHz,
with 16 accumulator macros (``fakeregfile_128x64``) and one FIFO macro (``fakeregfile_32x46``).

This document is the specification that the RTL, the reference model and the testbench follow. What is
seen at the ports and registers is tabulated in the interface description. The units' bit-level
definitions are given in the unit sections included at the end.

Frame and overlaps
------------------

The spectrum is circular, so eight bands have eight overlaps. Overlap ``o`` lies between band ``o``
(signal ``a`` of the lane data) and band ``(o+1) mod 8`` (signal ``b``). Overlaps 0 to 6 chain every band
to band 0, which is the reference. Overlap 7 closes the loop, and its residual is a quality measure.

The block is built for ``LANES`` bin lanes (a top parameter, 4 or 5). Lane ``L`` carries global bins
``128L`` to ``128L+127``, one bin pair per clk_spec cycle, addressed by the bin index in ``tuser``. A frame
is 128 valid beats on every lane, with ``frame_start`` on the first beat of each lane in the same cycle.
The channelizer may use any bin order, but it must be the same in every frame. A frame holds
``128·LANES`` bins, so each overlap has ``M = 16·LANES`` bins.

For global bin ``g``, the overlap is ``o = g div M`` and the bin within the overlap is ``j = g mod M``.

Data flow
---------

Each lane forms the cross-spectrum ``C = Xa·conj(Xb)`` and both band powers ``Pa`` and ``Pb`` from its
beat, rounds them stochastically, shifts them right by ``shift`` and adds them into 32-bit saturating
accumulators. The accumulators of one period sit in one bank of macros (ping or pong) while the other bank
holds the previous period for conversion. The converter reads the frozen bank in overlap-interleaved
order and turns each bin into phase, coherence weight and log gain ratio with three CORDIC passes. The
words cross to clk_fit through the fit FIFO. The solver runs a weighted recursive least-squares fit per
overlap on one FP32 fused multiply-add, and hands each complete period's results to the trim unit. The trim
unit chains the overlaps into per-band trims, applies the acceptance gates, the step limits and the
last-good rule, and passes a new set to clk_spec, where it is swapped in at a frame boundary.

.. table:: Units

   ==================  ===========  =====================================================================
   Unit                Clock        Function
   ==================  ===========  =====================================================================
   bin lane (×LANES)   clk_spec     Input register, products, stochastic rounding, read-add-write
   bank control        clk_spec     Frame and period timing, ping-pong select, period status
   converter           clk_spec     Circular, hyperbolic and linear CORDIC passes per bin
   fit FIFO            both         32x46 two-clock macro with Gray pointers
   RLS solver          clk_fit      Weighted RLS per overlap on one FP32 fused multiply-add
   trim unit           both         Chaining, gates, step limits, last-good set, hand-off, active trims
   register file       pclk         APB4 slave, configuration, status and result reads
   clock controllers   clk_spec,    On-chip clock controller and root clock gate per fast domain
                       clk_fit
   ==================  ===========  =====================================================================

Periods and trims
-----------------

A period is at least ``2^k`` frames, with ``k = period_log2`` from 4 to 16. It ends at the first frame
boundary after that count at which the conversion of the previous period has finished, so a conversion is
never overrun. A period never lasts longer than the largest of ``2^k`` frames, the fit time and the
conversion time, so for full-scale inputs ``shift`` must be at least ``max(k, 8) − 7`` to avoid
saturation. Saturation is counted and marks the period invalid.

The loop is closed, because the channelizer's bins are taken after the fractional-delay filters and
mixers. Each fit therefore measures the residual error under the set that was active. Every trim swap
increments the set generation in clk_spec, restarts the accumulating period in the same bank, and is
recorded in each period's status word. The new period opens only after a programmed number of frames
(PERIOD.settle_frames), which must cover the delay of the filters, mixers and channelizer, so that no
frame formed under the old set enters it. The trim unit takes the generation that clk_spec returns with
every acknowledge and drops a result measured under any other generation, so every accepted result was
measured wholly under the current set, and an update adds its step-limited residual to that set.

Clocks and modes
----------------

.. table:: Clocks

   ==========  ==========  ============================================================================
   Clock       Period      Domain
   ==========  ==========  ============================================================================
   clk_spec    0.8889 ns   Lanes, accumulator macros (both ports), converter, FIFO write side, active trims
   clk_fit     1.1111 ns   FIFO read side, solver, trim qualification and shadow trims
   pclk        10 ns       Register file
   scan_clk    10 ns       Shift of every chain, capture of the pclk flops
   ==========  ==========  ============================================================================

Each clock may run at any frequency below the one in the table, as long as the clk_fit period stays under
eight clk_spec periods. That bound comes from the fit FIFO, whose read side must be in reset within eight
clk_spec cycles of the write side (converter, "Resets of the FIFO"). The transfer timing, the fit-time
budget and the period bound are stated at the nominal frequencies.

The three functional domains are asynchronous. Every crossing is a synchronizer, a Gray-coded pointer, or
data held stable under a synchronized request and acknowledge. Each is bounded by ``set_max_delay
-ignore_clock_latency`` of one destination period.

.. table:: Modes

   =======  =========  =======  ======================================================================
   Mode     test_mode  scan_en  Clocks
   =======  =========  =======  ======================================================================
   func     0          0        clk_spec, clk_fit, pclk
   shift    1          1        scan_clk to every flop
   capture  1          0        clk_spec and clk_fit as two pulses through their controllers; scan_clk
                                for the pclk flops
   =======  =========  =======  ======================================================================

In capture mode the paths between clk_spec and clk_fit are not captured at speed, because the two
controllers' pulses are not aligned. They keep the functional bound instead of a false path, because a
false path would leave them unbounded. The crossings between scan_clk on the pclk flops and the fast clocks
are bounded the same way.

The clock controllers, root gates, clock mux, resets and the register file are specified in the clocking,
reset and register section. Each fast domain's root gate sits directly below its controller, and its
enable is the OR of registered busy flags, so both fast trees stop while no bins arrive and the solver
waits.

Test
----

Every flop is scan-replaced except the reset synchronizers and the clock controllers' own flops. There are
eight chains, each inside one clock domain and balanced within it, so no lockup latch is needed. No chain
ends on the first stage of a synchronizer. The scan ports are declared in the RTL with ``scan_out`` driven
low, and the flow stitches the chains.

Planned size
------------

The plan estimated 50,000 placed cells. At ``LANES`` 4, the smallest count allowed, the first synthesis
gave 110,254 cells and the frozen RTL gives about 126,000, so the plan is corrected to 126,000 cells.
Neither the function nor the lane count can shrink to meet the estimate. Every ASAP7 flop has only an
inverted output, which adds an inverter to most of the 13,100 flops, and the solver keeps the state
of eight interleaved overlaps in about 5,300 flops. The split by unit is that of the first per-unit
synthesis (run 03).

.. table:: Cells by unit at LANES 4

   ================================  ================  ==========================
   Unit                              Cells             Area (um², macros included)
   ================================  ================  ==========================
   RLS solver                        22,595            3,043
   Each bin lane (four macros)       17,741 to 18,610  3,107 to 3,195
   Converter                         11,762            1,254
   Trim unit, clk_fit side           10,681            1,220
   Trim unit, clk_spec side          2,151             260
   Bank control                      1,887             222
   Register file and handshakes      1,966             250
   ================================  ================  ==========================

Floorplan
---------

The outline is fixed at RTL freeze, from the frozen RTL's synthesis at 52% starting utilization,
which counts standard cells and macros over the core area at the floorplan, before scan replacement,
repair, the clock trees and hold buffers. That synthesis holds 14,861.2 um² of cells and 4,596.5 um²
of macros, 19,457.7 um² in all, so the core needs 37,419 um². At 3:2, with the width rounded up to
four sites and the height to two rows, the core is 158.112 x 237.060 um. The die adds a 2.16 um margin
on every side.

.. table:: Outline

   ======  ==========  ===========  ============  =================
   Item    Width (um)  Height (um)  Area (um²)    Height over width
   ======  ==========  ===========  ============  =================
   Core    158.112     237.060      37,482        1.499
   Die     162.432     241.380      39,208        1.486
   ======  ==========  ===========  ============  =================

The flow takes these numbers as fixed settings, so a later synthesis changes the starting utilization
and not the outline. Scan replacement, repair, the clock trees and hold buffers add about six points,
so the routed layout fills about 58% of the core.

Lanes occupy strips from north to south in lane order (lane 0 north), and their bin ports sit on the west
edge at the lane's height. Inside a lane strip, from west to east, you find the input register, the
``{Ci, Cr}`` ping macro mirrored so that its pins face east, channel A with the cross-product multipliers
and adders, the ``{Ci, Cr}`` pong macro facing west, the ``{Pb, Pa}`` ping macro facing east, channel B
with the power squarers and adders, and the ``{Pb, Pa}`` pong macro facing west. Macros stay upright so
that their M4 pins run in the preferred direction. Nets crossing macros use M5 to M7.

The converter sits east of the lanes at mid-height, with the FIFO macro facing it. The solver fills the
east middle, the shadow trims sit beside it, and the active trim flops line the east edge in band order
(band 0 north) under the ``trim_data`` pins. APB, scan, reset and clock pins are on the south edge. The
clock pins and clock controllers sit at the south edge just east of the lane block, in a small region
kept for them, because the middle of the south edge lies in the last lane's channel. Each root gate sits
at the centre of its domain's sinks, at the end of the trunk, as the clock tree section describes.

Signals and clocks route on M1 to M7. The power grid takes M1, M2 and M5 to M9, and its supply pins are
the M8 and M9 straps (see Power grid under Budgets).

The RTL is frozen from this revision on. A later RTL change needs a reason from a report, a review or a
failing test.

Budgets
-------

.. table:: Timing and power budgets

   =========================  =============================================================================
   Budget                     Value
   =========================  =============================================================================
   Setup uncertainty          3% of each period
   Hold uncertainty           10 ps
   Bin input delay            355 ps, so the lane's input register sits at the west edge
   Trim output delay          400 ps, so the trim flops sit at the east edge
   APB input/output delay     4.0 ns
   Scan data delay            4.0 ns against scan_clk
   Insertion delay            350 ps from each clock port in every mode, by level in the clock tree section
   Skew per domain            80 ps in every mode, macro clock pins included
   SLVT share                 at most 28% of cells
   Idle power                 standard cells at most 15% of full load at the typical corner
   Static IR drop             2% per rail, with 2.5 mW per 128x64 macro and 1 mW for the FIFO
   Fit time                   at most 60% of a 256-frame period (15,700 clk_fit cycles)
   Throughput                 LANES bins per clk_spec cycle, sustained
   =========================  =============================================================================

Figures that rest on the macros' typical-only Liberty are estimates.

Power grid
~~~~~~~~~~

The grid is a mesh from the cell rails up to the pin straps on M9, with VDD and VSS alternating on every
layer. Sign-off feeds each net over its M9 pin straps and loads it with the full-load power at the
typical corner (0.7 V), after adding the macro power of the budget table to the macros' own Liberty
power. A 128x64 macro then draws 8.7 mW (12.4 mA over 8.36 x 33.6 um, 44 uA/um²) and the FIFO 6.3 mW
(9.0 mA over 6.08 x 16.8 um, 88 uA/um²). The standard cells draw 57 mW of the 203 mW in all, which is
2.5 uA/um² on average and 11 uA/um² at most over a 10.8 um square. The macros are therefore the loads
that size the grid above M5.

.. table:: Power grid straps, per net

   ======  ==========  ==========  =============================================  ==========
   Layer   Direction   Width (um)  Pitch (um)                                     Ohm per um
   ======  ==========  ==========  =============================================  ==========
   M1, M2  horizontal  0.018       0.54, followpin rails                          27.9
   M5      vertical    0.12        5.4 over cells, 2.16 over a 128x64 macro,      3.86
                                   1.08 over the FIFO
   M6      horizontal  0.288       2.7                                            1.32
   M7      vertical    0.544       5.4                                            0.737
   M8      horizontal  1.6         5.4                                            0.251
   M9      vertical    1.6         21.6, block pins                               0.251
   ======  ==========  ==========  =============================================  ==========

The technology LEF gives no resistance. The platform's RC values per um at minimum width give 1.268,
0.832, 0.463, 0.380 and 0.401 ohm per square on M1, M2, M5, M6 and M7 (M1 and M2 are listed in
parallel above). M8 and M9 have no value in the kit, and sign-off takes M7's 0.401 ohm per square for
them. A cut is 17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6 and V7, and 6.3 ohm on V8.

A strap that carries a current ``j`` per um and is fed at both ends by straps a pitch ``p`` apart on the
layer above drops ``j·p²·r/8`` at its middle, where ``r`` is its resistance per um. The 12.6 mV budget
(2% of 0.63 V, stricter than 2% of the 0.7 V used by sign-off) is split over the path from a macro's
supply bars to the M9 pins as below. The estimates use the currents above.

.. table:: Static drop budget per net

   ==================================================  ===========  ===========  ==================
   Stage                                               Budget (mV)  FIFO (mV)    128x64 macro (mV)
   ==================================================  ===========  ===========  ==================
   M8 to the nearest M9 pin, with V7 and V8            3.0          1.2          2.2
   M7 between M8 straps, with V6                       2.0          1.7          0.8
   M6 to the nearest M7 strap                          2.0          1.2          0.6
   V5 and M5 between M6 straps                         2.5          1.9          1.9
   Macro bars and V4 (rails and V1 to V4 under cells)  2.0          0.9          0.7
   Margin                                              1.1
   Total                                               12.6         6.9          6.2
   ==================================================  ===========  ===========  ==================

The pitches follow from the largest terms:

- A V5 joint has two cuts (5.9 ohm), and a macro's current divides over the joints where its M5
  straps cross M6. The M6 pitch of 2.7 um gives a 128x64 macro about 50 joints at 0.25 mA each. The
  FIFO needs its M5 straps at 1.08 um to get 35 joints.
- M6 carries a macro's current sideways to the nearest M7 strap. At an M7 pitch of 5.4 um both nets
  have M7 straps over every macro. At 21.6 um, M6 would carry 2.6 mA over 11 um beside the west macro
  column, about 22 mV.
- An M7 strap over a register file carries 8 mA along the macro, and M8 at 5.4 um keeps its drop to
  0.6 mV. M8 runs above the top routing layer, so its density costs no signal tracks.
- M8 carries the current on to the M9 pin straps, one of each net every 21.6 um. The west macro
  column lies 5 to 11 um from the nearest VDD pin strap, and M8 drops about 2 mV there. Denser pin
  straps are not needed, because the 5.4 um M8 pitch spreads a macro's current over six straps.

The strap widths are ones that have passed the decks in the routed layout, with via cut pitches of
0.078 um on V6 and 0.114 um on V7 and V8. M7 allows no width above 0.544 um. A 1.6 um strap on M8 or
M9 needs 1.0 um to its neighbor, and the 2.7 um offset between VDD and VSS on M8 leaves 1.1 um.

The straps take about a quarter of the tracks on M6 and M7. Signals use little of either, and the
placed design routes globally without overflow, with a demand of 8% of the remaining M6 capacity and
under 1% of M7's.

The cells are an easy load by comparison: at 11 uA/um² the path from the rails to M9 drops about
2 mV. The worst cells sit in rows beside a macro's halo, where the core M5 straps stop and the rails
are fed from one side only.

Clock trees
-----------

Each fast domain has a tree of fixed depth, designed from its sink map, with three buffer levels below
the root gate. The clock controller sits at its clock pin on the south edge, behind a port buffer. Its
output, the domain's free clock, runs on one trunk buffer and one trunk wire to the centre of the
domain's sinks, weighted by the registers behind each clock gate (clk_spec near 77, 111 um, clk_fit
near 130, 125 um). The root gate sits at that centre, and a buffer of matched delay beside it starts
the free branch, so that the gated and the free clock leave the centre together.

On each branch, spine buffers at the centre each drive three loads on a net that runs one way. The
loads are taps at the centres of regions of about 320 registers (15 for clk_spec, 20 for clk_fit), cut
in columns by x and then in runs by y. Each tap drives the leaf buffers of clusters of 30 registers,
cut the same way, and each leaf drives its cluster. Every macro clock pin gets a leaf buffer of its own
on the nearest tap of its branch, because the pin loads 25 fF. A clock gate inside a unit takes the
place of one level. A gate with up to five clusters hangs on a spine beside the taps and drives its
leaves, and a larger gate hangs on a spine too and drives taps of its own, one for each region of
about 320 of its registers. A gate whose registers still arrive over 30 ps early moves down to the
nearest tap, and a gate on a spine whose registers arrive over 30 ps late moves up to the root gate if
it lies within 80 um of the centre. The solver's large clk_fit gate, 63 um from the centre, is the one
that moves up. The matched buffer of the free branch is
chosen among six sizes by the arrivals it gives. The trunks and spines route on M6 and M7 at three
times the minimum width and twice the spacing, because the deck forbids an even multiple of the
minimum width on M6.

The register file's small tree is built by the tree builder below the pclk mux. In shift every flop
runs on scan_clk, whose path to the fast domains' flops passes the controllers and the fast trees. Delay
cells on the scan_clk input of the pclk mux align the register file's flops with them in shift, where
their functional outputs into the fast domains' synchronizers would otherwise miss hold. The count is
set from the measured arrivals.

.. table:: Insertion budget by level at SS, clk_spec

   ============================  ==============================  ============  ==============
   Level                         Cell                            Budget (ps)   Estimate (ps)
   ============================  ==============================  ============  ==============
   Port and port buffer          BUFx16f                         35            30
   Mode mux                      AO22x2                          35            32
   Trunk buffer and trunk        BUFx16f, about 150 um           70            67
   Root gate                     ICGx8DC                         45            48
   Spine and its wire            BUFx24, up to 100 um            60            64
   Tap                           BUFx24, 10 to 15 leaves         50            52
   Leaf                          BUFx16f, 30 registers           40            35
   Margin                                                        15
   Total                                                         350           328 mean
   ============================  ==============================  ============  ==============

The estimate comes from the placed tree with wires at the M6 resistance (run 09 before routing), and
the skew budget of 80 ps covers the spread of the region wires and the macro leaves.

Engineering changes
-------------------

The 1.0 RTL and flow scripts stay as they are, and the later releases are built from them. A later change
is a patch to a copy of the sources, and each release has its own sign-off configuration with the same
limits. Release 1.1 edits the 1.0 final database by script (``eco/``, sources under ``build/eco/src``;
the ECO's make rules are in ``eco/layout.mk``, outside the build, and run at commit 8ab3618).
Releases 1.2 and 2.1 are new layouts of their patched copies (``mend/``, sources under ``build/1_2/src``
and ``build/2_1/src``).

Release 1.1: saturating error counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0, LANE_ERRORS and SATURATIONS wrap at 2^32, so after a long fault burst a count can read
small and a broken lane looks clean. In release 1.1 an addition that would carry out of bit 31 leaves the
count at all ones until rst_spec_n. The registers are ``error_events`` and ``saturated_beats`` in bank
control. Their increments are at most 2·LANES and LANES per clk_spec cycle, so both fit in four bits.
PERIODS and RESTARTS still wrap, and nothing else changes.

Logic. Bank control synthesized alone with the frozen synthesis script (``make eco_unit_cones`` at commit 8ab3618) has
357 and 183 cells in the next-state cones of the two counters in 1.0, and 354 and 186 in 1.1. Synthesis
folds the carry out into the adder and the saturation into the last gate of each bit, so a new build
would hardly grow. The ECO cannot rebuild the 1.0 adders without removing about 540 placed cells, so it
keeps them and adds the saturation beside them. With ``n`` the old next value (the 1.0 D net) and ``c``
the count (the inverse of the flop's QN):

- ``high = ~reset & (c[31:4] == all ones)``. With those bits set, the upper bits of the sum are all ones
  without a carry out of the low nibble and all zeros with one, so bits 4 to 31 saturate as
  ``n[i] | high``.
- For the same reason the carry out of bit 31 is ``carry = high & ~n[4]``, and bits 0 to 3 saturate as
  ``n[i] | carry``.
- The 1.0 next-state logic already clears on reset, so the reset enters only ``high``.

.. table:: Cells added for each counter

   =================  =====  =========================================================
   Cell               Count  Function
   =================  =====  =========================================================
   OR4x1              8      a clear bit in each group of four of ``c[31:4]``, and
                             the first four groups together
   OR3x1              2      the last three groups, and ``~high`` for the carry
   NOR3x1             1      ``high``, with the active-high reset
   BUFx4f             1      ``high`` to its 28 loads
   NOR2x1             1      ``carry``, from ``~high`` and ``n[4]``
   OR2x2              32     the saturated next value of each bit
   =================  =====  =========================================================

That is 45 cells for each counter and 90 in all, in LVT like the 1.0 flops. The equivalence with the 1.1
synthesis holds for every four-bit increment, not only for those that the lanes can produce.

Placement. The cells go beside the counters' flops, which bank control places at x = 97 to 111 um and
y = 30 to 50 um, each cell first at the centre of the flops that it serves. The rows there are full, so
the fill within 5 um of each new cell is taken out, and the new cells are placed legally with every 1.0
cell locked. Every removed fill cell that no new cell overlaps or abuts is put back under its own name,
and the fill stage fills the rest, because a fill cell must take the threshold flavour of its
neighbour. The reset is taken from the clk_spec reset tree net whose driver is nearest the counters,
found by walking the tree from ``u_reset_control.spec_reset_reg``.

Timing. Run 13's sign-off slack at the counters' D pins is at least 84.4 ps at SS
(``error_events[29]``, from a lane's ``s0_valid``) and at least 136.2 ps for ``saturated_beats``. Every
bit gains one OR2, about 25 ps at SS with its wire. ``high`` starts at the counters' own flops and
passes five cells, so it arrives far ahead of the adders. The carry starts at ``n[4]`` (118.1 ps in run
13 for ``error_events``) and passes the NOR2 and the OR2, about 50 ps, which leaves about 60 ps on bits 0
to 3. A carry taken from a compare of the low nibble (``n[3:0] < c[3:0]``) would pass five cells from
``n[2]`` and miss setup by about 5 ps, so it is not used.

Hold at FF on these D pins was at least 27.6 ps in run 13. The OR2 only adds delay to the 1.0 paths.
``high`` makes new paths between the counter's own flops (QN through OR4, OR4, NOR3, BUFx4f and OR2 into
D, five cells), which leave about 32 ps of hold on bits 4 to 10. The repair step still runs in every
mode at SS and FF, with the 5 ps margins of the 1.0 ECO, and may size only the new cells and add
buffers.

Routing. The nets to route again are the 64 old next-value nets (their flop pin moves to an OR2), the
56 QN nets of bits 4 to 31 (a new OR4 load), the reset net and the 90 new nets: 211 nets, routed
globally and then in detail with every other wire in place.

Targets. These are the ECO's own, as goals of its sign-off configuration on the figures of the
``frozen`` check. That check compares the cells that have signal pins, so fill cells are not counted in
its figures.

.. table:: ECO targets

   ==============  ======  ==============================================================
   Figure          Limit   Derivation
   ==============  ======  ==============================================================
   cells_moved     0       every 1.0 cell stays where it is
   cells_added     180     twice 90: the new cells, with no repair cells expected
   cells_removed   0       no 1.0 cell with signal pins is removed
   nets_rerouted   430     twice 215: the 211 nets above and a few that the router
                           reroutes around them
   ==============  ======  ==============================================================

Releases 1.2 and 2.1: good-frame count and dropped fits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.2 and 2.1 are releases 1.1 and 2.0 with two mends in one patch (``mend/rtl.patch``), applied
after the patches of the release that they mend.

- ``trim_fit`` loads ``N`` with ``F`` at the decision only when the period gates pass and the update is
  not applied, so an applied update clears ``N`` at cycle ``r+9``, as the decision table states.
- ``rls_solver`` takes the clk_spec reset as seen in clk_fit (``spec_reset_at_fit``) as
  ``partner_reset``. While it is high, a fit whose status word has not been read is dropped, so the solver
  leaves ``busy`` and the clk_fit root gate can close. A flag set at every drop and cleared at every start
  word makes the FP32 words read zero in between (solver, "Status window").

Both mends change next-state logic that synthesis has merged into the cones of the released netlists: the
load of the 20 ``N`` flops now depends on the frame-gate compare, and the solver's word handling feeds
``fitting``, ``busy``, ``PERIODS_DROPPED``, the multiply-add tags and the status window. The released
netlists have no net for the new terms, and the derivative has no ECO flow, so each release is laid out
again by the flow that made the release it mends: 1.2 by the 1.0 scripts as they are, 2.1 by the
derivative's copy of the flow. Their thread counts are pinned at 7 and 8 (``mend/mend.mk``), and ``make
signoff`` builds and signs off both (``make signoff_1_2`` and ``make signoff_2_1`` one at a time). The
tests of both faults are in the testbench patches ``mend/tb.patch`` and ``mend/tb_l5.patch``, and fail
on releases 1.1 and 2.0.

Five-lane derivative
--------------------

The five-lane derivative, planned as release 2.0, is the 1.1 function built at ``LANES`` 5. A frame is
640 bins in 128 cycles, each overlap has ``M`` = 80 bins, and the block holds 21 macros at full size:
four 128x64 accumulator macros in each lane, as in 1.0, and the FIFO macro. Every clock, mode, port
group, register and limit of this specification holds, with the port widths that ``LANES`` sets. The
derivative is a new layout on its own outline, not an ECO. Its RTL is the 1.1 RTL with
``LANES_DEFAULT`` set to 5 (``l5/lanes.patch`` after the 1.1 patches, in ``build/l5/src`` after ``make
l5_source``), and the flow scripts run on it (``make l5_<stage>`` at commit 8ab3618, ``make
2_1_<stage>`` for release 2.1) with the outline below and with the derivative's flow patches in
``l5/flow/`` (section "Flow of the derivative"). Its sign-off limits are those of 1.0 with a ceiling of 288,388 cells, twice its first synthesis's 144,194 cells, a
die area of at most 45,400 um², and an outline of 1.4 to 1.6 in height over width.

Ports and pins
~~~~~~~~~~~~~~

.. table:: Ports sized by LANES

   ==========  ========  =======  =======
   Port        Width     LANES 4  LANES 5
   ==========  ========  =======  =======
   bin_tvalid  LANES     4        5
   bin_tdata   48·LANES  192      240
   bin_tuser   8·LANES   32       40
   ==========  ========  =======  =======

These widths come from the top's port list, and every other port keeps its width, so the block has 783
port bits instead of 726. Each lane has 57 pins (``bin_tvalid``, ``bin_tuser`` and ``bin_tdata``) in its
own strip of the west edge. With ``H`` the core height, a strip is ``S = H/LANES`` high, and the pin
placement spreads the lane's pins over the strip less 2 um at each end, so their pitch is ``(S − 4 um)/57``
on M4 tracks. The trim pins spread over ``H − 2 um``.

.. table:: Pins by edge

   ======  ==========================  ================  ===============================================
   Edge    Pins                        LANES 4           LANES 5
   ======  ==========================  ================  ===============================================
   West    57 per lane                 228 at 0.97 um    285 at ``(H/5 − 4 um)/57``, 0.83 um at H = 255.42
   East    ``trim_data``, strobe       385 at 0.61 um    385 at ``(H − 2 um)/385``, 0.66 um at H = 255.42
   South   APB, clocks, resets, test   113               113
   North   none
   ======  ==========================  ================  ===============================================

A lane strip is 51.08 um high instead of 59.27 um, so the lane pins are about 17 M4 tracks apart instead
of 20. The south pins keep their order. The clock pins sit 4 um east of the lane block, whose east edge
follows from the lane channels. Sized from the synthesized lane 0 at 60% density in a 51.08 um strip,
the channels are about 64 um wide in all. That puts the clock pins near x = 115 um and leaves the APB
pins a pitch of about 0.59 um (0.55 um in 1.0).

Widths that depend on LANES
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every width below is either computed from ``LANES`` or sized for more than five lanes, so none overflows
at LANES 5 and no constant assumes four lanes. The limit column gives the largest value that the field
holds.

.. table:: Counters, indices and sums at LANES 5

   ===============================  ==================================  ========  ==========  ==========
   Quantity                         RTL (unit, signal)                  LANES 4   LANES 5     Limit
   ===============================  ==================================  ========  ==========  ==========
   Global bin ``g``                 converter, ``issue_global[9:0]``    511       639         1,023
   Words per period, ``8·M + 1``    converter, ``issue_count[9:0]``     513       641         1,023
   Bin within overlap ``j``         converter ``issue_bin[6:0]``,       64        80          127
                                    solver ``bin[6:0]`` (``M`` in the
                                    final pass)
   Lane of a word                   converter, ``fetch_lane[2:0]``      3         4           7
   Regressor shift ``s``            solver, ``SLOPE_SHIFT``             6         7           none
   Regressor ``f`` at bin ``M−1``   solver, ``regressor``               63/64     79/128      exact to
                                                                                              127/128
   Weight sum of an overlap         solver, ``weight_sum_ring[19:0]``   131,072   163,840     1,048,575
   Unwrapped phase, magnitude       solver, ``unwrapped_ring[23:0]``    2^21      2,621,440   2^22
   Coherence threshold              trim unit,                          262,080   327,600     1,048,575
                                    ``coherence_threshold[19:0]``
   Error events per cycle           bank control, ``error_increment``   8         10          15
   Saturated beats per cycle        bank control,                       4         5           15
                                    ``saturation_increment``
   Lane flags                       bank control, LANE_FLAGS            [3:0],    [4:0],      8 lanes
                                                                        [11:8]    [12:8]
   Lanes field of ID                register file, ``ID[3:0]``          4         5           15
   Fit time                         solver, ``fit_count[23:0]``         10,856    13,544      16,777,215
   ===============================  ==================================  ========  ==========  ==========

The sums are bounds: the weight sum is at most ``M·2048``, the unwrapped phase moves at most 2^15 per
bin, and the threshold is at most ``4095·M``. The frame checks keep one 8-bit beat counter per lane, and
the accumulators, the lane pipeline and the FIFO do not depend on ``LANES``. The one change that you see
in the results is the regressor scale. ``s`` is the smallest shift with ``M ≤ 2^s``, so at LANES 5 the
delay per bin is DELAY_FIT·2^-7 and the gain slope per bin GAIN_SLOPE_FIT·2^-7. The trims themselves keep
their units, because the final pass scales by the same ``2^-s``. ID reads 0x42414C15.

Fit time, conversion and FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fit must end within 60% of a 256-frame period, 0.6·256·128·0.8889/1.1111 = 15,729 clk_fit cycles,
which the budget rounds to 15,700.

.. table:: Fit time at LANES 5

   ===========================================  ============  ==============  ======================
   Figure                                       clk_fit       Margin to       Derivation
                                                cycles        15,700
   ===========================================  ============  ==============  ======================
   Architecture estimate                        15,360        340 (2.2%)      24 issues for each of
                                                                              640 bins
   LANES 4 measurement scaled by 80/64          13,570        2,130 (13.6%)   10,856·80/64
   RTL schedule, no missing word                13,544        2,156 (13.7%)   168·80 + 104
   ===========================================  ============  ==============  ======================

The architecture's estimate is the largest and leaves the least margin. The RTL issues 21 operations per
bin, not 24, and the 10,856 cycles measured at LANES 4 are exactly 168·64 + 104, so no word was missing
and the schedule scales exactly: the bins take 13,440 cycles and the final pass 104. The bins dominate,
and every missing word would add a round of eight cycles. The figure that the workload test must read
from FIT_TIME at LANES 5 is therefore 13,544 cycles. That is 15.05 us or 132.2 frames, far below 256
frames, so the rule ``shift ≥ max(k, 8) − 7`` still holds. Because the converter waits for the solver,
periods with ``k`` up to 7 last about the fit time, some 133 frames (some 107 frames with ``k`` up to 6
at LANES 4).

The converter offers one word every 18 clk_spec cycles (16.0 ns). The solver reads the eight words of a
bin in the first round of that bin, one per cycle, and issues 20 more rounds before the next, so it
reads eight words every 168 clk_fit cycles (186.7 ns), one per 23.3 ns on average. Neither rate depends on
``LANES``. The FIFO holds 34 words: 32 in the macro, one at its output and one in the output register.
It fills at the difference of the two rates, 19.6 words per us, and is full about 1.7 us into the
conversion, some 110 words in. From then on the converter waits for ``write_ready``, and the occupancy
stays between 26 and 34 words, because the solver takes eight at once and the converter writes them
again within 8·16.0 = 128 ns, before the next bin's round. The solver therefore waits only in bin 0 when
it starts idle, and the FIFO never overflows, because it applies backpressure. At LANES 5 a period gives
641 words instead of 513, which lengthens the time at full occupancy and changes nothing else.

Without backpressure a conversion takes 9 + 18·(8·80 + 3) = 11,583 clk_spec cycles, 10.3 us or 90.5
frames (72.5 frames at LANES 4). At the solver's pace it ends when the FIFO takes the status word, after
the solver has read word 640 − 34 = 606 in the first round of bin 75. That is about 75·168 = 12,600
clk_fit cycles after the start word, 14.0 us or about 124 frames when the solver starts idle (about 97
frames at LANES 4).

Size and outline
~~~~~~~~~~~~~~~~

The derivative's first synthesis (``make l5_synth`` at commit 8ab3618) holds 144,194 standard cells and 21 macros, and
the cell ceiling is twice that figure, as at LANES 4. The 1.1
synthesis at LANES 4 (``make eco_synth`` there) gives 125,867 cells and 14,856.2 um² of cells, within 5 um² of
the frozen 1.0 synthesis, so the fifth lane with its four macros adds 18,327 cells. From synthesis to the
routed layout 1.0 grew from about 126,000 cells to 134,527 (run 13), and the same growth gives the
derivative about 154,000 placed cells, a little over half the ceiling.

.. table:: Cells by unit, synthesis of the 1.1 RTL

   ================================  ================  ================  ================  ================
   Unit                              Cells, LANES 4    Cells, LANES 5    Area, LANES 4     Area, LANES 5
                                                                         (um², macros      (um², macros
                                                                         included)         included)
   ================================  ================  ================  ================  ================
   RLS solver                        22,629            22,616            3,034             3,031
   Each bin lane (four macros)       17,887 to 18,705  17,756 to 18,705  3,141 to 3,222    3,126 to 3,223
   Converter                         11,055            11,280            1,174             1,202
   Trim unit, clk_fit side           13,055            12,598            1,560             1,487
   Trim unit, clk_spec side          2,151             2,151             260               260
   Bank control                      1,880             2,028             226               242
   Register file and handshakes      2,068             2,031             262               258
   Fit FIFO (one macro)              400               400               139               139
   Clocks, resets and top            173               173               25                25
   All units                         125,874           144,205           19,341            22,486
   ================================  ================  ================  ================  ================

The unit figures are those of the synthesis report before the netlist is tidied, with the macros at
their Liberty area. The lanes, the converter's lane multiplexer and bank control's frame checks grow
with ``LANES``. The trim unit differs by 457 cells although only its coherence threshold depends on
``LANES``, and 417 of them are buffers of the mapping (1,403 against 986). The table of "Planned size"
is run 03's synthesis, before the RTL froze.

The outline follows the rule of "Floorplan", with the LEF sizes of the netlist's cells and macros. The
synthesis holds 16,900.8 um² of cells and 5,720.1 um² of macros (20 of 8.36 x 33.6 um and one of
6.08 x 16.8 um), 22,620.9 um² in all, so the core needs 43,502 um² at 52%. At 3:2 the width is
sqrt(43,502/1.5) = 170.297 um, rounded up to 789 groups of four sites, 170.424 um. The height is
43,502/170.424 = 255.257 um, rounded up to 473 pairs of rows, 255.420 um. The die adds 2.16 um on every
side.

.. table:: Outline of the derivative

   ======  ==========  ===========  ============  =================  ===========
   Item    Width (um)  Height (um)  Area (um²)    Height over width  Utilization
   ======  ==========  ===========  ============  =================  ===========
   Core    170.424     255.420      43,530        1.499              51.97%
   Die     174.744     259.740      45,388        1.486
   ======  ==========  ===========  ============  =================  ===========

The die is 16% larger than the 1.0 die (39,208 um²). Its area is the derivative's die-area limit,
rounded up to 45,400 um², and its aspect lies within the goal of 1.4 to 1.6.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the 1.0 floorplan rules with five lane strips. The flow's macro and pin scripts
place everything by query from ``LANES`` and the core, so only the outline is a setting of its own
(``l5/settings.tcl``). The figures below follow from the flow's formulas with the outline above,
before any layout run.

.. table:: Lane strips and macro rows, 1.0 against the derivative

   ===============================  ===============  ==================
   Item                             1.0 (LANES 4)    Derivative
   ===============================  ===============  ==================
   Strip height                     59.27 um         51.08 um
   Macro height, with two halos     35.76 um         35.76 um
   Cell rows between macro rows     23.5 um          15.3 um
   Lane channels A and B            30.7, 25.2 um    35.7, 29.2 um
   East end of the lane block       103.4 um         about 112.5 um
   Clock pins (x)                   106.3 um         about 115 um
   FIFO macro (x)                   120.3 um         about 128 um
   Bin pins per lane, pitch         57, 0.97 um      57, 0.83 um
   ===============================  ===============  ==================

The channels are sized from the lane's own cells at 60% density over the strip height, so the shorter
strip gives wider channels, and the lane block ends about 9 um further east. The converter, the FIFO
macro, the solver and the trims keep the east part of the die, and the strip east of the FIFO is about
5 um wider than in 1.0.

One rule of "Floorplan" differs. The converter is not held at mid-height: it sits east of the lanes
where the global placer puts it, between bank control and the FIFO macro, and only its FIFO-side
registers face the macro. The placer puts the solver, the larger unit and the FIFO's reader, around
the macro, and the converter south of it. Its paths were measured on the derivative's routed layout of run 18
(``scripts/converter_paths.tcl``, worst setup slack at SS and mean distance from start to end):

.. table:: Converter paths, run 18 against 1.0 (run 13's layout)

   =========================  ======================  ======================
   Paths                      1.0, converter at       Derivative, converter
                              mid-height              south of mid-height
   =========================  ======================  ======================
   Lanes to converter         +52.2 ps, 80.9 um       +22.8 ps, 69.8 um
   Converter to FIFO          +458.5 ps, 12.3 um      +500.2 ps, 12.2 um
   FIFO to converter          +216.0 ps, 35.6 um      +160.7 ps, 37.8 um
   Bank control to converter  +374.7 ps, 68.2 um      +432.2 ps, 64.4 um
   FIFO to solver             +63.8 ps, 25.4 um       +44.9 ps, 35.2 um
   =========================  ======================  ======================

The writes into the FIFO keep their length, and every group meets. A fence region that held the
converter in its planned column during global placement stopped the placer (GPL-0305, a diverged step
length), so the rule follows the placement and not the reverse.

Flow of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative runs the 1.0 flow scripts from a copy, and four patches in ``l5/flow/`` change that
copy. Releases 1.0 and 1.1 run the scripts as they are, so their stage keys and results do not move.

.. table:: Flow patches of the derivative

   ======================  ==============================================================================
   Patch                   Change and reason
   ======================  ==============================================================================
   ``synth.patch``         Synthesis keeps a flop for every register bit of the RTL that something reads.
                           ``wreduce`` is kept off the flops, and the bit flops carry ``keep`` through the
                           last ``opt_merge``, so no bit is dropped as a sign extension of the bit below it
                           or merged with a flop of the same input. The rtl proof then pairs every register
                           by name. The netlist has ten flops more than without the patch, one for each
                           bit that run 15's rtl check could not pair.
   ``cts.patch``           A clock gate whose registers land more than 15 ps from the mean of its branch
                           is balanced on the placement estimate: it stays, moves one level up or down, or,
                           if early, goes behind a delay buffer of one of three sizes, whichever lands its
                           registers nearest the mean. A tap level takes about 70 ps, so moving a gate
                           30 to 50 ps early down one level made it as late as it had been early. Each
                           free branch's tap, whose leaves run the height of the west edge, is tried at
                           the centre of its registers, at the centre of its leaves' box and at the point
                           of least greatest distance to its leaves, each with every size of matched
                           buffer, and the pair whose worst register lands nearest the gated mean is kept.
   ``cts_repair.patch``    Every buffer that the setup repair puts on a clock net, from a clock port through
                           the controllers, gates and tree buffers to the register and macro clock pins,
                           is taken out again before the hold repair. The repair had put the clock port's
                           buffer behind a new buffer, with the mode mux, which made every clk_spec sink
                           23 ps later.
   ``eco_vt.patch``        The threshold swaps after the routed ECO find a path's cells by their escaped
                           names. The timer gives names with bare brackets, which the database keeps
                           escaped, so no cell inside a lane (``gen_lane[N]``) could be swapped, and a lane
                           path under the setup or hold margin stayed there.
   ======================  ==============================================================================

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

Both figures are estimates scaled from the 1.0 sign-off (run 13, TT, full load). Every macro draws what
it draws in 1.0, because each lane adds into its own macros at the same rate. The standard-cell power is
scaled by the synthesized cell area, 16,900.8 over 14,856.2 um² (1.138).

.. table:: Power and static drop, estimate

   ==============================  ===============  ===============  ======================================
   Figure                          1.0 (run 13)     Derivative       Basis
   ==============================  ===============  ===============  ======================================
   Macros                          145.4 mW         180.3 mW         20·8.7 + 6.3 mW, with 2.5 mW per
                                                                     128x64 and 1.0 mW for the FIFO added
   Standard cells                  60.2 mW          68.5 mW          60.2 mW·1.138
   Total                           205.6 mW         248.8 mW
   Current at 0.7 V                293.7 mA         355.4 mA         1.21 times 1.0
   Mean over the core              7.8 uA/um²       8.2 uA/um²       43,530 um² against 37,482 um²
   Cells, mean outside macros      2.6 uA/um²       2.6 uA/um²       lane channels at the same density
   128x64 macro, FIFO              44, 88 uA/um²    44, 88 uA/um²    unchanged
   Static drop, VSS and VDD        1.64%, 1.41%     about 1.64%,     local loads unchanged, 1.99% and
                                                    1.41%            1.71% if it grew with the current
   ==============================  ===============  ===============  ======================================

The grid of "Power grid" holds. Its pitches are set by the current per area of the macros and cells,
which does not change, and every stage of the drop budget lies between a macro or a cell row and the
nearest M9 pin strap, at most 10.8 um away. Sign-off feeds every M9 strap over its whole length, so the
taller die (259.74 um against 241.38 um) lengthens no path inside the block. The derivative has eight M9
pin straps of each net (seven VDD and eight VSS in 1.0), which carry about 44 mA each against 42 mA on
VDD and 37 mA on VSS in 1.0. That concerns the chip's grid, not the block's drop.
The lane rows are 17.5 um apart instead of 25.7 um, but each row's current leaves on its own M8 straps.
The static drop is therefore expected near 1.64%. If it grew with the block's current instead, VSS would
reach 1.99%, at the 2% limit, and the chip could add nothing on top, so the derivative's sign-off must
measure it. The macros sit at new offsets to the core straps, so the grid stage's log must also be
checked for vias that it could not build, like the 27 of 1.0.

Clock trees of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees are built by the 1.0 script, which designs each tree from the placed sink map, so their
structure is the same and only the distances change. The clock pins and controllers sit at the south
edge just east of the lane block (about x = 115 um). Each root gate goes to the centre of its domain's
sinks, weighted by the registers behind each clock gate, and the spines fan out from there.

The centres scale with the die. In 1.0, clk_spec's centre lies at 49% of the core width and 47% of its
height, and clk_fit's at 82% and 53%, so the derivative's are expected near (86, 122) um and
(142, 137) um. Each trunk then runs about 152 um (clk_spec) and 161 um (clk_fit) from the controller,
against 140 and 147 um in 1.0. The farthest taps of clk_spec serve lane 0 at the north edge, about
110 um north of the centre, against 98 um in 1.0.

The level budget above holds with a smaller margin. At the wide M6 clock wires a trunk or spine costs
about 0.3 ps per um with its load, so the longer trunk and spines add about 4 ps each, and the
derivative's clk_spec insertion is expected near 318 ps (309.8 ps in 1.0) and its skew near 70 ps
(63.5 ps), against 350 and 80 ps. clk_fit's sinks stay in the east half, so its insertion grows by the
trunk only, to about 279 ps (274.1 ps). The placed design gives the centres and these figures before
the trees are built, and the run record compares them with the built trees.

In run 15 the built centres lay at (85.7, 118.4) um and (140.5, 141.4) um. The final layout has clk_spec
insertion 340.3 ps with 65.0 ps of skew and clk_fit 301.7 ps with 60.1 ps (``make targets``). clk_spec
is 22 ps over the estimate, because the timing repair after the tree buffered the clock port's net and
put the mode mux behind the new buffer (23.3 ps on every sink). Keeping the port nets out of that repair
is left to the derivative's closing work.

1.25 GHz speed grade
--------------------

The speed grade is the 1.1 function at ``LANES`` 4 with clk_spec at 1.25 GHz (800 ps), for converters
that sample each band at 10 GS/s. It is a drop-in for 1.1: the ports, registers and behaviour at the
ports of the interface description hold, counted in clk_spec cycles. clk_fit (900 MHz), pclk and
scan_clk (100 MHz), the modes, the port groups and the clock names are unchanged. The grade is a layout
of its own, signed off as ``band_aligner_1g25``. Its limits are those of 1.0 with clk_spec at 0.8 ns, a
setup uncertainty of 24 ps (3%) and a hold uncertainty of 10 ps, the bin and trim budgets kept at 355 and
400 ps, the assumed macro power scaled with clk_spec (2.8 mW per 128x64 macro, 1.1 mW for the FIFO), a
fit time of at most 14,150 clk_fit cycles and the outline's aspect of 1.4 to 1.6. The testbench is the
1.1 testbench, run at ``+period_ns=0.8``.

Its sources are the 1.1 sources with the mend of releases 1.2 and 2.1 (``make 1g25_source`` writes them
to ``build/1g25/src``, with the period of clk_spec set to 0.8 ns in the copy's design file), its mode constraints are the 1.0 files with
the clk_spec period, uncertainty and bounds of the grade (``1g25/constraints.patch``), and ``make
1g25_<stage>`` runs the flow on them with the patches and settings of section "Flow of the grade".

Paths at 800 ps on the 1.1 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan starts from 1.1's final database timed, without change, under the grade's constraints at SS
with its extraction (``make 1g25_measure``, run 21). 1,810 clk_spec endpoints fail in the functional
mode, with a total negative slack of −70.6 ns, and the capture mode fails on the same endpoints by the
same amounts. clk_fit, pclk and every crossing keep their 1.1 slack. The skew column is the capture
register's early clock arrival less the launch register's late arrival on the worst path, derates
included and before the common-path credit (13 to 20 ps).

.. table:: Failing clk_spec endpoints on the 1.1 layout at 800 ps, SS, functional mode

   =========================  ================================  =====  =========  ========  =========
   Unit                       Class                             Count  Worst      TNS       Skew
                                                                       (ps)       (ns)      (ps)
   =========================  ================================  =====  =========  ========  =========
   Lanes 0 to 3               lane products and rounding        1,060  −80.9      −48.9     −33 to −71
   Converter                  CORDIC stages                     172    −79.0      −8.0      −52.2
   Lanes 0 to 3               accumulator add and saturate      331    −76.9      −7.5      −35 to −67
   Converter                  fetch, divide and gate enables    110    −76.5      −3.9      −46.7
   Bank control               frame and error checks            27     −47.3      −0.4      −97.8
   Lanes 0 to 3               macro read address                108    −45.6      −1.9      −26 to −66
   Lane 0                     lane error                        1      −35.4      −0.04     −75.9
   Root gate of clk_spec      gate enable                       1      −33.7      −0.03     −200.9
   Trim unit, clk_spec side   frame-boundary swap               0      none
   Fit FIFO                   write                             0      none
   =========================  ================================  =====  =========  ========  =========

The 1.0 constraints bound every path from clk_spec into clk_fit by one clk_spec period less 80 ps,
which the FIFO's Gray write pointer needs because it changes once per clk_spec cycle. At 720 ps that
bound failed 223 more endpoints on the 1.1 layout, the worst (−63.0 ps) from the trim set's generation
(``u_trim_spec.generation``) into ``u_trim_fit.previous_band``. The generation is held data, stable from
its acknowledge to the next swap. The grade keeps 720 ps for the pointer's flops alone and bounds the other
paths into clk_fit by one clk_fit period, as every other crossing is bounded by a period of its
capturing clock. With that, no path outside clk_spec fails.

Three facts set the plan. The worst classes all miss by 75 to 81 ps, which is the period's 88.9 ps less
1.1's own margin, so no unit stands out. On every worst path the capture clock arrives early: the lanes'
product registers hang on the gated branch and are clocked 33 to 71 ps (20 to 58 ps after the credit)
before the input data registers that launch into them, which hang on the free branch behind the
``bin_tvalid`` gate. And the layout uses SLVT for 6.7% of its cells against 28% allowed. The worst
product path has 22 logic levels of LVT and RVT cells between 290 and 1,071 ps.

Budgets and changes by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clk_spec path has 800 − 24 ps less the capture register's setup and the ECO's 10 ps margin. Clocks
at equal nominal arrival still differ by about 13 ps at SS, because the launch clock takes the late
derate and the capture clock the early one, less the common-path credit. A product path with 26 ps of
setup therefore has about 727 ps of data at zero nominal skew, where 1.1's worst took 773 to 810 ps.
The tree gives back what it spent: 20 to 58 ps on the product paths, but only 4 to 20 ps on the worst
accumulator, CORDIC and fetch paths, whose data must lose 57 to 79 ps (7 to 10%) by sizing and
threshold alone.

The grade makes no RTL change unless the trial placement shows that sizing and the threshold flavours
cannot close a class. The trial is judged at SS with ideal clocks after the placement's repair, against
about 5% of the period (−40 ps). A class far beyond that, or a repair that needs more than 20% SLVT,
gets an RTL patch before the tree: a registered decode of the iteration controls for the CORDIC and
fetch paths, and a split of the product stage for the lanes, which adds a cycle before the read and
keeps the read-to-write spacing. The trial (run 22) ended at −42.2 ps over 650 clk_spec endpoints with
SLVT at 2.7%, the repair stopped by its iteration cap, and no class stood out: the lanes' product paths
from the input data registers at −28.6 to −42.2 ps and the circular CORDIC at −30.6 ps. No RTL patch
was made.

.. table:: Budget and change by unit at 800 ps

   =========================  ==============================  ==================================================
   Class                      Budget                          Change
   =========================  ==============================  ==================================================
   Lane products              about 727 ps of data at zero    Gated taps balanced to the gated mean, the free
                              nominal skew (773 to 810 ps     branch's taps placed by its worst register,
                              on 1.1)                         SLVT on the product cones by the repair
   Accumulator add            same (799 to 817 ps on 1.1)     SLVT and sizing on the add and saturation
   CORDIC stages              same                            Synthesis at 800 ps, the repair's buffering of the
                                                              iteration counter's fan-out, SLVT
   Converter fetch, gates     same                            Same as the CORDIC stages
   Bank control, lane error   same                            Tree balance (launch on the free branch), sizing
   Macro read address         776 ps less the macro's setup   Sizing of the address drivers
   Root gate enable           493 ps after the launch clock   Sizing and SLVT of the enable's OR, placed near
                              (537 ps on 1.1)                 the gate; its launch taps are not delayed
   Trim swap, FIFO write      as 1.1                          None
   =========================  ==============================  ==================================================

The root gate's enable is timed against the nearly unbuffered clock at the gate, 201 ps ahead of the
registers that launch the busy flags. With the gate's 92.5 ps setup, the uncertainty and the common-path
credit, the OR of the flags has 502.8 ps, 492.8 ps with the margin. On 1.1 it took 536.5 ps, 184 ps of
it in a BUFx2 with 14 loads, an OR5x1 and a NAND2x2, so the logic must lose about 44 ps, by sizing and
SLVT. The gate's setup comes from its 92 ps clock slew and moves by at most 2 ps with the enable's slew.
A delay on a launching register's tap comes straight off this budget, so the tree's tap step leaves the
taps of the enable's registers as they are.

Threshold flavours and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SLVT goes to the cells of failing paths only, through the repair after placement and the tree and
through the routed ECO. On 1.1's layout at 800 ps, 57,505 combinational cells lie on failing paths and
49,784 of them are not SLVT, so swapping them all would take the share to 43%. The repair swaps only
the cells that it needs, and the plan keeps the share under 20% of cells (about 27,000), which leaves
8% of the limit for the ECO. The trial placement needed 2.7% (run 22). An SLVT inverter leaks 5.06 nW at TT against 0.49 nW for LVT and 0.05 nW for RVT,
so 27,000 SLVT cells of a few times an inverter's size add some 0.3 mW of leakage to every state. On
1.1's idle figure (0.928 of 60.235 mW) that is about 2% idle to full against 15%. These are estimates
from the kit's Liberty.

Clock trees of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The tree is the 1.0 tree with the derivative's gate balancing, the free-tap choice of the derivative's
third version, and one more step. The third version chooses the matched buffer as 1.0 does and then
tries each free tap's place, size and a delay buffer for its worst register. On the derivative it gave
17.5 ps more setup after the tree's repair than the released tree, and its routed ECO resized 200 cells
against 1,831. The new step delays each gated tap whose registers land more than 15 ps before the gated
mean, with one of three buffers at its input, whichever lands them nearest the mean. It aims at the
product paths above, whose capture registers sit on early gated taps.

The trees' figures are reported after the tree's repair, global routing and the final layout. 1.1 has
clk_spec insertion 309.8 ps with 63.5 ps of skew, against 350 and 80 ps, and the grade's outline is
within 0.5% of 1.0's, so the trunks and spines keep their lengths. The delay buffers on early taps
raise no maximum, so insertion is expected near 1.1's and skew lower. In run 22 clk_spec's tree
spans 252.4 to 294.0 ps after global routing (41.6 ps of skew), clk_fit's 233.2 to 264.9 ps.

Capture, scan and resets at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock controller counts the edges of its own PLL clock after the fall of ``scan_en``, so the
capture timing of the test integration guide holds in periods. For clk_spec at T = 0.8 ns the first
pulse rises 2.4 to 3.2 ns after the fall and the last one ends within 4.4 ns (5.2 ns if the first
synchronizer stage resolves late), against 2.67 to 3.56 and 4.89 ns at 888.9 ps. The rules for the test
controller are set by the slower PLL clock, clk_fit, and by ``scan_clk``, which do not change: the
capture window of 8.9 ns, the 3.33 ns of running clocks before the fall and the 500 ps spacing of
``scan_en`` from ``scan_clk``. The first clk_spec pulse comes 2.4 ns after the fall at the earliest,
well after the ``scan_en`` tree's insertion (0.82 ns at SS in 1.0). The capture checks run at the
800 ps PLL period, at zero delay and with the final layout's SDF at SS and FF. The minimum reset
lengths are counted in cycles of each domain's clock, so clk_spec's is shorter in time.

Fit time
~~~~~~~~

The limit is 60% of a 256-frame period, 0.6·256·128·0.8/1.1111 = 14,155 clk_fit cycles, rounded down
to 14,150. The solver sets the fit time, and its schedule is counted in clk_fit cycles: 10,856 at
``LANES`` 4 (168 cycles for each of 64 bins and 104 for the final pass). The converter offers a word
every 18 clk_spec cycles, 14.4 ns at 800 ps against the solver's one per 23.3 ns, so the FIFO still
fills and the solver never waits after bin 0. The bench reads 10,856 cycles at 800 ps, 23% under the
limit.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

Both figures are estimates scaled from the 1.0 sign-off (run 13, TT, full load). A 128x64 macro's own
Liberty power comes from its clock pins, which run on clk_spec, and grows by 1.111. The FIFO's write
clock is clk_spec and its read clock clk_fit, so its own power grows by about 1.056. The clk_spec units
hold about 67% of the cells, and their power grows by 1.111.

.. table:: Power and static drop of the grade, estimate

   ==============================  ===============  ===============  ======================================
   Figure                          1.0 (run 13)     Grade            Basis
   ==============================  ===============  ===============  ======================================
   128x64 macro                    8.7 mW           9.7 mW           6.2 mW·1.111 + 2.8 mW
   FIFO                            6.3 mW           6.7 mW           5.3 mW·1.056 + 1.1 mW
   Macros                          145.4 mW         161.9 mW         16 of 9.7 mW and the FIFO
   Standard cells                  60.2 mW          65.0 mW          60.2 mW·(0.67·1.111 + 0.33), with
                                                                     0.3 mW of SLVT leakage
   Total                           205.6 mW         226.9 mW
   Static drop, VSS and VDD        1.64%, 1.41%     about 1.83%,     the local load of a 128x64 macro,
                                                    1.57%            9.7 over 8.7 mW
   ==============================  ===============  ===============  ======================================

The macros size the grid, and each one's current grows by 11.5%, so the drop at the worst macro grows
about as much, to about 1.83% of the 0.7 V at which sign-off measures it. That is 12.8 mV, within the
limit of 2% that sign-off applies but 0.2 mV over the 12.6 mV that "Power grid" budgets (2% of 0.63 V).
The grid of "Power grid" is kept for the first pass, the sign-off figure decides, and a drop over
12.6 mV is closed in the grade's closing work with M7 straps at half pitch over the macro columns.

Size and outline
~~~~~~~~~~~~~~~~

The grade's first synthesis (``make 1g25_synth``, run 21) holds 125,467 standard cells and 17 macros,
400 cells fewer than the 1.1 synthesis at 888.9 ps (125,867). Each lane is within 4% of its 1.1 size.

.. table:: Cells by unit, the grade's first synthesis

   ================================  ================  ==========================
   Unit                              Cells             Area (um², macros included)
   ================================  ================  ==========================
   RLS solver                        22,733            3,040
   Each bin lane (four macros)       17,974 to 18,047  3,137 to 3,152
   Converter                         11,154            1,180
   Trim unit, clk_fit side           12,863            1,520
   Trim unit, clk_spec side          2,151             260
   Bank control                      1,880             226
   Register file and handshakes      2,068             262
   Fit FIFO (one macro)              412               141
   Clocks, resets and top            173               25
   All units                         125,457           19,251
   ================================  ================  ==========================

The outline follows the rule of "Floorplan", with the LEF sizes of the netlist's cells and macros. The
synthesis holds 14,765.3 um² of cells and 4,596.5 um² of macros, 19,361.8 um² in all, so the core needs
37,234 um² at 52%. At 3:2 the width is sqrt(37,234/1.5) = 157.552 um, rounded up to 730 groups of four
sites, 157.680 um. The height is 37,234/157.680 = 236.138 um, rounded up to 438 pairs of rows, 236.520
um. The die adds 2.16 um on every side.

.. table:: Outline of the grade

   ======  ==========  ===========  ============  =================  ===========
   Item    Width (um)  Height (um)  Area (um²)    Height over width  Utilization
   ======  ==========  ===========  ============  =================  ===========
   Core    157.680     236.520      37,294        1.500              51.92%
   Die     162.000     240.840      39,016        1.487
   ======  ==========  ===========  ============  =================  ===========

The cell ceiling of the limits stays at 250,000, just under twice this synthesis (250,934). The die
area joins the limits at the grade's RTL freeze.

Grid vias of the grade
~~~~~~~~~~~~~~~~~~~~~~

1.0, 1.1 and 2.0 leave 27 grid vias unbuilt (PDN-0110), which their routing reports count as router
violations. In 1.0, sixteen lie where the top edge of lane 2's four macros ends inside an M6 core strap
and leaves the macros' M5 straps 26 nm of overlap, too little for a via. Eleven lie where the FIFO's
last M5 strap pair straddles the east end of its M4 supply bars. The grade's macro placement moves each macro by
whole M4 pin pitches (0.048 um), nearest first, until neither of its edges ends inside an M6 strap, and
the FIFO's M5 straps start at 0.78 um instead of 0.6 um, so that each pair lies wholly on the bars or
wholly beyond their ends. With those two rules alone, the grid stage removed eight VDD via stacks from
M2 to M5 (PDN-0195) one rail row above lane 2's macros: the core M5 straps stop 0.05 um beyond a
macro's halo, and there the first rail lay 66 nm beyond it, so the strap covered the rail by 7 nm. The
placement therefore also keeps the first rail row beyond each halo edge outside 35 to 85 nm of it.
The grid log then has no PDN-0110 or PDN-0195 warning (run 21), and the grade's make fails its grid
stage on either.

ECO margins of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The routed ECO repairs setup and hold to a margin and stops, and the threshold swaps after it work to
the same margins. The flow's extraction and the sign-off command's agree within 0.1 ps (run 19: the
swap stage's +5.0 ps against sign-off's +5.007 ps), so the margin does not cover a difference between
them. It covers what neither models and a chip team's timing will add: coupling between neighbouring
wires, and the macros' typical-only view beyond its 10% derate. Neither is measured here. The grade
keeps 10 ps of setup margin (1.25% of the period, about the delay of one loaded gate at SS) and 8 ps of
hold margin, which stays under the 10 ps to which the tree's repair already holds the placed design,
so that the routed hold repair adds few buffers. The threshold swaps hold the setup margin and stop
2 ps short of the hold margin, since sign-off chooses each port budget's reference register in a session
of one corner. The grade's sign-off margins are the figures of its run, stated in the README.

Flow of the grade
~~~~~~~~~~~~~~~~~

The grade runs the 1.0 flow scripts from a copy, with the derivative's four patches (section "Flow of
the derivative") and then the grade's own, and with its settings appended to the copy of
``flow/settings.tcl``.

.. table:: Flow patches and settings of the grade, in the order applied

   ===============================  ==========================================================================
   Patch or setting                 Change and reason
   ===============================  ==========================================================================
   ``l5/flow/*.patch``              The derivative's read-bit flops in synthesis, gate balancing in the tree,
                                    repair buffers taken off clock nets, threshold swaps that reach lane cells
   ``constraints_dir.patch``        The stages that read a mode's constraints read them from the grade's
                                    copy (``CONSTRAINTS_DIR``) instead of ``constraints/``
   ``cts_free_tap.patch``           The third free-tap version of the derivative (section "Clock trees of the
                                    grade")
   ``cts_gated_taps.patch``         Gated taps that land over 15 ps early get a delay buffer at their input
   ``eco_margins.patch``            The routed ECO and the threshold swaps take their margins from the
                                    settings
   ``grid_vias.patch``              Macros placed clear of the M6 straps' edges, and the macro straps' offsets
                                    from the settings
   ``1g25/settings.tcl``            The outline, the strap offsets and the ECO margins
   ===============================  ==========================================================================

The check scripts run from a copy with ``1g25/scripts/pll_period.patch``, which sets clk_spec's PLL
period in the capture simulations to 800 ps. The flow runs at eight threads.

Unit sections
-------------

.. include:: units/lane.rst

.. include:: units/converter.rst

.. include:: units/solver.rst

.. include:: units/trim.rst

.. include:: units/infra.rst
