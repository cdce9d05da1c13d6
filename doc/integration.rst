Band aligner integration
========================

``band_aligner`` is one hard block in ASAP7, instantiated once on the chip. It takes four bin lanes
from the channelizer on its west edge, drives the 384-bit trim bus to the fractional-delay filters and
mixers from its east edge, and has its APB4 port, resets, clocks and test pins on the south edge. It
runs on three asynchronous clocks (clk_spec at 1.125 GHz, clk_fit at 900 MHz and pclk at 100 MHz) and
on ``scan_clk`` in test. The figures below are those of run 13 (commit 1504402), taken from its final
database after the routed ECO. That layout passes the full sign-off command (section "Sign-off").

Release 1.1
-----------

Release 1.1 is release 1.0 with saturating LANE_ERRORS and SATURATIONS, made as an ECO on the 1.0
layout (specification, section "Engineering changes"). Ports, pins, outline, clock trees and the
placement of every 1.0 cell are unchanged, so the abstract, the port timing and the test structures of
this guide hold for both releases. The ECO adds 90 cells beside the two counters in bank control and
routes 233 nets again. ``make eco_handoff`` (at commit 8ab3618) writes the 1.1 views to
``build/eco/handoff/`` with their own manifest, in the same form as the 1.0 views below. The register change is described in the interface
description (sections "Bin lanes" and "Register map"). The figures of this guide are those of run 13
(release 1.0). Run 14 gives release 1.1 the same worst setup and hold slack at sign-off.

Release 2.0, the five-lane derivative, is a layout of its own with five bin lanes. Its views, pins,
clocks, power and sign-off are in section "Five-lane derivative (release 2.0)".

Releases 1.2 and 2.1
--------------------

Releases 1.2 and 2.1 are releases 1.1 and 2.0 with two mends (specification, section "Releases 1.2 and
2.1"). GOOD_FRAMES reads zero after an applied update. After a clk_spec reset cuts a fit, the solver
drops it as soon as it sees the reset, so SOLVER_STATE bits 0 and 1 fall and clk_fit's root gate can
close, and its FP32 words read zero until the next start word (interface description, sections
"Register map" and "Resets"). Ports, pins, outline, registers, modes, constraints and the test protocol
are those of 1.1 and 2.0, so the other sections of this guide hold for them as written. Each is a new
layout by the flow of the release that it mends, so the figures below replace those of 1.1 and 2.0 where
they differ. ``make signoff`` builds both and signs them off, and its chains ``make signoff_1_2`` and
``make signoff_2_1`` write the hand-off views to ``build/1_2/handoff/`` and ``build/2_1/handoff/``, each
with its own manifest, in the form of section "Hand-off views".

.. table:: Layout figures of releases 1.2 and 2.1 (runs 23 and 25, SS unless stated)

   ================================  ===================================  ===================================
   Figure                            1.2                                  2.1
   ================================  ===================================  ===================================
   Standard cells, SLVT share        135,614, 5.8%                        157,946, 8.2%
   Insertion, func, max              clk_spec 344.0, clk_fit 278.7,       clk_spec 307.0, clk_fit 288.6,
                                     pclk 146.2 ps                        pclk 127.7 ps
   Insertion, shift, max             clk_spec 322.5, clk_fit 286.2,       clk_spec 315.6, clk_fit 296.8,
                                     pclk 192.1 ps (scan_clk)             pclk 262.3 ps (scan_clk)
   Insertion, capture, max           clk_spec 348.8, clk_fit 313.0,       clk_spec 340.3, clk_fit 322.9,
                                     pclk 192.1 ps (scan_clk)             pclk 262.3 ps (scan_clk)
   Skew, every mode                  64.1, 40.6, 11.3 ps                  61.5, 44.8, 6.9 ps
   Setup, hold at sign-off           +4.849 ps, +4.94 ps                  +5.096 ps, +4.709 ps
   Power, full load, TT              205.40 mW, estimate                  251.45 mW, estimate
   Idle-to-full standard cells, TT   1.5%, estimate                       1.5%, estimate
   Static IR drop                    VDD 1.34%, VSS 1.31%, estimate       VDD 1.57%, VSS 1.09%, estimate
   ================================  ===================================  ===================================

The mean clock arrival that the hand-off constraints state follows each layout's tree, so the SDC of
each release must be read with its own views. 1.2's clk_spec tree is about 30 ps later than 1.0's (the
hand-off's mean arrival in func at SS is 280.2 ps, against 249.6 ps), from a repair buffer on the clk_spec
port net ahead of the controller's mode mux.

Hand-off views
--------------

``make handoff`` collects the views in ``build/flow/handoff/`` and writes ``MANIFEST.txt`` there, which
names the script that wrote each file, its size and checksum, the commit of the checkout and the key of
every flow stage.

.. table:: Hand-off views

   ============================  ==========================================================================
   File                          Content
   ============================  ==========================================================================
   band_aligner.gds              Layout, with the kit's cell layouts merged
   band_aligner.lef              Abstract: pins on M4, M5, M8 and M9, and an obstruction on every layer
   band_aligner_ss.lib           Timing model of the functional mode at SS (0.63 V, 100 C)
   band_aligner_tt.lib           The same at TT (0.70 V, 25 C)
   band_aligner_ff.lib           The same at FF (0.77 V, 0 C)
   band_aligner.v                Final netlist without the physical-only cells (fill and tap)
   band_aligner_physical.v       Final netlist with every cell and the supply pins
   band_aligner_ss.spef          Extracted parasitics. The kit has one set of RC rules, so the SS, TT and
   band_aligner_tt.spef          FF files hold the same extraction
   band_aligner_ff.spef
   band_aligner_func.sdc         Constraints of the functional mode
   band_aligner_shift.sdc        Constraints of scan shift
   band_aligner_capture.sdc      Constraints of at-speed capture
   ============================  ==========================================================================

The Liberty views were written from the functional SDC, one corner in each session, with the drivers of
the input ports removed, so your own drivers add their delay. The SDC files read in any timer without
other files, and their port delays are explained in section "Hand-off constraints".

Outline and pins
----------------

The abstract is 162.432 um wide and 241.38 um high, with the core 2.16 um inside each edge. Every layer
from M1 to M9 is obstructed from (0, 0) to (162.432, 239.243) um, so nothing can be routed over the
block. Signal pins are rectangles on the die edge, 0.192 x 0.024 um on M4 at the west and east edges and
0.024 x 0.192 um on M5 at the south edge. The north edge has no pins.

.. table:: Pin map by edge (pin centres in um)

   ======  =====  =====================================================  ===============================
   Edge    Layer  Pins, in order from north or from west                 Position
   ======  =====  =====================================================  ===============================
   West    M4     Lane 0: ``bin_tvalid[0]``, ``bin_tuser[7:0]``,         y = 236.748 to 182.460
                  ``bin_tdata[47:0]``
   West    M4     Lane 1, in the same order                              y = 177.468 to 123.180
   West    M4     Lane 2                                                 y = 118.188 to 63.900
   West    M4     Lane 3                                                 y = 58.956 to 4.668
   East    M4     Band 0 to band 3: ``trim_data[47:0]`` to               y = 237.900 to 121.308
                  ``trim_data[191:144]``, each band's high bit north
   East    M4     ``trim_strobe``                                        y = 120.684
   East    M4     Band 4 to band 7: ``trim_data[383:192]``               y = 120.060 to 3.468
   South   M5     ``rst_spec_n``, ``rst_fit_n``, ``presetn``,            x = 81.324 to 85.164
                  ``test_mode``, ``scan_en``
   South   M5     ``scan_in[7:0]``, then ``scan_out[7:0]``, high bit      x = 86.124 to 100.524
                  west
   South   M5     ``clk_spec``, ``clk_fit``, ``pclk``, ``scan_clk``      x = 103.404, 105.324, 107.244,
                                                                         109.164
   South   M5     ``apb_psel``, ``apb_penable``, ``apb_pwrite``,         x = 111.084 to 158.748
                  ``apb_pready``, ``apb_pslverr``, ``apb_paddr[11:0]``,
                  ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``,
                  ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``
   Inside  M9     ``VDD`` and ``VSS`` straps, north to south             See "Supply"
   Inside  M8     ``VDD`` and ``VSS`` straps, west to east               See "Supply"
   ======  =====  =====================================================  ===============================

Each lane's 57 pins lie within its own strip at a pitch of about 0.97 um, and the trim pins at a pitch
of about 0.61 um, each pin on an M4 track. The bin lanes must come from the channelizer in lane order, lane 0 north, and the trim
bands go to the filters and mixers in band order, band 0 north.

Clocks
------

.. table:: Clocks

   ========  ==========  ===============  ==============  ==========================================
   Clock     Period      Setup            Hold            Domain
                         uncertainty      uncertainty
   ========  ==========  ===============  ==============  ==========================================
   clk_spec  0.8889 ns   26.7 ps          10 ps           Lanes, accumulators, converter, active trims
   clk_fit   1.1111 ns   33.4 ps          10 ps           Solver, trim qualification, shadow trims
   pclk      10 ns       300 ps           10 ps           Register file
   scan_clk  10 ns       300 ps           10 ps           Every flop in shift, pclk flops in capture
   ========  ==========  ===============  ==============  ==========================================

The three functional clocks are asynchronous to each other, and every crossing is inside the block. Each
fast clock port drives one port buffer at its pin (``clock_port_spec`` and ``clock_port_fit``,
BUFx16f_ASAP7_75t_SL), which feeds the clock controller. With the extracted wires of run 13, the input
capacitance at SS is 1.9 to 2.5 fF on ``clk_spec`` and ``clk_fit``, 6.8 fF on ``pclk`` and 7.5 to 8.0 fF
on ``scan_clk``. The ``pclk`` port drives the pclk mux directly, through 6.3 fF of wire. The timing views
of run 13 were written from its final database, but the clock paths in their Liberty files were not
measured for this guide. The measured insertion of each tree is tabulated in "Band aligner test
integration" (section "Clock insertion").

Port timing by mode
-------------------

Every input and output delay counts from the mean clock arrival at the block's registers. An input delay of 355 ps
therefore means that the data must be stable at the pin from 355 ps after the clock edge, as the block's
registers see it on average, until the next such edge. An output delay of 400 ps means that the block
drives each new value at least 400 ps before the next mean edge, and the minimum of 0 that it holds the
old value until that edge. In run 13 the mean arrival at SS is 249.6 ps for clk_spec and 138.3 ps for
pclk. Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 10 fF in every mode.

.. table:: Port budgets (max / min delay)

   ==============================  ====================  ====================  ====================
   Ports                           func                  shift                 capture
   ==============================  ====================  ====================  ====================
   ``bin_*`` in                    clk_spec,             bounded by 10 ns to   clk_spec,
                                   355 ps / 0            scan_clk, no hold     355 ps / 0
   ``trim_*`` out                  clk_spec,             bounded by 10 ns      clk_spec,
                                   400 ps / 0            from scan_clk         400 ps / 0
   APB inputs                      pclk, 4.0 ns / 0      bounded by 10 ns to   scan_clk, 4.0 ns / 0
                                                         scan_clk, no hold
   APB outputs                     pclk, 4.0 ns / 0      bounded by 10 ns      scan_clk, 4.0 ns / 0
                                                         from scan_clk
   ``scan_in[7:0]``                scan_clk port,        scan_clk,             scan_clk, 4.0 ns / 0,
                                   4.0 ns / 0, and 10    4.0 ns / 0            and 10 ns to the fast
                                   ns to the functional                        clocks
                                   clocks, no hold
   ``scan_out[7:0]``               scan_clk port,        scan_clk,             scan_clk, 4.0 ns / 0,
                                   4.0 ns / 0, and 10    4.0 ns / 0            not strobed
                                   ns from the
                                   functional clocks,
                                   no hold, not strobed
   ``rst_spec_n``, ``rst_fit_n``,  0.8889, 1.1111 and    10 ns to scan_clk,    0.8889 and 1.1111 ns
   ``presetn``                     10 ns to each         no removal check      to the fast clocks,
                                   domain's clock, no                          10 ns to scan_clk,
                                   removal check                               no removal check
   ``test_mode``                   held 0                held 1                held 1
   ``scan_en``                     held 0                held 1                held 0
   ``clk_spec``, ``clk_fit``       clocks                held 0 (stopped)      clocks, through the
                                                                               controllers
   ``pclk``                        clock                 not used              not used
   ``scan_clk``                    not used              clock                 clock
   ==============================  ====================  ====================  ====================

A reset port asserts asynchronously in every domain, so only its release is timed, by one period of
the clock of each synchronizer that it reaches.

Hand-off constraints
--------------------

The hand-off folder holds one SDC for each mode: ``band_aligner_func.sdc``, ``band_aligner_shift.sdc``
and ``band_aligner_capture.sdc``. Each keeps the clocks, uncertainty, case analysis, derates, drivers,
loads and exceptions of the project's own constraints for that mode, with their comments, and sets every
clock propagated. No file sources another file or calls a procedure of the sign-off command.

In the project's constraints a port budget is placed against the mean clock arrival by the sign-off
command's own Tcl, which runs in the timer. The hand-off files give each delay as a plain number against
the clock at the port instead. The mean is taken over every register of the clock, midway between its
early and late arrival, with clock gates and macros left out. The ``handoff`` stage measured it on the
final database with its extraction (the SPEF of the hand-off folder), in one session for each mode and
corner: SS for the ``-max`` delays and FF for the ``-min`` delays, as sign-off times them. The mean is
added to an input budget and taken from an output budget, because an output budget is the time that
the block leaves outside it. The header of each file lists its budgets, means and delays.

.. table:: Resolved port delays (final database of run 13, in ps)

   =======  ======================  ========  =========  =============  ===============
   Mode     Ports                   Clock     Budget     Mean arrival   Delay
                                              max / min  SS / FF        max / min
   =======  ======================  ========  =========  =============  ===============
   func     ``bin_*`` in            clk_spec  355 / 0    249.6 / 179.9  604.6 / 179.9
   func     ``trim_*`` out          clk_spec  400 / 0    249.6 / 179.9  150.4 / -179.9
   func     APB in                  pclk      4000 / 0   138.3 / 86.6   4138.3 / 86.6
   func     APB out                 pclk      4000 / 0   138.3 / 86.6   3861.7 / -86.6
   shift    ``scan_in*``            scan_clk  4000 / 0   249.6 / 173.6  4249.6 / 173.6
   shift    ``scan_out*``           scan_clk  4000 / 0   249.6 / 173.6  3750.4 / -173.6
   capture  ``bin_*`` in            clk_spec  355 / 0    281.0 / 198.5  636.0 / 198.5
   capture  ``trim_*`` out          clk_spec  400 / 0    281.0 / 198.5  119.0 / -198.5
   capture  APB in, ``scan_in*``    scan_clk  4000 / 0   218.4 / 131.9  4218.4 / 131.9
   capture  APB out, ``scan_out*``  scan_clk  4000 / 0   218.4 / 131.9  3781.6 / -131.9
   =======  ======================  ========  =========  =============  ===============

The scan ports in the functional mode count from the ``scan_clk`` port and keep their budgets
unchanged. At TT the files keep the SS and FF figures.

Sign-off times the same budgets against the register nearest the mean, and the timer derates that
register's clock path like any other. Timed with OpenSTA on the hand-off netlist and SPEF of run 13, the
worst slack of each port group in func and capture differs by 7 to 16 ps between the two. In func at SS,
for example, the ``bin_*`` inputs have 160.0 ps of setup slack with the reference register and 175.2 ps
with the hand-off file, and the ``trim_*`` outputs 184.3 ps and 169.1 ps. A ``set_max_delay
-ignore_clock_latency`` leaves out the reference register's arrival but keeps a plain delay whole. This
touches only the paths from the last flops of the clk_spec and clk_fit chains to ``scan_out`` in
capture, which the tester does not strobe, and there the hand-off file leaves 218.4 ps more (6019.5 ps of
slack against 5801.1 ps).

To check the files, run ``make check_handoff_sdc``. For each mode it reads the hand-off netlist, the SS
SPEF and the kit's SS Liberty with the two macros' Liberty into OpenSTA, and then the SDC. It fails when
the SDC sources a file outside the hand-off folder (searched for before the file is read), when
reading gives an error or a warning, and when an endpoint is left unconstrained. Two kinds of endpoint
that OpenSTA lists are not counted: those bounded by a ``set_max_delay`` alone, such as the lane inputs
in shift, and those checked against a clock pin that case analysis holds constant, such as the clock
controllers' own registers in shift. Set ``HANDOFF_DIR`` to check another folder (the default is
``build/flow/handoff``). ``make check_handoff_sdc_fails`` puts the project's own SDC files beside the
hand-off netlist and SPEF and expects the check to fail in every mode.

Resets
------

The three reset ports are active low and asynchronous. Each domain that uses a port has its own
synchronizer on its clock, which asserts at once and releases at the second clock edge after the port
rises. A register on the same clock follows it, so a domain's logic leaves reset at the third or
fourth edge after the port rises. The clock of each domain must run while its reset is low.

.. table:: Minimum reset lengths

   ==========  ====================  ==================
   Port        Specified minimum     At nominal clocks
   ==========  ====================  ==================
   rst_spec_n  128 clk_spec cycles   113.8 ns
   rst_fit_n   128 clk_fit cycles    142.2 ns
   presetn     16 pclk cycles        160 ns
   ==========  ====================  ==================

At power-on you must assert all three resets together, each for at least its minimum length, and the
two fast resets must overlap for at least 142.2 ns. Only that overlap clears the trim sets, which are
unknown after power-on. The order in which the resets are released is free. Software can poll
RESET_STATUS at any time, since local register reads never fail.

A reset of one domain alone clears only that domain's logic and its halves of the handshakes. The other
domains keep running, and the block recovers without software help except after ``presetn``.

.. table:: Reset of one domain alone

   ==========  ==========================================================================================
   Reset       Outcome
   ==========  ==========================================================================================
   rst_spec_n  Bins are ignored. ``trim_data`` is zero and ``trim_strobe`` low from the second clk_spec edge
               after the fall. The accumulating period and a conversion in progress are lost. APB accesses
               to CONTROL, PERIOD and the status window at 0x100 end with ``apb_pslverr``. After the
               reset the register file resends the configuration, bins are accepted once CONTROL.enable
               is loaded, and the current set of clk_fit is sent again and swaps in at the first frame
               boundary, with a strobe
   rst_fit_n   Bins are still accepted. ``trim_data`` keeps its value, and a swap in progress completes or
               is cancelled. The FIFO is emptied and the partial fit dropped. APB accesses to CONTROL,
               the clk_fit registers (0x00C to 0x020) and the windows at 0x200 and 0x300 end with
               ``apb_pslverr``. After the reset the set on ``trim_data`` is sent again, so the data stays the
               same but ``trim_strobe`` pulses once and the generation increments
   presetn     APB transfers are held with ``apb_pready`` low until the register file leaves reset. Every
               register returns to its reset value and is sent to both fast domains, so CONTROL.enable
               becomes 0 there and bins are ignored until you set it again. ``trim_data`` is unchanged
   ==========  ==========================================================================================

The complete rules, including the first access after each reset and a reset that meets a transfer
between the domains, are in the interface description (section "Resets" under "Requests that meet"),
and the minimum lengths are derived in the specification (section "Clocking, resets and registers",
subsection "Minimum reset lengths").

Trim loop latency
-----------------

The block measures the bands after the trims are applied, so every measurement includes the delay of
the chip's fractional-delay filters, mixers and channelizer. After each trim swap the block discards
PERIOD.settle_frames frames, the boundary frame included, before it opens a new period. You must set
settle_frames to at least the time from a change of ``trim_data`` at the block's pins to the first beat,
at the bin ports, of a frame whose samples were all filtered and mixed under the new set, counted in
frames of 128 clk_spec cycles (113.8 ns) and rounded up. In the testbench's settle test, a bin source
that lags the trims by three frames gives results within the reference model's tolerance with
settle_frames at 3, and misses the residual by 551 phase units with settle_frames at 0.

The field is 8 bits wide, so the block covers a latency of up to 255 frames (29.0 us). Its reset value
of 0 suits only a bin source without that delay. With a smaller value than the latency, the first
period after each swap mixes frames of the old set into the new result, and the loop corrects part of
the error twice. The latency is a figure of the chip, not of the block. The timing of the swap against
the frame boundary is given in the interface description (section "Trim bus").

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 0.70 V nominal. The grid runs M1 and M2 rails, straps on
M5 to M7 and top straps on M8 and M9, which carry the block pins. The M8 and M9 straps are 1.6 um wide.
On M8 the straps of each net repeat at a pitch of 5.4 um, interleaved with the other net's, and on M9 at
a pitch of 21.6 um.

.. table:: Supply pins

   ====  =====  ==========  =========================================  =============================
   Net   Layer  Straps      Centre positions (um)                      Extent (um)
   ====  =====  ==========  =========================================  =============================
   VDD   M9     7           x = 18.36 + 21.6 k, k = 0 to 6             y = 2.151 to 239.229
   VSS   M9     8           x = 7.56 + 21.6 k, k = 0 to 7              y = 2.151 to 239.229
   VDD   M8     43          y = 7.56 + 5.4 k, k = 0 to 42              x = 2.16 to 160.272
   VSS   M8     44          y = 4.86 + 5.4 k, k = 0 to 43              x = 2.16 to 160.272
   ====  =====  ==========  =========================================  =============================

The chip grid must meet every M9 strap of both nets over its length, for example with its own M9 straps
at the same x positions, because the block's drop figure assumes an ideal supply at each M9 pin shape.
The M8 straps are pins too, but the drop figure assumes a supply on M9 alone.

.. table:: Power and static drop (sign-off command, run 13, TT, full-load workload)

   ====================  ================  ==================================================
   Figure                Value             Basis
   ====================  ================  ==================================================
   Total power           205.6 mW          Estimate, since the macros have typical-only views
   Standard cells        60.2 mW           Activity simulated without cell delays, so glitch
                                           power is left out
   Macros                145.4 mW          Estimate: 104.4 mW from their typical-only
                                           Liberty, plus the stated 2.5 mW per 128x64 macro
                                           and 1 mW for the FIFO (41.0 mW in all)
   Static drop on VDD    1.41% (9.9 mV)    Estimate, at the power above
   Static drop on VSS    1.64% (11.5 mV)   Estimate, at the power above
   ====================  ================  ==================================================

The requirement is 2% per rail. In a hierarchy that limit is shared out between the levels, because
their drops add. The chip's own drop down to the block's M9 pins comes on top of the block's, so it must
stay within 0.36% on VSS and 0.59% on VDD for the 2% to hold at the block's cells.

Registers
---------

The APB4 slave, its transfer timing, its errors and the register map are specified in the interface
description (sections "APB4 transfers" and "Register map"). A four-lane build reads 0x42414C14 at ID.

Test
----

The clock controllers, root gates, pclk mux, test protocol and scan chains are described in
"Band aligner test integration". Keep ``test_mode`` and ``scan_en`` low in functional mode.

Sign-off
--------

Run 13 passes the sign-off command on its final database (``make signoff_1_0`` at commit 8ab3618). The
command passes 28 checks, among them slack, electrical, clocks, crossings, DRC, LVS, routing, static IR
drop, RTL and the gate-level bench, and frozen, antenna, rebuilt, levels, faults and record do not
apply. The clock targets are met, and the sign-off pending list is empty.

.. table:: Timing at sign-off (run 13)

   ===============================================  ====================================================
   Check                                            Worst slack
   ===============================================  ====================================================
   Setup at SS in func and capture                  +5.3 ps, on a lane 3 product path
   Hold at FF in func, shift and capture            +5.1 ps
   Hold at FF in shift from ``scan_in[0]``          +7.7 ps, to the first flop of chain 0
   ===============================================  ====================================================

The placement repair builds a buffer tree on ``scan_en`` and ``test_mode``, so the slew on both pins is
within its limit. The timing that the trees ask of the tester is given in "Band aligner test
integration" (section "Test enables"). The FIFO-word reset aims of the sign-off bench are timed from the
rates, and the exact aims are observed only in the probe runs outside sign-off.

Five-lane derivative (release 2.0)
----------------------------------

Release 2.0 is the 1.1 function built at ``LANES`` 5 on its own outline (specification, section
"Five-lane derivative"). It is a new layout, not an ECO, so a figure of the sections above holds for it
only where this section says so. The figures of this section are those of run 19 (layout built at
commit 86d5f54, signed off at 3f60a36), from its final database after the routed ECO, whose layout
passes the full sign-off command (``make signoff_l5`` at commit 8ab3618).

.. table:: Release 2.0 against release 1.0

   ========================  ===============================  =============================================
   Item                      1.0                              2.0
   ========================  ===============================  =============================================
   Bin lanes                 4: ``bin_tvalid[3:0]``,          5: ``bin_tvalid[4:0]``, ``bin_tuser[39:0]``,
                             ``bin_tuser[31:0]``,             ``bin_tdata[239:0]``
                             ``bin_tdata[191:0]``
   Frame and overlap         512 bins, 64 bins per overlap    640 bins, 80 bins per overlap, both in 128
                                                              clk_spec cycles
   Port bits                 726                              783
   Macros                    16 accumulator macros and the    20 accumulator macros and the FIFO macro
                             FIFO macro
   Die                       162.432 x 241.38 um              174.744 x 259.74 um (45,388 um²)
   Standard cells            134,527                          157,490 (7.9% SLVT), 57.7% utilization
   Error counters            wrap (1.1: saturate)             saturate at 0xFFFFFFFF, as in 1.1
   ID register               0x42414C14                       0x42414C15
   Fit time                  10,856 clk_fit cycles            13,544 clk_fit cycles
   Regressor scale           2^-6 per bin                     2^-7 per bin (DELAY_FIT and GAIN_SLOPE_FIT)
   ========================  ===============================  =============================================

The register map, the APB port, the resets, the trim bus, the modes, the port budgets and the test
protocol are those of 1.1, with the lane fields that ``LANES`` sizes (interface description, sections
"Bin lanes" and "Register map"). The sections "Clocks", "Port timing by mode", "Resets", "Trim loop
latency" and "Test" hold as written, and so do the form of the hand-off constraints and their check.

Hand-off views of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff_l5`` (at commit 8ab3618) writes the views to ``build/l5/handoff/`` with their own
``MANIFEST.txt``, under
the same file names and in the same form as the 1.0 views (section "Hand-off views"): the GDS, the LEF
abstract, Liberty at SS, TT and FF, the netlist without and with the physical-only cells, the SPEF (one
extraction under three corner names) and one SDC for each of func, shift and capture. The manifest of
run 19 reads "22 of 22 equal this checkout's". Its own checks read each SDC alone against the
derivative's netlist and SPEF (``check_handoff_sdc`` with ``HANDOFF_DIR=build/l5/handoff``).

Outline and pins of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract is 174.744 um wide and 259.74 um high, with the core 2.16 um inside each edge. Every layer
from M1 to M9 is obstructed from (0, 0) to (174.744, 257.711) um. The pins have the shapes and layers of
1.0: 0.192 x 0.024 um on M4 at the west and east edges and 0.024 x 0.192 um on M5 at the south edge.

.. table:: Pin map of release 2.0 by edge (pin centres in um)

   ======  =====  =====================================================  ===============================
   Edge    Layer  Pins, in order from north or from west                 Position
   ======  =====  =====================================================  ===============================
   West    M4     Lane 0: ``bin_tvalid[0]``, ``bin_tuser[7:0]``,         y = 255.180 to 208.908
                  ``bin_tdata[47:0]``
   West    M4     Lane 1, in the same order                              y = 204.060 to 157.836
   West    M4     Lane 2                                                 y = 152.988 to 106.764
   West    M4     Lane 3                                                 y = 101.916 to 55.644
   West    M4     Lane 4                                                 y = 50.844 to 4.572
   East    M4     Band 0 to band 3: ``trim_data[47:0]`` to               y = 256.236 to 130.524
                  ``trim_data[191:144]``, each band's high bit north
   East    M4     ``trim_strobe``                                        y = 129.852
   East    M4     Band 4 to band 7: ``trim_data[383:192]``               y = 129.228 to 3.468
   South   M5     ``rst_spec_n``, ``rst_fit_n``, ``presetn``,            x = 89.820 to 93.660
                  ``test_mode``, ``scan_en``
   South   M5     ``scan_in[7:0]``, then ``scan_out[7:0]``, high bit     x = 94.620 to 109.020
                  west
   South   M5     ``clk_spec``, ``clk_fit``, ``pclk``, ``scan_clk``      x = 111.900, 113.820, 115.740,
                                                                         117.660
   South   M5     ``apb_psel`` to ``apb_prdata[31:0]``, in the order     x = 119.580 to 170.988
                  of 1.0
   Inside  M9     ``VDD`` and ``VSS`` straps, north to south             See below
   Inside  M8     ``VDD`` and ``VSS`` straps, west to east               See below
   ======  =====  =====================================================  ===============================

Each lane's 57 pins lie within its own strip of 51.08 um at a pitch of 0.826 um (0.97 um in 1.0), each on
an M4 track, and the 385 east pins at a pitch of about 0.66 um. The lanes must come from the channelizer
in lane order, lane 0 north, and the trim bands go out in band order, band 0 north.

Clocks of release 2.0
~~~~~~~~~~~~~~~~~~~~~

The clocks, their periods and uncertainties and the clock ports are those of section "Clocks". The
insertion of each tree is measured from its port, with the port buffer, the controller, the root gate
and the extracted wires included, over every register clock pin (the controllers' own flops aside) and
every macro clock pin of the domain (flow report on the final database, ``reports/clock_final.txt``).

.. table:: Insertion delay from the port, release 2.0 (flow report, run 19)

   ========  ======  ==========  ==========  =========  ==========  ==========  =========  ===========
   Tree      Sinks   SS min ps   SS max ps   SS skew    FF min ps   FF max ps   FF skew    Budget at SS
   ========  ======  ==========  ==========  =========  ==========  ==========  =========  ===========
   clk_spec  7,037   253.8       312.5       58.7       147.2       193.3       46.1       350 / 80
   clk_fit   7,114   243.0       293.2       50.2       140.0       170.6       30.6       350 / 80
   pclk      187     120.3       131.3       11.0       56.3        65.1        8.8        350 / 80
   ========  ======  ==========  ==========  =========  ==========  ==========  =========  ===========

In shift and capture the trees keep their skew. At SS the highest insertion in shift is 315.5 ps on
clk_spec, 296.1 ps on clk_fit and 157.3 ps on the pclk flops, all from ``scan_clk``, and in capture 347.3 ps
on clk_spec, 327.0 ps on clk_fit and 157.3 ps on the pclk flops (``make targets`` on run 24's rebuild, the
same figures in functional mode as above). The test integration guide tabulates every release.

The port budgets count from the mean clock arrival at the registers, as in 1.0 (section "Port timing by
mode"). The hand-off SDC files of release 2.0 give each delay as a plain number against the port's
clock, from these means (``handoff`` stage, one session for each mode and corner):

.. table:: Resolved port delays of release 2.0 (final database of run 19, in ps)

   =======  ======================  ========  =========  =============  ===============
   Mode     Ports                   Clock     Budget     Mean arrival   Delay
                                              max / min  SS / FF        max / min
   =======  ======================  ========  =========  =============  ===============
   func     ``bin_*`` in            clk_spec  355 / 0    258.0 / 187.5  613.0 / 187.5
   func     ``trim_*`` out          clk_spec  400 / 0    258.0 / 187.5  142.0 / -187.5
   func     APB in                  pclk      4000 / 0   113.7 / 66.8   4113.7 / 66.8
   func     APB out                 pclk      4000 / 0   113.7 / 66.8   3886.3 / -66.8
   shift    ``scan_in*``            scan_clk  4000 / 0   251.1 / 177.0  4251.1 / 177.0
   shift    ``scan_out*``           scan_clk  4000 / 0   251.1 / 177.0  3748.9 / -177.0
   capture  ``bin_*`` in            clk_spec  355 / 0    290.5 / 206.8  645.5 / 206.8
   capture  ``trim_*`` out          clk_spec  400 / 0    290.5 / 206.8  109.5 / -206.8
   capture  APB in, ``scan_in*``    scan_clk  4000 / 0   137.9 / 81.2   4137.9 / 81.2
   capture  APB out, ``scan_out*``  scan_clk  4000 / 0   137.9 / 81.2   3862.1 / -81.2
   =======  ======================  ========  =========  =============  ===============

Supply and power of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is that of 1.0 on the larger outline, with the same widths and pitches.

.. table:: Supply pins of release 2.0

   ====  =====  ==========  =========================================  =============================
   Net   Layer  Straps      Centre positions (um)                      Extent (um)
   ====  =====  ==========  =========================================  =============================
   VDD   M9     8           x = 18.36 + 21.6 k, k = 0 to 7             y = 2.151 to 257.589
   VSS   M9     8           x = 7.56 + 21.6 k, k = 0 to 7              y = 2.151 to 257.589
   VDD   M8     47          y = 7.56 + 5.4 k, k = 0 to 46              x = 2.16 to 172.584
   VSS   M8     47          y = 4.86 + 5.4 k, k = 0 to 46              x = 2.16 to 172.584
   ====  =====  ==========  =========================================  =============================

As for 1.0, the chip grid must meet every M9 strap of both nets over its length.

.. table:: Power and static drop of release 2.0 (sign-off command, run 19, TT, full-load workload)

   ====================  ================  ==================================================
   Figure                Value             Basis
   ====================  ================  ==================================================
   Total power           250.9 mW          Estimate, since the macros have typical-only views
   Standard cells        70.7 mW           Activity simulated without cell delays, so glitch
                                           power is left out
   Macros                180.2 mW          Estimate, from their typical-only Liberty and the
                                           stated macro power
   Static drop on VDD    1.85% (13.0 mV)   Estimate, at the power above
   Static drop on VSS    1.10% (7.7 mV)    Estimate, at the power above
   ====================  ================  ==================================================

The worst VDD drop sits at the clock leaf of lane 0's cross pong macro, in the north-west. With 1.85% on
VDD, the chip's own drop down to the block's M9 pins must stay within 0.15% on VDD and 0.90% on VSS for
the 2% to hold at the block's cells, much less than for 1.0 (0.59% on VDD).

Sign-off of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

Run 19 passes the sign-off command on its final database (``make signoff_l5`` at commit 8ab3618, with
``--record``). The command passes 28 checks, and frozen, antenna, rebuilt, levels, faults and record do
not apply. The derivative's own checks pass: the clock targets, the four-state check on the RTL and the
netlist, the controller's capture pulses at zero delay and with routed delays, the power ratio (1.6%),
the hand-off SDC check and scan shift through every chain of the final netlist (8 chains, 14,278
flops). Run 20 rebuilt the derivative from an empty build folder and passed the sign-off and
every one of these checks in one ``make signoff_l5``, with the same figures, and ``--release`` on that
build. Its goals pass: die area 45,388 um² (at most 45,400), aspect 1.486 (1.4 to 1.6) and five bins per
clk_spec cycle.

.. table:: Timing at sign-off of release 2.0 (run 19)

   ===============================================  ====================================================
   Check                                            Worst slack
   ===============================================  ====================================================
   Setup at SS in func and capture                  +5.0 ps, on a lane 0 product path from
                                                    ``s0_data[15]``
   Hold at FF in capture                            +4.7 ps, from ``bin_tdata[53]``
   Hold at FF in shift                              +4.8 ps
   Hold at FF in func                               +5.6 ps, into lane 2's cross pong macro
   Port registers against their clock's mean        27.7 ps of 44.4 at SS (lane 0's ``s0_data[16]``)
   ===============================================  ====================================================

The open items of section "Open items" hold for release 2.0 too, with its own figures in the run record
of run 19.

1.25 GHz speed grade (in progress)
----------------------------------

The speed grade is the 1.1 function with clk_spec at 800 ps (1.25 GHz), on a layout of its own
(specification, section "1.25 GHz speed grade"). It is not released: this section gives its figures
from its first full pass (run 22), so that you can plan around it. The ports, the register map, the
resets, the trim bus, the modes and the test protocol are those of 1.1, and every figure of the
interface description is counted in clk_spec cycles, so it holds at 800 ps. A figure given in time for
clk_spec in the sections above shrinks by 10%: a frame of 128 clk_spec cycles lasts 102.4 ns, the
minimum length of ``rst_spec_n`` (128 clk_spec cycles) is 102.4 ns, and the capture pulses of clk_spec
rise 2.4 to 3.2 ns after ``scan_en`` falls and end within 4.4 ns (5.2 ns when the first synchronizer
stage resolves late). The rules for the test controller are unchanged, because they follow the slower
PLL clock and ``scan_clk``.

.. table:: Clocks of the grade

   =========  ==========  =================  ================  ==================================
   Clock      Period      Setup uncertainty  Hold uncertainty  Domain
   =========  ==========  =================  ================  ==================================
   clk_spec   0.8 ns      24 ps              10 ps             Lanes, accumulators, converter,
                                                               active trims
   clk_fit    1.1111 ns   33.4 ps            10 ps             As in 1.0
   pclk       10 ns       300 ps             10 ps             As in 1.0
   scan_clk   10 ns       300 ps             10 ps             As in 1.0
   =========  ==========  =================  ================  ==================================

The bin and trim port budgets stay 355 and 400 ps against the mean clock arrival at the registers. The
paths from clk_spec into clk_fit are bounded by one clk_fit period, and the FIFO's Gray write pointer by
720 ps (one clk_spec period less 80 ps); the hand-off SDC of each mode carries these bounds.

The die is 162.0 um wide and 240.84 um high (39,016 um²), with the core 2.16 um inside each edge. The
pins have the layers and shapes of 1.0 and the same order on every edge.

.. table:: Pin map of the grade by edge (pin centres in um)

   ======  =====  =====================================================  ===============================
   Edge    Layer  Pins, in order from north or from west                 Position
   ======  =====  =====================================================  ===============================
   West    M4     Lane 0: ``bin_tvalid[0]``, ``bin_tuser[7:0]``,         y = 236.220 to 182.028
                  ``bin_tdata[47:0]``
   West    M4     Lane 1, in the same order                              y = 177.084 to 122.892
   West    M4     Lane 2                                                 y = 117.948 to 63.756
   West    M4     Lane 3                                                 y = 58.812 to 4.620
   East    M4     Band 0 to band 3: ``trim_data[47:0]`` to               y = 237.372 to 121.020
                  ``trim_data[191:144]``, each band's high bit north
   East    M4     ``trim_strobe``                                        y = 120.396
   East    M4     Band 4 to band 7: ``trim_data[383:192]``               y = 119.820 to 3.468
   South   M5     ``rst_spec_n``, ``rst_fit_n``, ``presetn``,            x = 81.372 to 85.212
                  ``test_mode``, ``scan_en``
   South   M5     ``scan_in[7:0]``, then ``scan_out[7:0]``, high bit     x = 86.172 to 100.572
                  west
   South   M5     ``clk_spec``, ``clk_fit``, ``pclk``, ``scan_clk``      x = 103.452, 105.372, 107.292,
                                                                         109.212
   South   M5     ``apb_psel`` to ``apb_prdata[31:0]``, in the order     x = 111.132 to 158.316
                  of 1.0
   ======  =====  =====================================================  ===============================

The grade's clock trees, supply figures, timing at sign-off and hand-off views are not given here yet,
because its first full pass (run 22) ended in the routed ECO. After global routing its trees span
252.4 to 294.0 ps for clk_spec (41.6 ps of skew) and 233.2 to 264.9 ps for clk_fit at SS. The power
and static drop of the plan (about 227 mW at TT and 1.83% on VSS) are estimates. ``make signoff_1g25``
writes the views to ``build/1g25/handoff/``, in the same form as the 1.0 views.


Open items
----------

None of these is a sign-off miss, but each can matter at the chip level. The figures are from run 13.

.. table:: Open items (run 13)

   ===============================================  ====================================================
   Item                                             Figure
   ===============================================  ====================================================
   ``scan_en`` settle time before a ``scan_clk``    0.82 ns at SS through the ``scan_en`` tree, more
   rise                                             than the 500 ps that the test muxes need (test
                                                    integration guide, "Test enables")
   Reference register of the ``scan_in`` budget     The sign-off command picks one register at each
                                                    corner and the flow one for both, so shift hold on
                                                    ``scan_in[0]`` passes by margin (+7.7 ps at FF)
   DRC coverage                                     The sign-off deck ran on 85 of the die's 425
                                                    windows
   Power and static drop                            Estimates, since the macros have typical-only views
                                                    and a stated power
   ===============================================  ====================================================
