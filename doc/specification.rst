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
never overrun. A period never lasts longer than the larger of ``2^k`` frames and the fit time, so for
full-scale inputs ``shift`` must be at least ``max(k, 8) − 7`` to avoid saturation. Saturation is counted
and marks the period invalid.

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

   =========================  ===================================================================
   Budget                     Value
   =========================  ===================================================================
   Setup uncertainty          3% of each period
   Hold uncertainty           10 ps
   Bin input delay            355 ps, so the lane's input register sits at the west edge
   Trim output delay          400 ps, so the trim flops sit at the east edge
   APB input/output delay     4.0 ns
   Scan data delay            4.0 ns against scan_clk
   Insertion delay            350 ps from each clock port, by level in the clock tree section
   Skew per domain            80 ps, macro clock pins included
   SLVT share                 at most 28% of cells
   Idle power                 standard cells at most 15% of full load at the typical corner
   Static IR drop             2% per rail, with 2.5 mW per 128x64 macro and 1 mW for the FIFO
   Fit time                   at most 60% of a 256-frame period (15,700 clk_fit cycles)
   Throughput                 LANES bins per clk_spec cycle, sustained
   =========================  ===================================================================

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

A change after release 1.0 is made on the 1.0 layout, not by a new build. The 1.0 RTL and flow scripts
stay as they are, so that ``make`` rebuilds the 1.0 database, and the change is a patch to a copy of the
sources (``eco/*.patch``, applied under ``build/eco/src``) with a script that edits the 1.0 final
database (``eco/``). Each release has its own sign-off configuration with the same limits.

Release 1.1: saturating error counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0, LANE_ERRORS and SATURATIONS wrap at 2^32, so after a long fault burst a count can read
small and a broken lane looks clean. In release 1.1 an addition that would carry out of bit 31 leaves the
count at all ones until rst_spec_n. The registers are ``error_events`` and ``saturated_beats`` in bank
control. Their increments are at most 2·LANES and LANES per clk_spec cycle, so both fit in four bits.
PERIODS and RESTARTS still wrap, and nothing else changes.

Logic. Bank control synthesized alone with the frozen synthesis script (``make eco_unit_cones``) has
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

Unit sections
-------------

.. include:: units/lane.rst

.. include:: units/converter.rst

.. include:: units/solver.rst

.. include:: units/trim.rst

.. include:: units/infra.rst
