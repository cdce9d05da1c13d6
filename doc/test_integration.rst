Band aligner test integration
=============================

``band_aligner`` has three functional clock domains and one tester clock. Each fast domain (clk_spec
and clk_fit) enters through its own on-chip clock controller, followed directly by a root clock gate.
The register file's pclk passes a clock mux that selects ``scan_clk`` in test mode. The flow replaces
every functional flop by a mux-D scan flop and stitches eight chains, each inside one domain, between
``scan_in[7:0]`` and ``scan_out[7:0]``. In shift, ``scan_clk`` clocks every chain. In capture, each fast
domain receives exactly one launch and one capture pulse of its own PLL clock, and the pclk flops
capture on ``scan_clk``.

The cell and instance names below are those of the final netlist of run 13 (commit 1504402), taken from
its final database after the routed ECO. They are flat names, written in Verilog as escaped
identifiers (``\u_occ_spec.u_test_mux.u_mux``). The behaviour of each block is specified in the
specification (section "Clocking, resets and registers"), and the test pins are tabulated in the
interface description (section "Test pins by mode").

Clocks by mode
--------------

.. table:: Clock of each domain at the root, by mode

   ===========  ==================================  ==============================  ====================
   Mode         clk_spec domain                     clk_fit domain                  pclk domain
   ===========  ==================================  ==============================  ====================
   func         clk_spec port                       clk_fit port                    pclk port
   shift        scan_clk                            scan_clk                        scan_clk
   capture      two clk_spec pulses                 two clk_fit pulses              scan_clk
   ===========  ==================================  ==============================  ====================

The mode pins are ``test_mode`` (high in shift and capture) and ``scan_en`` (high in shift). Both root
gates are forced open by ``test_mode``, so in either test mode the test clock reaches every flop of the
domain. The local clock gates inside the units take ``scan_en`` as their test enable, so they are open
in shift and follow their functional enables in capture.

Clock controllers
-----------------

``u_occ_spec`` (on clk_spec) and ``u_occ_fit`` (on clk_fit) are two instances of ``clock_controller``.
Both are placed at the south edge next to the ``clk_spec`` and ``clk_fit`` pins (x = 103.404 and
105.324 um), with their cells' origins between x = 99.7 and 105.6 um and between y = 6.2 and 10.5 um.
Each PLL port first passes a port buffer at its pin (``clock_port_spec`` and ``clock_port_fit``,
BUFx16f_ASAP7_75t_SL), which drives the controller.

Structure
~~~~~~~~~

``scan_en`` enters a two-stage synchronizer on the PLL clock and one more flop. The two outputs mark
the falling edge of the synchronized ``scan_en`` for one PLL cycle. That edge loads a two-bit pulse
register with ``11``, which then shifts right once per PLL cycle, and its low bit is the enable of a
clock gate on the PLL clock. The gate therefore passes exactly two PLL pulses for every falling edge
of ``scan_en``. A test mux, selected by ``scan_en`` itself, picks ``scan_clk`` in shift and the gated PLL
clock in capture. A mode mux, selected by ``test_mode``, picks the plain PLL clock in functional mode and
the test mux output in test mode. Its output is the domain's free clock (``clk_spec_free``,
``clk_fit_free``). The pulse gate's test enable is tied low.

.. table:: Cells of u_occ_spec in the final netlist (u_occ_fit has the same names)

   ======================================  ====================  =========================================
   Instance (under u_occ_spec)             Cell                  Function
   ======================================  ====================  =========================================
   u_scan_en_sync.u_input_inv              INVx1_ASAP7_75t_L     Inverts ``scan_en`` into the synchronizer
   u_scan_en_sync.gen_stage[0].u_clear     NOR2x1_ASAP7_75t_L    First stage input, clear tied low
   u_scan_en_sync.gen_stage[0].u_clear_39  TIELOx1_ASAP7_75t_L   Tie of the unused clear
   u_scan_en_sync.gen_stage[0].u_flop      DFFHQNx2_ASAP7_75t_L  Synchronizer stage 1
   u_scan_en_sync.gen_stage[1].u_clear     NOR2x1_ASAP7_75t_L    Second stage input, clear tied low
   u_scan_en_sync.gen_stage[1].u_clear_40  TIELOx1_ASAP7_75t_L   Tie of the unused clear
   u_scan_en_sync.gen_stage[1].u_flop      DFFHQNx2_ASAP7_75t_L  Synchronizer stage 2
   u_scan_en_sync.u_output_inv             INVx1_ASAP7_75t_L     Synchronized ``scan_en``
   scan_en_delayed_reg                     DFFHQNx1_ASAP7_75t_L  Synchronized ``scan_en``, one cycle later
   cell_1                                  NOR2x2_ASAP7_75t_L    Falling edge mark (``capture_start``)
   pulse_window[1]_reg                     DFFHQNx1_ASAP7_75t_L  Pulse register, high bit
   cell_2                                  OAI21x1_ASAP7_75t_L   Pulse register load or shift
   pulse_window[0]_reg                     DFFHQNx1_ASAP7_75t_L  Pulse register, low bit
   cell_0                                  INVx1_ASAP7_75t_R     Pulse gate enable
   u_pulse_gate.u_icg                      ICGx2_ASAP7_75t_L     Gate on the PLL clock (``capture_clk``)
   u_pulse_gate.u_icg_38                   TIELOx1_ASAP7_75t_L   Tie of the pulse gate's test enable
   u_test_mux.u_select_inv                 INVx2_ASAP7_75t_L     Test mux select, inverted
   u_test_mux.u_mux                        AO22x2_ASAP7_75t_SL   Test mux (``test_clk``)
   u_mode_mux.u_select_inv                 INVx2_ASAP7_75t_L     Mode mux select, inverted
   u_mode_mux.u_mux                        AO22x2_ASAP7_75t_SL   Mode mux, drives ``clk_spec_free``
   ======================================  ====================  =========================================

In ``u_occ_fit`` the three ties are ``u_pulse_gate.u_icg_35``, ``gen_stage[0].u_clear_36`` and
``gen_stage[1].u_clear_37``. Both muxes of both controllers are SLVT cells.

.. table:: Controller pins and the nets that they connect to in the final netlist

   ==========  =========  ===============================================  ===============================================
   Pin         Direction  u_occ_spec                                       u_occ_fit
   ==========  =========  ===============================================  ===============================================
   clk_pll     in         ``clock_port_spec_out``, from the ``clk_spec``   ``clock_port_fit_out``, from the ``clk_fit``
                          port through ``clock_port_spec``, to the mode    port through ``clock_port_fit``, the same way,
                          mux and the pulse gate. The own flops take it    with ``rebuffer32513`` (``net32513``) to the
                          through ``rebuffer32487`` (BUFx2_ASAP7_75t_L,    own flops
                          ``net32487``)
   scan_clk    in         ``scan_clk`` port, no buffer                     The same net, which also feeds the pclk mux
                                                                           through two delay cells
   test_mode   in         ``net30343``, from the ``test_mode`` port        The same net
                          through ``input30343`` (BUFx4_ASAP7_75t_L)
   scan_en     in         Leaves of the ``scan_en`` tree: ``net31285``     ``net31296`` to the synchronizer, and
                          from ``load_slew31285`` (BUFx16f_ASAP7_75t_R)    ``net31299`` to the test mux select and
                          to the synchronizer, ``net31296`` from           ``B2``
                          ``fanout31296`` (BUFx2_ASAP7_75t_L) to the
                          test mux select, and ``net31299`` from
                          ``load_slew31299`` (BUFx12f_ASAP7_75t_R) to
                          the test mux ``B2``
   clk_out     out        ``clk_spec_free``                                ``clk_fit_free``
   ==========  =========  ===============================================  ===============================================

The controllers' own flops (synchronizer, ``scan_en_delayed_reg`` and pulse register) are clocked from
the port buffer through one BUFx2, with no tree between, so they sit next to the clock pins.

Capture timing
~~~~~~~~~~~~~~

Count the rising PLL edges from the first one after ``scan_en`` falls. The synchronized ``scan_en`` falls
at edge 2, the pulse register loads at edge 3, and the two capture pulses rise at edges 4 and 5. When the
first synchronizer stage resolves late, every step moves one edge later. Since edge 1 lies 0 to 1 PLL
period after the fall, the timing in the table follows.

.. table:: Capture pulses of one controller, in periods T of its own PLL clock

   =============================================  ===========  ===========  ====================
   Event after the fall of scan_en                Nominal      Late stage   Measured, run 13
   =============================================  ===========  ===========  ====================
   First pulse rises                              3 T to 4 T   4 T to 5 T   3.00 T to 3.99 T
   Second pulse rises                             4 T to 5 T   5 T to 6 T   4.00 T to 4.99 T
   Last pulse ends                                4.5 T to     5.5 T to     at most 5.49 T
                                                  5.5 T        6.5 T
   Pulse high and low phases                      T/2          T/2          T/2, no runt
   =============================================  ===========  ===========  ====================

For clk_spec (T = 0.8889 ns) the first pulse rises 2.67 to 4.44 ns after the fall and the last one ends
within 5.78 ns. For clk_fit (T = 1.1111 ns) these figures are 3.33 to 5.56 ns and 7.22 ns. The measured
column is the capture check of the own checks (``make occ_capture``) on the RTL and the synthesized
netlist of run 13, at 16 PLL phases and six captures each. Its simulation has no metastability, so the
late case does not occur there.

The two controllers run independently, so the clk_spec and clk_fit pulses of one capture are not
aligned. Depending on the PLL phases, either domain can pulse first.

Test protocol
~~~~~~~~~~~~~

The chip's test controller must keep these rules. The figures hold at the nominal PLL periods.

.. table:: Rules for the test controller

   ======================================================  ============================================
   Rule                                                    Figure
   ======================================================  ============================================
   ``test_mode`` is static in test. Change it only while   No change with a clock running
   both PLL clocks and ``scan_clk`` are low or stopped
   ``scan_en`` changes only while ``scan_clk`` is low      At least 500 ps after the fall of
                                                           ``scan_clk`` and 500 ps before its rise
   Both PLL clocks run for at least 3 periods of the       3.33 ns before the fall
   slower one while ``scan_en`` is high, right before it
   falls, and through the whole capture window
   ``scan_en`` stays low for at least 8 periods of the     8.9 ns, so one scan_clk period (10 ns) is
   slower PLL clock (the capture window)                   enough
   ``scan_en`` stays high for at least 3 periods of the    3.33 ns, so one shift cycle is enough
   slower PLL clock between two captures
   ``scan_clk`` pulses in the capture window clock the     One pulse for each pclk capture, with
   pclk flops only                                         ``scan_clk`` low at both edges of ``scan_en``
   ``scan_en`` settles at every scan-enable pin before     Insertion of the ``scan_en`` tree, 0.82 ns
   the next ``scan_clk`` edge and, after it falls, before  at SS in run 13 (see "Test enables")
   the first capture pulse
   ``scan_en`` is low and ``test_mode`` is low in          Static
   functional mode
   ======================================================  ============================================

The capture window of 8.9 ns leaves the latest clk_fit pulse at least 1.67 ns (1.5 periods) to end
before ``scan_en`` rises, and the latest clk_spec pulse at least 3.1 ns. In the controller as designed,
the gated PLL clock has been low for more than two periods when ``scan_en`` falls, so you can drop
``scan_en`` at any point of the PLL phase, and the final netlist of run 13 keeps this (see "Pulse gate
test enable" below). The PLL clocks may be stopped during shift, because the chains shift on
``scan_clk`` alone, but they must be running again for the 3 periods before ``scan_en`` falls.

The 500 ps spacing keeps each ``scan_en`` edge clear of the next ``scan_clk`` rise at the test muxes,
which ``scan_en`` reaches through its buffer tree. It is derived in "Test enables". The timed capture
check runs the protocol's closest spacing of 500 ps on both edges.

The pclk flops capture on ``scan_clk`` pulses inside the window, and the fast domains on their PLL
pulses. Paths between the register file and the fast domains are not captured at speed, so the ATPG
must mask the receiving flops of those crossings in capture. The order of the ``scan_clk`` pulse and the
PLL pulses inside the window is then free.

The controllers' flops have no reset and need none. While ``scan_en`` is high the synchronizer settles
high and the pulse register shifts itself empty within two PLL cycles, so every capture that follows a
shift starts from a known state. In functional mode their state never reaches the output.

If the protocol is broken, the controllers cannot be damaged, but the capture is not valid:

* ``scan_en`` changing while ``scan_clk`` is high switches the test mux between a high and a low input.
  A fall then cuts the current shift pulse short, and a rise gives both fast domains an extra rising
  edge at that moment.
* A capture window shorter than the last pulse (at most 6.5 PLL periods) lets ``scan_en`` switch the
  test mux back to ``scan_clk`` while a pulse is high. The domain sees a runt or loses the second
  pulse, and a window shorter than 3 PLL periods gives it no pulse at all.
* ``scan_en`` high for less than 3 PLL periods can go unseen by the synchronizer. The next capture then
  gives that domain no pulse, and the domain keeps its shifted state.
* A PLL clock that is stopped during the window gives its domain no pulse.
* ``test_mode`` changing while a clock runs switches the mode muxes and the pclk mux without glitch
  protection, so all three domains can see runts.
* ``scan_en`` high in functional mode makes every scan flop take its scan input and opens every local
  clock gate, so the block shifts instead of working.

Pulse gate test enable
~~~~~~~~~~~~~~~~~~~~~~

In the RTL the test enable of each controller's pulse gate is tied low. The scan replacement step joins
the test enable of every other clock gate whose test enable is tied low to ``scan_en``, and leaves the
controllers' gates alone. A pulse gate held open by ``scan_en`` would pass the rest of a PLL high phase
when ``scan_en`` falls during it, and the test mux would send that runt into the capture. The final
netlist of run 08b had both pulse gates on ``scan_en`` and gave that extra pulse in about half of the
simulated captures.

In the final netlist of run 13, ``u_occ_spec.u_pulse_gate.u_icg/SE`` is on ``net38`` from its own tie
(``u_occ_spec.u_pulse_gate.u_icg_38``, TIELOx1_ASAP7_75t_L), and ``u_occ_fit.u_pulse_gate.u_icg/SE`` is on
``net35`` from ``u_occ_fit.u_pulse_gate.u_icg_35``. The flow's floorplan check fails a database in which
either pulse gate's test enable is not tied low. The sign-off bench's scan run, which counts the pulses
of both controllers in every capture, passes on this netlist at zero delay from all four start states,
and the timed capture check passes on it at SS and FF (see "Test enables").

Test enables
------------

Every mode holds ``scan_en`` and ``test_mode`` constant by case analysis (func: both low, shift: both
high, capture: ``scan_en`` low and ``test_mode`` high), so no timing check of the sign-off command or
of the flow covers their paths into the block, and no slack figure contains their delay. The tester
timing of these two pins therefore rests on the rules of this section.

The flow's placement repair lifts the case analysis while it buffers the ports and repairs fanout and
slew, so both pins reach the block through a buffer tree. Each port now drives a single buffer input
(0.5 to 0.7 fF at SS). The ``scan_en`` tree has 1,146 buffers and ends on 13,158 pins: the scan-enable
pins of 13,125 scan flops and 27 clock gates, and six pins in the two controllers. ``test_mode`` passes
one buffer (``input30343``) to its eight pins, which are both mode muxes, the pclk mux and both root
gates.

.. table:: Test enable trees in run 13 (SS, case analysis lifted, port driven as in the SDC)

   ======================================  ====================  ====================
   Path from the port                      Arrival               Worst slew
   ======================================  ====================  ====================
   ``scan_en`` to every leaf pin           117.4 to 823.5 ps     177.3 ps
   ``scan_en`` to the u_occ_spec test mux  156.1 to 220.0 ps     34.1 ps
   ``scan_en`` to the u_occ_fit test mux   186.1 to 220.0 ps     27.2 ps
   ``test_mode`` to every leaf pin         65.6 to 115.9 ps      194.7 ps
   ======================================  ====================  ====================

``scan_en`` reaches the scan flops and clock gates later than its port by the tree's insertion delay,
and you must keep to this rule: ``scan_en`` must settle at every scan-enable pin before the next
``scan_clk`` edge. After a rise, that is the first shift edge. After a fall, it is the earlier of the
first capture pulse, which can follow the fall by 3 periods of the PLL clock (2.67 ns for clk_spec), and
the first ``scan_clk`` pulse that captures the pclk domain. The insertion of 0.82 ns at SS leaves
1.85 ns before the first clk_spec capture pulse.

The protocol's spacing between ``scan_en`` and ``scan_clk`` comes from the test muxes. In shift each
test mux passes ``scan_clk`` on ``B1``, gated by ``scan_en`` on ``B2``, so every ``scan_en`` edge must
reach ``B2`` while ``scan_clk`` is low at ``B1``. ``scan_en`` is the slower of the two, so the edge that
counts is the next ``scan_clk`` rise. A ``scan_en`` fall that arrives after that rise leaves a runt on
the test clock, and a late rise moves the first shift edge. After a ``scan_clk`` fall the muxes need
no spacing, because at SS even the early ``scan_en`` arrives 170 ps after the late ``scan_clk`` fall
(both derated).

The arrivals below were reported by OpenSTA on the final database of run 13 with its SPEF, at SS, with
the ports driven as in the mode constraints and both pins switched at the same time. The ``scan_en``
path is taken late and the ``scan_clk`` path early, and the derated column applies the 5% derate of the
mode constraints. ``u_occ_fit`` is within 0.03 ps of ``u_occ_spec``.

.. table:: scan_en against scan_clk at the u_occ_spec test mux (run 13, SS)

   ============================================  ============  ============
   Arrival                                       Nominal (ps)  Derated (ps)
   ============================================  ============  ============
   ``scan_en`` fall at ``B2``, late              209.55        220.02
   ``scan_en`` rise at ``B2``, late              208.73        219.17
   ``scan_clk`` rise at ``B1``, early            15.51         14.74
   ``scan_en`` fall after the ``scan_clk`` rise  194.04        205.28
   ============================================  ============  ============

To the derated 205.3 ps, add a margin of 100 ps for the skew between the tester's ``scan_en`` and
``scan_clk`` channels and for crosstalk and supply drop, which the extraction does not model. The
resulting 305 ps is rounded up to 500 ps, which still leaves 4 ns of the 5 ns low phase for the
``scan_en`` edge. The same 500 ps is kept after a ``scan_clk`` fall. Before a ``scan_clk`` rise the settle rule
of the protocol asks for more, because the tree takes up to 0.82 ns to the scan-enable pins, so a
tester that keeps both rules changes ``scan_en`` at least 0.82 ns before the rise. The 500 ps is what
the test muxes alone need, and the timed capture check runs them at that spacing.

The timed capture check simulates the same paths from the SDF of the final database. Its SS run takes
the late value of each arc, which puts a ``scan_en`` fall 193.4 ps after a ``scan_clk`` rise at the mux,
and a spacing of 193 ps gives a 0.39 ps glitch there while 194 ps is clean. On run 13 the check passes
all 64 runs (16 PLL phases of both controllers at SS and FF, 176 of 176 captures in each) with the
closest spacing of 500 ps, and its spoiled run at 150 ps fails with a 43.39 ps glitch at the mux. Its
path extraction names the mux inputs by their nets, because timing repair swapped ``A1`` and ``A2`` of
``u_occ_fit.u_test_mux.u_mux``.

Root gates
----------

``u_root_gate_spec`` and ``u_root_gate_fit`` are ``clock_gate`` instances, each one ``ICGx8DC_ASAP7_75t_SL``
(``u_root_gate_spec.u_icg``, ``u_root_gate_fit.u_icg``), placed at the centre of its domain. The gate
latches the OR of ``ENA`` and ``SE`` while its clock is low and passes the clock while the latched value
is high.

.. table:: Root gate pins in the final netlist

   ======  =========  ===============================================  ===============================================
   Pin     Direction  u_root_gate_spec.u_icg                           u_root_gate_fit.u_icg
   ======  =========  ===============================================  ===============================================
   CLK     in         ``clock_trunk_spec_out``, from                   ``clock_trunk_fit_out``, from ``clk_fit_free``
                      ``clk_spec_free`` through the trunk buffer       through ``clock_trunk_fit``
                      ``clock_trunk_spec`` (BUFx16f_ASAP7_75t_SL)      (BUFx16f_ASAP7_75t_SL)
   ENA     in         ``spec_gate_enable``, from ``cell_89``           ``net32324``, from ``fit_gate_enable`` of
                      (NAND2x2_ASAP7_75t_L)                            ``cell_76`` (NAND3x1_ASAP7_75t_R) through
                                                                       ``wire32326``, ``wire32325`` and ``wire32324``
                                                                       (BUFx3)
   SE      in         ``net30343``, the ``test_mode`` port through     The same net
                      ``input30343``
   GCLK    out        ``clk_spec_gated``, to 12 spine buffers          ``clk_fit_gated``, to 8 spine buffers
                      (``clock_gated_spec_spine_0`` to ``_11``,        (``clock_gated_fit_spine_0`` to ``_7``,
                      BUFx24_ASAP7_75t_SL)                             BUFx24_ASAP7_75t_SL) and the solver's clock
                                                                       gate ``u_solver.cell_17116``
   ======  =========  ===============================================  ===============================================

The trunk buffer also drives the domain's free clock tree (``clock_free_spec``, ``clock_free_fit``).

In test mode ``SE`` is high, so each gate is open in shift and in capture, whatever its enable. Because
``test_mode`` is static, its timing into the gate does not matter. Every shift edge and both capture
pulses therefore reach every flop of the domain. The registers on the free clocks (the gate's enable
logic, the synchronizers into the domain, the lane valid flops and the reset registers) do not pass the
root gate and are clocked the same way.

In functional mode the gate follows ``ENA``, the OR of registered busy flags on the free clock of the
domain. A domain's gate is open while bins are in a lane's pipeline, a frame timer or period is
running, a conversion runs, the FIFO holds words or is being written, the solver fits, the trim unit
computes or hands a set over, a configuration or status request arrives, or any reset that the domain
sees is asserted. It is closed when all of these flags are low, that is with no bins arriving and the
solver waiting. The full list of terms is in the specification (section "Clocking, resets and registers",
subsection "Root gates").

pclk mux in capture
-------------------

``u_pclk_mux`` is a ``clock_mux`` of two cells, ``u_pclk_mux.u_select_inv`` (INVx2_ASAP7_75t_L) and
``u_pclk_mux.u_mux`` (AO22x2_ASAP7_75t_L). It selects ``pclk`` (pin ``A1``) when ``test_mode`` is low
and the delayed ``scan_clk`` (``clock_shift_delay_1_out`` on pin ``B1``) when it is high, and drives
``pclk_muxed``. Two delay cells, ``clock_shift_delay_0`` (BUFx4_ASAP7_75t_SL) and
``clock_shift_delay_1`` (HB4xp67_ASAP7_75t_L), take ``scan_clk`` from its port to the mux, so that the
register file's shift clock arrives close to the fast domains'. The mux's select is ``test_mode`` alone,
so in capture the register file, its synchronizers and reset flops capture on ``scan_clk``, not on the
controllers' pulses. You can give the pclk domain its capture pulse anywhere in the capture window,
provided ``scan_clk`` is low when ``scan_en`` falls and when it rises. The ``pclk`` port is not used in
test and can run or stop, subject to the ``test_mode`` rule above. The APB ports are timed against
``scan_clk`` in capture, with the functional 4.0 ns budget.

Scan chains
-----------

The chains are stitched after placement and ordered by clock leaf after the tree is built. Each chain
input passes a buffer next to its pin (``scan_input_buffer_N``, BUFx4_ASAP7_75t_L) and three to five hold
buffers (BUFx2_ASAP7_75t_R), and each chain output is driven through ``scan_output_buffer_N``
(BUFx4_ASAP7_75t_L), on chain 7 after two more buffers. The SDFH scan flops of the kit have only an
inverted output, so each scan input takes the ``QN`` of the flop before it, and the shifted data inverts
at every flop. A bit at ``scan_in[N]`` leaves ``scan_out[N]`` inverted once per flop of the chain, so it
arrives inverted on chains of odd length and true on chains of even length. The chain order is written
to the flow's report ``scan_chain_order.txt``.

.. table:: Scan chains of run 13, from the layout's scan report and the final netlist

   =====  ========  ======  ========  ========  ========  =======================================================
   Chain  Domain    Length  scan_in   scan_out  Polarity  First and last flop
   =====  ========  ======  ========  ========  ========  =======================================================
   0      clk_spec  1,948   [0]       [0]       true      gen_lane[3].u_lane.u_products.cross_imag_part[2][13]_reg,
                                                          gen_lane[3].u_lane.u_cross_pong.read_data[34]_reg
   1      clk_spec  1,949   [1]       [1]       inverted  gen_lane[3].u_lane.cross_sum[47]_reg,
                                                          gen_lane[3].u_lane.u_products.power_a_part[2][3]_reg
   2      clk_spec  1,949   [2]       [2]       inverted  gen_lane[3].u_lane.u_products.power_a_part[2][7]_reg,
                                                          u_reset_control.apb_reset_at_spec_reg
   3      clk_fit   1,774   [3]       [3]       true      u_solver.weight_sum_ring[0][12]_reg,
                                                          u_reset_control.apb_reset_at_fit_reg
   4      pclk      181     [4]       [4]       inverted  u_regfile.apb_prdata[23]_reg,
                                                          u_regfile.apb_prdata[3]_reg
   5      clk_fit   1,775   [5]       [5]       inverted  u_config_fit.config_values[77]_reg,
                                                          u_config_fit.config_values[74]_reg
   6      clk_fit   1,774   [6]       [6]       true      u_config_fit.config_values[35]_reg,
                                                          u_config_fit.config_values[0]_reg
   7      clk_fit   1,775   [7]       [7]       inverted  u_trim_fit.change_delay[7]_reg,
                                                          u_trim_fit.previous_band[311]_reg
   =====  ========  ======  ========  ========  ========  =======================================================

The chains hold 13,125 flops (5,846 in clk_spec, 7,098 in clk_fit, 181 in pclk). The longest chain
needs 1,949 shift cycles, or 19.5 us at 100 MHz. Each chain stays in one domain, and in shift every domain
runs on ``scan_clk``, so no lockup latch is needed. No chain ends on a synchronizer stage. The scan shift
check of the own checks (``make scan_shift``) shifts a pattern through all eight chains of the final
netlist of run 13 and passes, with the lengths and polarities of the table.

Flops outside the chains
~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Flops and storage that the chains do not reach

   ===============================================  ======  ==========================================================
   Cells                                            Count   Reason
   ===============================================  ======  ==========================================================
   Clock controller flops of ``u_occ_spec`` and     10      They make the test clocks and run on the PLL clock
   ``u_occ_fit`` (two synchronizer stages,                  directly. Shifting them would make the capture pulses
   ``scan_en_delayed_reg``, ``pulse_window[1:0]``)          depend on the pattern, and they clear themselves
                                                            during every shift
   Reset synchronizer flops                         18      Asynchronous set and clear flops
   (``u_reset_control.u_*_sync.gen_stage[0|1]``)            (DFFASRHQNx1_ASAP7_75t_L), which the kit has no scan
                                                            version of. They keep their functional structure in
                                                            test, and the reset registers that follow them are in
                                                            the chains
   Clock gate latches (inside the ICG cells)        31      Part of the kit's clock gate cell
   Accumulator and FIFO macros                      17      Register-file macros, reached only through the scan
                                                            flops at their pins. The block has no memory self-test
   ===============================================  ======  ==========================================================

Because the reset synchronizers are not controllable, hold ``rst_spec_n``, ``rst_fit_n`` and ``presetn``
high during shift and capture. After the last reset release, the first two shift cycles set every
synchronizer to its released state, and it stays there for the rest of the test.

Crossings in capture
--------------------

Paths between clk_spec and clk_fit are not captured at speed. The two controllers' pulses are not
aligned, so a value launched by one domain's pulse reaches the other domain at no defined time. The
capture SDC keeps the functional bound on these paths (one period of the capturing clock, with no hold
check) instead of a false path, so that the FIFO pointers, handshakes and trim set stay bounded in
capture too. The same holds between ``scan_clk`` on the pclk flops and both fast domains. ATPG must treat
the capture of every crossing endpoint (the first stage of each synchronizer and the held data
registers) as unknown. A crossing can still be tested in a pattern that pulses only the capturing
domain, for example with the other domain's PLL clock stopped, since a stopped PLL clock gives its
domain no pulse.

Clock insertion
---------------

The insertion of each tree is measured from its port, with the port buffer, the controller, the root
gate and the extracted wires included. The first table is the flow's report on the final database of
run 13, over every register clock pin (the controllers' own flops aside) and every macro clock pin of
the domain. The second gives the sign-off command's mean clock arrival at the registers in each mode,
on the same database.

.. table:: Insertion delay from the port at the registers and macro clock pins (flow report, run 13)

   ========  ======  ==========  ==========  =========  ==========  ==========  =========  ===========
   Tree      Sinks   SS min ps   SS max ps   SS skew    FF min ps   FF max ps   FF skew    Budget at SS
   ========  ======  ==========  ==========  =========  ==========  ==========  =========  ===========
   clk_spec  5,885   246.3       309.8       63.5       142.2       197.8       55.6       350 / 80
   clk_fit   7,105   234.8       274.1       39.4       136.1       166.0       29.9       350 / 80
   pclk      187     142.0       156.1       14.1       71.4        82.7        11.3       350 / 80
   ========  ======  ==========  ==========  =========  ==========  ==========  =========  ===========

.. table:: Mean clock arrival at the registers (sign-off command, run 13), in ps

   ========  ========  =====  =====  =====
   Mode      Clock     SS     TT     FF
   ========  ========  =====  =====  =====
   func      clk_spec  249.6  202.8  179.9
   func      clk_fit   231.5  186.8  165.0
   func      pclk      138.3  104.6  86.6
   shift     scan_clk  249.6  198.7  173.6
   capture   clk_spec  281.0  225.9  198.5
   capture   clk_fit   263.8  210.6  184.1
   capture   scan_clk  218.4  162.3  131.9
   ========  ========  =====  =====  =====

Every tree is within its budgets of 350 ps insertion and 80 ps skew at SS. The macro clock pins arrive
between 10.3 ps before and 25.6 ps after the mean register arrival of their domain at SS. In capture
the fast clocks pass the pulse gate and the test mux as well, so they arrive 31 to 32 ps later at SS
than in functional mode on the mean, and 33 to 35 ps later at the last sink (table below, 1.2 aside).

``make targets`` measures every mode, each with its own constraints: the arrivals from the clock port
in force in that mode (scan_clk in shift, and for the pclk flops in capture) at every register and macro
clock pin below each controller or the pclk mux. It judges each against the budgets.

.. table:: Maximum insertion by mode and skew at SS on every release (make targets, runs 23 and 24), in ps

   =======  ========  ========  =====  =====  =====  =====  =====
   Mode     Domain    Clock     1.0    1.1    1.2    2.0    2.1
   =======  ========  ========  =====  =====  =====  =====  =====
   func     clk_spec  clk_spec  309.8  309.8  344.0  312.5  307.0
   func     clk_fit   clk_fit   274.1  276.2  278.7  293.2  288.6
   func     pclk      pclk      156.1  156.1  146.2  131.3  127.7
   shift    clk_spec  scan_clk  319.5  319.6  322.5  315.5  315.6
   shift    clk_fit   scan_clk  283.9  285.9  286.2  296.1  296.8
   shift    pclk      scan_clk  241.8  241.8  192.1  157.3  262.3
   capture  clk_spec  clk_spec  343.2  343.2  348.8  347.3  340.3
   capture  clk_fit   clk_fit   308.7  310.7  313.0  327.0  322.9
   capture  pclk      scan_clk  241.8  241.8  192.1  157.3  262.3
   skew     clk_spec            63.5   63.5   64.1   58.7   61.5
   skew     clk_fit             39.4   39.4   40.6   50.2   44.8
   skew     pclk                14.1   14.1   11.3   11.0   6.9
   =======  ========  ========  =====  =====  =====  =====  =====

Each domain keeps its skew in every mode, since the modes differ only above the controllers. In 1.2 the
functional clk_spec path carries a repair buffer on the port net ahead of the mode mux (28.4 ps at SS)
that the capture path does not, so capture is only 4.8 ps later than func there, and it meets the 350
ps budget with 1.2 ps to spare. 2.0's clk_spec capture figure leaves 2.7 ps. The 1.2 and 2.1 figures
come from run 23's builds, the others from run 24's rebuilds, whose functional figures equal those of
runs 13, 14 and 19.

Test timing at sign-off
-----------------------

The sign-off of run 13 meets setup and hold in every mode at every corner, and the sign-off pending
list is empty. The spacing of ``scan_en`` against ``scan_clk`` at the test muxes is a matter of the
protocol, not of sign-off, and is derived in "Test enables".

.. table:: Test timing at sign-off (run 13)

   ===========================================  ===============================================================
   Check                                        Worst slack
   ===========================================  ===============================================================
   Hold in shift                                +5.1 ps at FF
   Hold in shift on the input of chain 0        +7.7 ps at FF, from ``scan_in[0]`` to the scan input of
                                                ``gen_lane[3].u_lane.u_products.cross_imag_part[2][13]_reg``
   Setup in capture                             +5.3 ps at SS, on a lane 3 product path, the same as in the
                                                functional mode
   Hold in capture                              +5.1 ps at FF
   Output hold of ``scan_out`` in shift         +31.0 ps at FF
   ===========================================  ===============================================================

The slack on the paths from the ``scan_in`` pins assumes the SDC's minimum input delay of 0 against
``scan_clk``, so it depends on the tester's timing of those pins as well as on the block.
