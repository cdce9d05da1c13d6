Scan enable tree and the routed ECO
===================================

Run 12 is the closure run after run 11. It builds the flow of commit c6d5ac6 on the same RTL at
twelve threads, from placement repair on, with run 11's results up to global placement (their stage
keys are unchanged). It is the first run whose routed ECO, fill, final views and hand-off views all
finished, and the first whose sign-off came from ``make signoff``, which recorded runs/signoff.csv.

Causes and fixes
----------------

**scan_en without a buffer tree.** Every mode holds scan_en and test_mode constant by case analysis,
and buffer_ports and repair_design leave a net under case analysis alone, so in run 11 the port drove
all 13,158 scan-enable pins (sign-off slew 496 ns). Placement repair now lifts the case analysis while
the ports are buffered and fanout, slew and capacitance are repaired, and sets it again before the
setup repair:

.. code-block:: text

   [INFO RSZ-0038] Inserted 1525 buffers in 215 nets.      (run 11: 380 buffers in 214 nets)
   Port scan_en drives 1 pins after the repair
   Port test_mode drives 1 pins after the repair

The electrical check's slew misses are gone, and only its stale pending row failed.

**Timed capture on run 11.** The timed capture simulation failed at every PLL phase on run 11. The
extractor first kept an SDF wire into a pin that the bench drives, and then the real cause showed: the
unbuffered scan_en reached the test muxes 7.9 to 11.8 ns after the port (runs/timed-capture.rst). On
run 12 a further defect of the check showed. Timing repair swapped the two inputs of one AND pair of the
clk_fit test mux (capture clock on A2, inverted select on A1), and the bench named the mux inputs by
pin, so it read the clock as a select. The extractor of commit 18edf02 names each input by its net.
The ``make signoff`` of run 12 ran the older extractor and failed on that swap. The same netlist and
SDF with the new extractor pass:

.. code-block:: text

   case spacings (ps) and window                               ss spec    ss fit   ff spec    ff fit
      1 200 after fall, 8.9 ns, stopped, 200 before rise         16/16     16/16     16/16     16/16
     11 1000 after fall, 40.0 ns, stopped, 1000 before rise      16/16     16/16     16/16     16/16
   OCC_TIMED PASS

``make occ_timed_fails`` on the same SDF passed its control run and failed each of its three spoils
with its miss.

**ECO margins.** The first try of the ECO kept 15 ps of hold margin. Global route repairs hold to
10 ps, so that asked for 6,531 hold buffers and 12,886 nets to route again, and the run was stopped.
The flow's extraction had matched sign-off's hold misses on run 11 exactly, so 5 ps of margin serves
on both checks. The ECO then found 35 hold endpoints and added 29 hold buffers.

**ECO router stop.** The ECO's detailed routing stopped 70% into its first pass with DRT-1231 on
``u_trim_fit.last_good_band[103]_reg/SE``, a pin of a net that the ECO had not touched. flow/eco_route.sh
now routes again with that pin's net cleared too. The second attempt converged to 0 violations.

**Timing views.** The views were written with ``set_drive 0`` on top of the SDC's driving cells. On run
11's database at FF that still left 6.8 ps in every clock-to-output arc and 4.5 ps in setup and hold
against views written from an SDC without the driving cells. The views stage now writes such a copy.

Results
-------

Flow reports, extracted wires, worst slack in ps and failing endpoints:

.. list-table::
   :header-rows: 1

   * - Scene
     - Run 11 before the ECO
     - Run 12 before the ECO
     - Run 12 after the ECO
   * - func_ss setup
     - −22.4 (25)
     - −24.6 (27)
     - −12.4 (7)
   * - func_ff hold
     - −5.2 (3)
     - −1.1 (1)
     - 5.1 (0)
   * - shift_ff hold
     - −6.4 (27)
     - −1.1 (1)
     - 5.1 (0)
   * - capture_ss setup
     - −22.4 (25)
     - −24.6 (27)
     - −12.4 (7)

The ECO's setup repair reached +5.0 ps on the global router's estimate of the nets that it changed,
and the routed wires took about 17 ps of that back. The worst path launches from
``gen_lane[1].u_lane.s0_data[4]_reg`` at 270.9 ps and captures at
``u_products.cross_real_part[2][15]_reg`` at 212.8 ps (both derated), with an OR3x1 of 124 ps on it.
A second ECO round on the routed ECO database was tried as a stage of its own and stopped in
repair_timing with RSZ-0074 (global routes that no longer reach a net's pins), so it was dropped.

Hold buffers: 3,603 at cts_repair, 632 at global route and 29 in the ECO, 4,264 in all (run 11 3,763
before its ECO, run 08 6,225). Stage times: cts_repair 1,076 s, global route 1,637 s, detailed
routing 1,523 s, ECO 2,111 s with both routing attempts.

Clock arrivals from the ports on the final database at SS (make targets): clk_spec 246.3 to 309.8 ps
(skew 63.5), clk_fit 234.8 to 274.1 ps (39.4), pclk 142.0 to 156.1 ps (14.1).

Sign-off
--------

``make signoff`` at commit 6894b51's flow (run in the checkout of c6d5ac6, whose flow, constraints and
sign-off configuration are the same) gave SIGNOFF FAIL: 26 checks passed, and slack, electrical and
record failed.

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
         fail pending/slew/*: nothing fails under the pending row band_aligner:electrical:slew/*: remove the row
   FAIL  slack        60 of 64 items passed
         fail pending/hold/func/FF: nothing fails under the pending row band_aligner:slack:hold/func/FF: remove the row
         fail setup/func/SS: -0.012439 ns (at least 0), ... 7 of 27627 endpoints miss, by 0.04443 ns in all
         fail hold/shift/FF: -0.003232 ns (at least 0), scan_in[0] to gen_lane[3].u_lane.u_products.cross_imag_part[2][13]_reg/SI; 1 of 27393 endpoints miss
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row band_aligner:record: remove the row

The stale rows are removed. The shift hold miss is on a port path. Sign-off ties the scan_in budget to
``u_solver.unwrapped_ring[2][21]_reg/CLK`` on the extracted final tree, while the flow resolved it at
the clock tree stage, without wire parasitics, to ``u_config_spec.config_values[2]_reg/CLK``, so the
flow's worst shift hold read +5.1 ps. Resolving the port budgets on the routed database with its
extraction ahead of the ECO was not tried.

Own checks of the same run: targets met (134,528 cells, SLVT 6.7%, utilization 57.2%), four_state,
occ_capture, scan_shift (13,125 flops on 8 chains) and the power ratio (1.5%: idle 0.926 mW against
60.234 mW of standard-cell power) pass. On run 11's database, ``make power_ratio_fails`` read 47.8%
with both root gates forced open in the idle window and failed, as it must.

Not checked: a clean checkout was not built end to end for this run, and the ECO's 27 router markers
counted in reports/eco_route.txt, against an empty DRC report and a clean sign-off drc, were not
traced.
