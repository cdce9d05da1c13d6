Timed capture on the routed clock paths
=======================================

Both clock controllers were simulated with the delays of the routed layout, to see whether each
capture passes exactly two full PLL pulses and whether the switches between scan_clk and the capture
clock are clean. The layout is the final database of run 08b with its extracted SPEF. The check fails
on it. The pulse gate of each controller has its test enable on scan_en, so every capture whose
scan_en fall meets a high PLL phase at the test mux, about half of them, gets a runt or a third pulse. With that pin held low, as in the RTL, the captures are clean,
and what remains are glitches at the closest scan_en spacings that the tester conditions allow.

Method
------

``flow/write_sdf.tcl`` loads the Liberty of one corner, reads ``final.odb`` and ``final.spef``, drives
the ports as the mode constraints do and writes the SDF of the whole block with OpenSTA. The SS and FF
files are written in separate sessions (50 s and 67 s, 1.7 GB each). ``scripts/occ_timed_extract.py``
then takes from ``final.v`` the fan-in of one leaf register's clock pin back to the ports, which holds
the whole controller, the root gate and the tree buffers. Every cell, net and delay comes from the
final netlist and the SDF unchanged, and only the instance names are made plain (dots become ``__``),
because Icarus splits SDF names at every dot. The root gate's enable is cut and driven by the
testbench, low in test mode and high in func mode.

.. table:: Extracted paths (30 cells per domain)

   ========  ==============================================  ======  ====================================
   Domain    Leaf register                                   Depth   Other cells
   ========  ==============================================  ======  ====================================
   clk_spec  ``gen_lane[0].u_lane.conv_bank_delay[0]_reg``   8       19 controller cells, root gate,
                                                                     scan_clk input buffer
   clk_fit   ``u_config_fit.config_values[0]_reg``           7       the same, and ``load_slew34023`` on
                                                                     scan_en to the test mux
   ========  ==============================================  ======  ====================================

The leaf is the deepest register below the root gate through buffers alone. Icarus 13 runs with
``-gspecify -ginterconnect`` and ``$sdf_annotate``. The kit's cell models have specify blocks, but
their 1 ns/10 ps time scale is changed to 1 ps/1 fs in the run-time copy, because Icarus reads the SDF
values in the model's unit and would round them to 10 ps. Its SDF reader rejects COND, so the five
cells with state-dependent arcs (both muxes, both clock gates, one OAI21) get a model of their own with
every conditional arc's delay from the SDF written in. The SS run takes the late value of each arc and
the FF run the early one. For every probe, the testbench holds the simulated insertion delay of the
func, capture and shift paths to the range that the extractor sums from the SDF, so an SDF entry that
is not applied fails the run.

Each run passes 40 func cycles, enters test mode, runs the 17 cases of
``tests/cases/occ_timed/protocol.cases`` and passes 40 more func cycles. It is repeated at 16 PLL phases for
each domain and corner (64 runs, 1,088 captures). The probes are the controller output, the root gate
output and the leaf clock pin. A phase is full within 5% of its clock's period, and any phase shorter than
a full PLL phase less that band is a runt. At the test mux, the select must never change with the
capture clock high, and a select edge that meets scan_clk high must not leave a runt.

Capture pulses
--------------

Every capture with two pulses at all three probes had full phases. The ranges below cover all of those
captures in the run of the final netlist (half periods 444.45 and 555.55 ps).

.. table:: Capture pulse widths (ps)

   ======  ========  ========  =============  =============  ===============  ================
   Corner  Domain    Probe     High           Low            Rise to rise     Full captures
   ======  ========  ========  =============  =============  ===============  ================
   SS      clk_spec  root      445.61–450.51  438.65–443.29  888.90           181 of 272
   SS      clk_spec  leaf      461.89–466.80  422.37–427.01  888.90
   SS      clk_fit   root      557.54–562.42  548.96–553.56  1110.25–1111.95  118 of 272
   SS      clk_fit   leaf      571.50–576.38  534.99–539.60  1110.25–1111.95
   FF      clk_spec  root      442.48–445.09  443.93–446.42  888.90           169 of 272
   FF      clk_spec  leaf      448.66–451.28  437.75–440.24  888.90
   FF      clk_fit   root      553.44–556.04  555.18–557.66  1110.38–1111.82  118 of 272
   FF      clk_fit   leaf      559.48–562.09  549.14–551.62  1110.38–1111.82
   ======  ========  ========  =============  =============  ===============  ================

The leaf pulses are 16 to 22 ps wider than half a period at SS, because the BUFx16f tree rises faster
than it falls. The spread of a few ps, and the rise-to-rise spacing off the period by up to 0.85 ps, come
from the state-dependent mux arcs when scan_clk toggles during the window. One clean capture at each
corner (phase 8 of the run with the pulse gate's test enable low):

.. code-block:: text

   SS clk_spec: root high 445.61 445.88 low 443.29 period 888.90, leaf high 461.89 462.16 low 427.01 period 888.90
   FF clk_spec: root high 442.48 442.60 low 446.42 period 888.90, leaf high 448.66 448.79 low 440.24 period 888.90
   SS clk_fit:  root high 557.54 557.81 low 553.56 period 1111.10, leaf high 571.51 571.78 low 539.59 period 1111.10
   FF clk_fit:  root high 553.44 553.57 low 557.66 period 1111.10, leaf high 559.48 559.61 low 551.62 period 1111.10

The first pulse rose 3.1 to 4.5 PLL periods after the scan_en fall and the last one ended within 6.0,
inside the 6.5 periods of the specification.

Leaving and returning to scan_clk
---------------------------------

Scan replacement joins the test enable of every clock gate whose test enable is tied low to scan_en,
and the controllers' pulse gates are among them (``u_occ_spec.u_pulse_gate.u_icg`` has ``.SE(scan_en)``
in ``final.v``). The pulse gate therefore passes the PLL clock all through shift. When scan_en falls
while the PLL clock is high at the gate, the gate stays open until that clock falls, and the test mux
has already switched to it. The capture then gets a runt or a third pulse:

.. code-block:: text

   MISS at 401868.95 ps, controller: runt: high phase of 362.56 ps
   MISS at 402169.63 ps, leaf: runt: high phase of 378.96 ps
   Capture 14: fall 2500 ps after scan_clk, low 8.9 ns, scan_clk stopped, rise 2500 ps before scan_clk,
     PLL phase 0.071: controller 3 pulses, root 3 pulses, leaf 3 pulses

In the four usual cases, a capture failed whenever the test mux select switched while the open pulse
gate passed a high PLL phase. At the port, that is a scan_en fall at phases 0.00 to 0.46 of the PLL
period for clk_spec, and at 0.95 to 0.45 for clk_fit at SS, whose select arrives about 50 ps later.
The return to shift met the capture clock high at the mux 23 times. Only 2 of the 64 runs passed. The
RTL's pulse gate has its test enable tied low, and the specification relies on that. The fix belongs
in scan replacement, which must leave the controllers' gates alone.

The same runs with the extracted pulse gate's SE tied low (``--pulse-gate-test-low``) show what the
rest of the controller does. Every capture with spacings of 100 ps and more passes, at every phase, in
both domains and corners. The sweep of the scan_en edges against scan_clk (running during the
capture) gives the closest spacings that are clean:

.. table:: scan_en edges against scan_clk edges, pulse gate's test enable low (passes of 16 PLL phases)

   =================================================  ========  ========  ========  ========
   scan_en                                            SS spec   SS fit    FF spec   FF fit
   =================================================  ========  ========  ========  ========
   Falls 1 ps after a fall, rises 1 ps before a rise  16        16        16        16
   Falls and rises 1 ps after a fall                  0         16        16        16
   Falls and rises 5 to 100 ps after a fall           16        16        16        16
   Falls and rises 1 to 20 ps before a rise           16        0         16        0
   Falls and rises 50 ps before a rise                16        0         16        16
   Falls and rises 100 ps before a rise               16        16        16        16
   =================================================  ========  ========  ========  ========

The first row has scan_clk stopped during the capture and the others have it running. In clk_fit,
scan_en reaches the test mux select through ``load_slew34023``, 51.1 ps (SS) and 24.1 ps (FF) after a
scan_clk rise that left the ports together with it. A scan_en fall less than that ahead of a scan_clk
rise passes a runt, of up to 72.7 ps at the leaf. In clk_spec, scan_en rises at the mux 1.5 ps ahead
of a simultaneous scan_clk fall, which leaves a 0.5 ps glitch at 1 ps spacing that the mux model's
inertial delay hides from the probes. The tester conditions only ask for scan_clk to be low when scan_en
changes, so they need a margin of about 100 ps on both sides.

Spoiled cases
-------------

``make occ_timed_fails`` starts from the paths with the pulse gate's test enable low and the cases of
``control.cases``, which passed at SS in both domains at 4 phases. Each spoil failed in all 8 runs with
the expected miss:

.. table:: Spoiled runs

   ============================================  =====================================================
   Spoil                                         Miss
   ============================================  =====================================================
   Pulse register loads 01 (netlist tie)         ``capture 1: 1 rises and 1 falls`` at every probe
   scan_en falls 2.5 ns into a scan_clk pulse    ``test high phase of 2523.82 ps is neither a PLL nor a
                                                 scan_clk phase``
   scan_en low for 3 ns                          ``capture 2: 0 rises and 0 falls``
   ============================================  =====================================================

Commands and run times
----------------------

.. code-block:: text

   make occ_timed FINAL_BUILD=<run 08b flow folder>          fails, 3 min 1 s with both SDF files, 1 min 10 s without
   make occ_timed_fails FINAL_BUILD=<run 08b flow folder>    passes, 2 min 15 s
   OCC_EXTRACT_OPTIONS=--pulse-gate-test-low FINAL_NETLIST=... SDF_DIR=... scripts/occ_timed.sh <folder>
                                                             fails on the spacings, 1 min 10 s

Each simulation takes under 0.1 s. The extraction reads the 644,086 instances of ``final.v`` in about
12 s per domain and corner.

Not covered
-----------

- One leaf per domain, the deepest by stage count. It is not the latest sink (run 08's worst clk_spec
  insertion at SS is 398 ps, this leaf's func insertion 331 ps), and macro clock pins, local clock
  gates and the loads of the free clocks are not simulated.
- Icarus evaluates no timing checks, so the flops' setup, hold and width limits are not checked and the
  synchronizer never goes metastable. Pulses shorter than a cell delay are filtered by the models'
  inertial delays, and only the test mux has a pin monitor for them.
- One SPEF serves both corners, with no derates and no crosstalk. The PLL clock is ideal, with no
  jitter and a 50% duty cycle, and the ports switch with no tester skew.
- The TT corner, the pclk domain and the capture of the pclk flops on scan_clk were not run.
  test_mode changes only while both clocks are low.

Run 11
------

On run 11's routed netlist every run first failed with ``SDF ERROR: ... Could not find intermodpath!``.
The leaf register's SE pin is on the scan_en port net in that layout, so the extracted SDF kept a wire
from scan_en into a pin that the extracted netlist ties to ``leaf_low``. The extractor now drops the
SDF wires into every pin that the testbench drives (the leaf's data and scan pins, the cut root gate
enable and the spoiled pins). The pulse gates' test enables are tied low by TIELO cells in run 11, as
in the RTL, so ``--pulse-gate-test-low`` changes nothing there.

The check still fails on run 11, and that failure is real. scan_en drives its 13,158 loads straight from
the port (12.5 to 15.8 pF, 2.0 pF of it wire), so its edges reach the test mux 10.45 ns (fall) and 11.77
ns (rise) after the port at SS, and 7.86 and 8.29 ns after it at FF. With an ideal step at the port, the
wire alone still takes 6.7 ns at SS. At SS the windows of 8.9 and 10 ns never reach the controllers, and
at both corners the pulses come after the window has closed at the port, so the captures see no pulse,
one or three. The 30 to 36 ns slew at the test mux select is carried into the slew of the test mux
output, which gives the mode mux a B1 to Y fall of 189 to 237 ps at SS and stretches every test clock
pulse to 636 ps high and 253 ps low at the controller. At FF the 40 ns window passes two clean pulses,
late:

.. code-block:: text

   MISS at 415199.00 ps, controller: capture 11: last pulse ends 14.96 periods after the fall
   Capture 11: ... controller high 442.44 442.54 low 446.46 period 888.90 first 13.46 last 14.96,
     leaf high 455.81 455.90 low 433.09 period 888.90 first 13.64 last 15.15

For comparison, SDF was also written with the scan_en net's parasitics removed and an ideal port. On
that SDF every run passes, and ``make occ_timed_fails`` fails each spoil in all 8 runs with its miss.

.. table:: Run 11, 16 PLL phases per row

   ======  ========  ======  ===========  ======  =============  =============  ================
   Corner  Domain    Routed  Routed       Ideal   Ideal leaf     Ideal leaf     Ideal leaf first
                     passed  two-pulse    passed  high (ps)      low (ps)       (periods)
                             captures
   ======  ========  ======  ===========  ======  =============  =============  ================
   SS      clk_spec  0       16 of 176    16      465.86–469.68  419.39–423.04  3.31–4.30
   SS      clk_fit   0       16 of 176    16      575.64–579.45  531.82–535.46  3.25–4.23
   FF      clk_spec  0       16 of 176    16      455.66–457.97  431.02–433.24  3.21–4.20
   FF      clk_fit   0       16 of 176    16      565.00–567.31  543.89–546.10  3.16–4.14
   ======  ========  ======  ===========  ======  =============  =============  ================

The control run of ``make occ_timed_fails`` fails on run 11's SDF, so the spoils were not run on it.
Placement repair now builds a buffer tree on scan_en, and the check must pass on the next layout
before the controllers are signed off.

Run 13 protocol spacing
-----------------------

In run 13, ``scan_en`` reaches the test muxes through its buffer tree, and the protocol's 200 ps spacing
between a ``scan_en`` edge and the next ``scan_clk`` rise left about 6 ps at SS. The spacing is now
derived from the arrivals at the muxes and set to 500 ps (test integration guide, "Test enables").

The arrivals were reported by OpenSTA on run 13's ``final.odb`` and ``final.spef`` with the SS Liberty,
the ports driven by BUFx4_ASAP7_75t_R as in the mode constraints, and both pins timed from one tester
clock with zero input delay (``create_clock -name tester -period 10000`` and ``set_input_delay 0 -clock
tester`` on both ports, then ``report_arrival`` on each mux pin). The session was run once without a
derate and once with the ±5% of the mode constraints. Each line gives early:late:

.. code-block:: text

   Without derate
   == u_occ_spec.u_test_mux.u_mux/B1 net scan_clk
   (tester ^) r 15.51:16.15 f 14.19:14.87
   == u_occ_spec.u_test_mux.u_mux/B2 net net31299
   (tester ^) r 195.93:208.73 f 198.55:209.55

   With set_timing_derate -early 0.95 and -late 1.05
   == u_occ_spec.u_test_mux.u_mux/B1 net scan_clk
   (tester ^) r 14.74:16.96 f 13.48:15.62
   == u_occ_spec.u_test_mux.u_mux/B2 net net31299
   (tester ^) r 186.14:219.17 f 188.62:220.02
   == u_occ_fit.u_test_mux.u_mux/B2 net net31299
   (tester ^) r 186.12:219.14 f 188.61:220.00

The late ``scan_en`` fall against the early ``scan_clk`` rise is 194.04 ps, or 205.28 ps derated. With
100 ps of margin for tester channel skew, crosstalk and supply drop, that is 305 ps, which the protocol
rounds up to 500 ps. The extractor now prints the same pairing from the SDF for every domain and corner,
with the early ``scan_clk`` value taken from the SDF's early column:

.. code-block:: text

   At the test mux a late scan_en fall (209.55 ps) lags an early scan_clk rise (15.51 ps) by 194.04 ps, 205.29 ps with the derate
   At the test mux a late scan_en rise (208.73 ps) lags an early scan_clk rise (15.51 ps) by 193.22 ps, 204.43 ps with the derate
   At the test mux a late scan_en fall (107.88 ps) lags an early scan_clk rise (7.30 ps) by 100.58 ps, 106.34 ps with the derate

The first two lines are clk_spec at SS and the last is clk_spec at FF. The clk_fit lines differ by less
than 0.03 ps. The derated figure of the check is 205.29 ps because it uses the unrounded arrivals.

A sweep of the spacing before a running ``scan_clk`` rise, at SS and 2 PLL phases per domain, shows
where the simulation of the SS SDF (late value of every arc, 193.4 ps between the two pins) starts to
fail:

.. table:: scan_en changing a spacing before a scan_clk rise, run 13 at SS (passes of 2 PLL phases)

   ============  ========  ========  ==========================================================
   Spacing (ps)  clk_spec  clk_fit   Miss
   ============  ========  ========  ==========================================================
   150           0         0         glitch of 43.39 ps at the mux, runts at every probe and
                                     3 pulses
   190           0         0         glitch of 3.39 ps at the mux
   192           0         0         glitch of 1.39 ps at the mux
   193           0         0         glitch of 0.39 ps at the mux
   194, 195,     2         2         none
   200, 300,
   500
   ============  ========  ========  ==========================================================

The protocol cases now use 500 ps as the closest spacing, with running ``scan_clk`` cases at 500, 1000
and 2000 ps from each edge, and the cases at 200 and 300 ps are gone. ``make occ_timed_fails`` has a
fourth spoil, ``close_spacing.cases``, which drops ``scan_en`` 150 ps before a running ``scan_clk``
rise and must print ``glitch: the test mux select fell``.

.. table:: Timed capture on run 13

   =============================================  =============================  =============================
   Figure                                         200 ps spacing                 500 ps spacing
   =============================================  =============================  =============================
   Margin at SS, nominal (late against early)     5.96 ps                        305.96 ps
   Margin at SS, derated                          −5.28 ps                       294.72 ps
   ``make occ_timed``                             64 of 64 runs, 176 of 176      64 of 64 runs, 176 of 176
                                                  captures each (sign-off)       captures each
   =============================================  =============================  =============================

The runs on run 13's database, with ``BUILD`` set to a folder outside build/, ``FINAL_BUILD=build/flow``
and ``CHECK_THREADS=4``:

.. code-block:: text

   make occ_timed         OCC_TIMED PASS, 1 min 21 s for both SDF files (the same bytes as sign-off's), 53 s without
   make occ_timed_fails   control passes, and each spoil fails as it must, 2 min 12 s

   occ_timed failed scan_en_close_to_scan_clk_rise, as it must
     2 4850 after fall, 10.0 ns, running, 150 before rise         0/4       0/4
   MISS at 158959.55 ps: glitch: the test mux select fell 43.39 ps after scan_clk rose at the mux

Not checked: the TT corner, and the skew between the tester's channels, which only the margin covers.
The settling of ``scan_en`` at the scan flops and clock gates before the next ``scan_clk`` rise (0.82 ns
through the tree at SS) is not simulated, because the bench holds only the controller paths, and that
rule asks for more than 500 ps before a rise. The 1.1 database has not been run.
