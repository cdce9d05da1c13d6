Port budgets on the routed database and a threshold ECO
=======================================================

Run 13 is the closing run. It builds commit 1504402 from a clean clone at twelve threads with
``make THREADS=12 signoff``. The stages through detailed routing ran first at commit b1bca5a, whose
inputs to those stages are the same as 1504402's by the flow's content keys, and the rest of the
flow, the hand-off views and the sign-off ran at 1504402 in the same build folder. The run reproduced
run 12 exactly up to detailed routing (same clock tree and global route reports at the same thread
count).

Causes and fixes
----------------

**Shift hold on scan_in.** Run 12 missed hold at FF by 3.2 ps from scan_in[0] to a chain's first scan
input. Sign-off resolves each port budget on the extracted final layout, and the flow had resolved it
at the clock tree stage without wire parasitics, so the two took different reference registers. The
ECO stage now resolves the budgets again on the routed database with its extraction
(flow/eco_resolve.tcl), before the repair and again after the ECO's routing. With the new reference the
flow saw the miss that sign-off had reported:

.. code-block:: text

   Port budget of scan_clk,gen_lane[1].u_lane.u_products.power_b[24]_reg/CLK   (shift; run 12: u_config_spec.config_values[2]_reg/CLK)
   shift_ff    setup    5561.0 ps      0 failing  hold      -3.4 ps      2 failing     (before the ECO)
   shift_ff    setup    5561.0 ps      0 failing  hold       5.1 ps      0 failing     (after the ECO's routing)

**Setup lost in the ECO's routing.** The ECO repairs the nets that it changes on the global router's
estimate, and in run 12 the routed wires took about 17 ps of the repaired margin back. A new session
after the ECO's routing (flow/eco_vt.tcl) times every mode on the routed database's extraction and
swaps the combinational cells of setup paths under 5 ps to the next faster threshold flavour, and
those of hold paths under 3 ps to the next slower one. A cell goes faster only while its hold slack
keeps 10 ps. The kit's flavours of a cell differ only in the implant layers of the LEF, so no net is
routed again and the extraction stays valid:

.. code-block:: text

   func_ss     setup      -5.2 ps      3 failing  hold      30.5 ps      0 failing     (after the ECO's routing)
   Round 1: 12 setup paths under 5.0 ps, 8 cells faster; 0 hold paths under 3.0 ps, 0 cells slower
   Round 2: 0 setup paths under 5.0 ps, 0 cells faster; 0 hold paths under 3.0 ps, 0 cells slower
   func_ss     setup       5.3 ps      0 failing  hold      30.5 ps      0 failing

The same session on run 12's routed ECO database took setup from −12.4 ps to +5.3 ps with 10 swaps,
and ``signoff run --only timing`` on the filled result passed setup in every mode.

**Early exceptions in CI.** CI's early sign-off run read the placed database before the chains were
stitched, so the scan-port bounds of the functional and capture modes matched no path. On the stitched
database the same run finds a path for every exception, and ``make ci`` now builds through scan
stitching and runs the early check there. A clean clone at de616d8, whose flow and CI are those of
1504402, passed ``.ci/run``, and so did a clean clone at d6b1cdb, with the documents of this run, in
about 25 minutes with an empty HOME.

Results
-------

Flow reports, extracted wires, worst slack in ps and failing endpoints:

.. list-table::
   :header-rows: 1

   * - Scene
     - Run 12 after the ECO
     - Run 13 before the ECO
     - Run 13 after the ECO's routing
     - Run 13 after the threshold swaps
   * - func_ss setup
     - −12.4 (7)
     - −24.6 (27)
     - −5.2 (3)
     - 5.3 (0)
   * - func_ff hold
     - 5.1 (0)
     - −1.1 (1)
     - 5.1 (0)
     - 5.1 (0)
   * - shift_ff hold
     - 5.1 (0), against the clock tree stage's budget
     - −3.4 (2)
     - 5.1 (0)
     - 5.1 (0)
   * - capture_ss setup
     - −12.4 (7)
     - −24.6 (27)
     - −5.2 (3)
     - 5.3 (0)

The ECO changed 100 cells (57 added, 28 of them hold buffers), routed 134 nets again, and its detailed
routing stopped once with DRT-1231 on ``u_trim_fit.last_good_band[103]_reg/SE`` as in run 12; the
retry with that net cleared converged. Hold buffers: 3,603 at cts_repair, 632 at global route and 28
in the ECO, 4,263 in all. Stage times in seconds: cts_repair 1,020, global route 1,804, detailed
routing 1,735, ECO 2,654 (both routing attempts, four resolutions and the threshold swaps).

The ECO stage of run 13 was started twice. A second ``make``, still at commit b1bca5a, had run the
older ECO recipe in the same build folder for about 25 minutes at the same time, so both were
stopped, the ECO's results and logs were removed, and the stage ran again alone from the routed
database. The stages before it were not touched.

Sign-off
--------

``make signoff`` gave SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults
and record were not applicable. It wrote runs/signoff.csv.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1073 s
   PASS  electrical   19 of 19 items passed, 1067 s
   PASS  clocks       21 of 21 items passed, 1688 s
   PASS  drc          3 of 3 items passed, 1088 s
   PASS  lvs          7 of 7 items passed, 854 s
   PASS  ir           2 of 2 items passed, 1710 s
   figures: ... setup_slack_ns=0.005275 hold_slack_ns=0.005122 ...
   SIGNOFF PASS band_aligner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   Sign-off and own checks passed

.. list-table:: Sign-off, run 12 against run 13
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Setup slack, SS (func and capture)
     - −12.4 ps, 7 endpoints
     - +5.3 ps
   * - Hold slack, FF (every mode)
     - −3.2 ps in shift, 1 endpoint
     - +5.1 ps
   * - Static IR drop VDD / VSS
     - 1.41% / 1.64%
     - 1.41% / 1.64%
   * - Verdict
     - SIGNOFF FAIL (slack, and two stale rows)
     - SIGNOFF PASS

Own checks of the same run: targets met (clk_spec 309.8 ps and 63.5 ps of skew, clk_fit 274.1 and
39.4, pclk 156.1 and 14.1 at SS; 134,527 cells, SLVT 6.7%, utilization 57.2%), four_state,
occ_capture, occ_timed (64 of 64 runs, 176 of 176 captures per corner and domain), scan_shift
(13,125 flops on 8 chains) and the power ratio (1.5%: 0.927 mW idle against 60.234 mW of
standard-cell power, an estimate) pass.

The command notes what it left out. The DRC deck ran on 85 of the die's 425 windows, and 89,549
markers in 18 rules that stock blocks break too were not judged. The rtl check rests 583 of 42,497
compare points on 20,000 random cycles. One mutant (bit 30 of the saturated-beat counter) survives the
sign-off bench. The 27 router markers that reports/eco_route.txt counts after the ECO, against an
empty DRC report, were not traced.

Release 1.0
-----------

``signoff run signoff/band_aligner.toml --release`` ran at commit 931d354 (1504402 with this run's
runs/signoff.csv) on the same build and gave SIGNOFF PASS with the release bars:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS band_aligner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Commit 1504402 and this run are release 1.0.
