Five-lane derivative, first full pass, and both releases rebuilt from an empty build
====================================================================================

Run 15 has two parts, which ran side by side on the 15-core, 48 GB machine.

- **Releases 1.0 and 1.1 from an empty build.** A clean clone of commit 09f48a7, whose Makefile pins
  each release's thread count (the 1.0 stages at twelve threads, as in runs 12 and 13, the 1.1 ECO at
  eight, as in run 14), ran a plain ``make signoff`` into an empty build folder.
- **The five-lane derivative.** Its sources, plan, bench and layout ran in the working build at eight
  threads: ``make l5_report`` for the placement, which was judged before any routing, then ``make
  signoff_l5`` (commit 900d2ef, with the benches and the records of later commits) for the back end,
  the hand-off views, ``signoff run signoff/band_aligner_l5.toml --record`` and the own checks.

Stage keys
----------

``make stage_keys`` prints the content key of every stage of both releases. At 7b3edbe, the last
commit of run 14, and at every commit of this run they are equal for every database stage of 1.0 and
1.1, from ``kit`` (a06686f1edbd7ff9) and ``synth`` (7a76e256b5024e02) to ``handoff`` (467050f58c90e1dc),
and from the 1.1 ``source`` (3048dc17323ecbf0) to its ``handoff`` (fc55379e2167e46f). The one key that
changed is the 1.0 ``picture`` stage's (713c2925b83cc189 to 956c462cdb29d823), because
``scripts/layout_picture.py`` now colours a fifth lane and leaves a lane that the design lacks out of
its legend. Drawn with the new script from run 15's 1.0 final DEF and the title of run 13,
``doc/layout.png`` comes out byte for byte the same (md5 24239a4b9664c952614a7006e2754abd), and the old
and new scripts give the same file from the same DEF. The derivative runs the flow scripts from a copy
under ``build/l5/flow`` whose settings end with ``l5/settings.tcl``, so no 1.0 script changed.

Releases 1.0 and 1.1 from an empty build
----------------------------------------

The 1.0 chain ran from 13:14 to 16:00 (2 h 46 min of stages, at twelve threads, with the derivative's
stages and a CI run at the same time), and its sign-off with the own checks took 41 minutes more. The
1.0 stages repeated run 13 in every figure that could be compared:

- The hold buffers were 3,603 at cts_repair, 632 at global route and 28 in the ECO, and the ECO's
  detailed routing stopped once with DRT-1231 on ``u_trim_fit.last_good_band[103]_reg/SE``, all as in
  run 13.
- ``make targets`` on the final database gave clk_spec 309.8 ps insertion and 63.5 ps skew, clk_fit
  274.1 and 39.4 ps, pclk 156.1 and 14.1 ps, 6.7% SLVT and 57.2% utilization, run 13's figures.
- ``signoff run signoff/band_aligner.toml --record`` wrote the 20 figures of band_aligner into
  runs/signoff.csv, and the file did not change: setup +5.275 ps, hold +5.122 ps, 205.604 mW, 642,616
  um of wire, 16,900.7 um² of cells and the rest are run 13's values to the last digit.

That sign-off gave SIGNOFF FAIL on ``lock`` alone (27 checks passed). Commit 09f48a7 predates the copy
of the derivative's locked limits, and the lock check compares every locked file. Every other check
passed, and every own check passed (targets, four_state, occ_capture, occ_timed, scan_shift,
power_ratio 1.5%, check_handoff_sdc).

The 1.1 chain did not finish in the same make. Its ECO routing (18 GB) ran while the derivative's
detailed routing held 20 GB, and the kernel ended it:

.. code-block:: text

   eco/detail_route.sh: line 10: 29838 Killed    ECO_CLEAR_PINS=$pins $openroad eco/detail_route.tcl

The two chains' detailed routings cannot share the 48 GB of this machine with the sign-off runs, so
``make signoff`` signs off the two releases, and the derivative has its own target, ``make
signoff_l5``. The same build folder was brought to commit f965344 with ``git pull``, whose stage keys
are equal, and ``make signoff_1_1`` ran the ECO again from its routing (the stamps of ``source``,
``synth`` and ``insert`` were current), beside ``make signoff_1_0``, which repeated the 1.0 sign-off at
that commit. The ECO's routing ended with 0 router violations, and its repair found no setup or hold
path under its margins, as in run 14. The machine then ran out of memory a second time, with both
sign-off runs, the ECO's extraction and the derivative's sign-off at once (46 of 47 GB in use, load
35), and both release jobs were stopped by hand at 19:15 so that the derivative's sign-off could end.

So run 15 does not contain a 1.1 database, a 1.1 sign-off or a 1.0 sign-off that passes ``lock``. The
releases stand on runs 13 and 14, whose sign-off figures the 1.0 rebuild repeated exactly. The review
finding on the clk_fit insertion of 1.1 (274.1 ps in 1.0, 276.2 ps in run 14's 1.1) could not be traced
either, because it needs the 1.1 final database. The one measured fact toward it: in run 15's 1.0
final database the latest clk_fit sink is ``u_solver.u_fma.rows_q[3][26]_reg/CLK`` at 274.1 ps.

Five-lane derivative
--------------------

Sources and bench
~~~~~~~~~~~~~~~~~

``make l5_source`` copies the sources, applies the 1.1 patches and then ``l5/lanes.patch``
(``LANES_DEFAULT`` 5), ``l5/tb.patch``, ``l5/design.patch`` and ``l5/checks.patch``. The RTL needed no
change beyond the lane count. The first sign-off bench run failed 3 of its 12 runs, each on a fault of
the bench (design review, row D1):

.. code-block:: text

   settle: period after the reloaded settle has 28 frames, expected 16
   bank_hazard: LANE_ERRORS 0x000021e8, model 0x000017d2
   false_period: period after the false one: decision 0x0505fb0d, no revert

The lane model kept its last three beats in a queue per lane, and Verilator 5.046 pushes onto a copy
of a queue held in an array of five entries, so the model lost beats at LANES 5 (arrays of 2, 4 and 8
are not affected). The settle test ran its next period while the conversion that a lone rst_fit_n
leaves running was still busy, which at 640 bins lasts past 16 frames. The false-period test read the
decision counters while a decision landed, and dropped it. With the three fixes:

.. code-block:: text

   signoff run signoff/band_aligner_l5.toml --only lock,design,bench,mutants,coverage
   PASS  bench      bench_bins_per_cycle 5.000, bench_fit_cycles 13544
   PASS  coverage   lines 98.88% (1,326 of 1,341), branches 97.79% (619 of 633)
   PASS  mutants    29 of 30 caught, control 20 of 20

The fit time is the planned 168·80 + 104 cycles, against 15,700. The surviving mutant holds the
clk_spec root gate open. No port shows it, and the sign-off bench may not look inside the design, so
the probe bench now counts the gate's edges while idle: 0 in 256 cycles on the design, 256 with the
gate held open (``make l5_bench_probe_gate_fails``). A second mutant, the FIFO's read-busy term
inverted, survived the first draw because every test read the clk_fit status, which opens the clk_fit
gate; ``quiet_fit`` reads only the clk_spec status and kills it.

The long and probe runs pass on the derivative's copy: ``make l5_bench_long`` (weak tones at k = 16,
phase errors −0.9 and −1.3 against 281.7 and 289.8 at −50 dBFS; the closed loop over 20 results at
k = 4, 7 and 8, residuals within 1.2 delay, 0.0 phase and 0.7 gain units; the reset, FIFO and hand-off
sweeps), and ``make l5_bench_probe`` (the lone resets aimed at words 0, 1, 200, 639 and 640, the
counters across their top in steps of 4 and 5, PERIODS and RESTARTS across 2^32). Their ``_fails``
targets fail as they must.

Synthesis and outline
~~~~~~~~~~~~~~~~~~~~~

The first synthesis holds 144,194 cells, 16,900.8 um² of cells and 5,720.1 um² of macros, so the core
is 170.424 x 255.420 um at 52.0% (specification, "Five-lane derivative"). The floorplan, macro and pin
stages placed everything where the plan put it: lane channels of 35.5 and 29.1 um, the lane block
ending at x = 112.1 um, the FIFO macro at x = 128.2 um and the clock pins at x = 115.0 um. The grid
stage left the same 27 grid vias unbuilt as in 1.0 (16 from M5 to M6 and 11 from M4 to M5).

Placement
~~~~~~~~~

Judged before routing, from ``build/l5/reports/summary.txt`` (SS, ideal clocks, placement parasitics,
scan flops, clock gates, OCV and uncertainty in):

.. code-block:: text

   placed_cells      153658
   utilization_pct   56.6
   clock          wns_ps       tns_ps    failing
   clk_fit          -7.9        -13.2          5
   clk_spec         -9.3       -129.5         42
   gen_lane[2].u_lane    9   -9.3  s0_data[20]_reg/QN -> u_products.power_a_part[2][16]_reg/D

The worst path misses by 1% of the clk_spec period, within the 5% that the flow allows before routing,
and it is the lane product path that 1.0 closes in its ECO. The saturating counters, which review row
D2 expected to grow with LANES, met at +0.6 ps (``u_bank_control.error_events[30]``, from
``gen_lane[0].u_lane.s0_frame_start_reg``), so the RTL stayed as it is.

Clock trees
~~~~~~~~~~~

The tree script put the centres where the plan expected them:

.. list-table::
   :header-rows: 1

   * - Domain
     - Centre, planned
     - Centre, built
     - Insertion at SS, planned
     - Insertion at SS, built (cts / global route)
     - Skew, built (cts / global route)
   * - clk_spec
     - (86, 122) um
     - (85.7, 118.4) um
     - about 318 ps
     - 338.2 / 340.4 ps
     - 66.5 / 66.2 ps
   * - clk_fit
     - (142, 137) um
     - (140.5, 141.4) um
     - about 279 ps
     - 294.3 / 285.8 ps
     - 60.3 / 47.3 ps

clk_spec came out about 20 ps later than planned. The clock path of a lane-0 register against 1.0's
gives the cause:

.. code-block:: text

                                   1.0      derivative
   clock_port_spec/Y               910.8    910.4
   rebuffer43273/Y (BUFx2, 6 loads)   -     933.7
   u_occ_spec.u_mode_mux.u_mux/Y   931.4    955.0
   clock_free_spec/Y              1003.5   1020.6
   u_input_gate.u_icg/GCLK        1077.1   1103.0

The timing repair after the tree (``flow/cts_repair.tcl``) buffers the clock port's net, which also
drives the controller's own flops. In 1.0 it put the flops behind the new buffer and left the mode mux
on the port buffer; in the derivative it put the mode mux behind it too, so every clk_spec sink starts
23.3 ps later. The rest is the longer free spine to lane 0 (10 ps, as planned). The lane-4 macros,
nearest the controllers, take their leaves from far taps and arrive up to 36 ps after the mean
register, and they set the maximum. The routed figures are under "Sign-off" below. Keeping the
port nets out of the repair changes the 1.0 script's result as well, so it is left to the closing work
with the 1.0 database rebuilt and compared.

Routing and ECO
~~~~~~~~~~~~~~~

Global routing ended with no overflow (M2 35%, M3 44% used) and setup at −27.1 ps (371 endpoints)
after its repair, against −26.7 ps in 1.0. Detailed routing ended with 0 violations in 2,650 s,
762,049 um of wire. The routed ECO found −65.9 ps (120 endpoints) at SS and −5.3 ps hold at FF on the
extracted layout, repaired and routed 210 nets again (67 cells added, 615 new or changed), and the
threshold swaps took 30 cells faster:

.. code-block:: text

   func_ss     setup     -16.8 ps      6 failing  hold      31.0 ps      0 failing   (after the ECO's routing)
   Round 1: 34 setup paths under 5.0 ps, 29 cells faster; 3 hold paths under 3.0 ps, 0 cells slower
   func_ss     setup       5.1 ps      0 failing  hold      31.0 ps      0 failing
   func_ff     setup     293.3 ps      0 failing  hold       0.9 ps      0 failing

Sign-off
~~~~~~~~

``make signoff_l5`` ran ``signoff run signoff/band_aligner_l5.toml --record`` in full on the final
database and wrote the derivative's 20 rows of runs/signoff.csv. It took 11,490 s, most of it while the
machine ran out of memory (above):

.. code-block:: text

   FAIL  rtl          5 of 6 items passed
         fail registers: 44 of 14419 registers' next states differ from the RTL: u_converter.u_linear.y[0], ...
         note: 10 registers of the RTL have no partner: u_solver.regressor[29], u_solver.regressor[27],
               u_solver.weight_value[29], u_solver.weight_value[27], u_solver.log_gain_value[27] and 5 more
   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed
   figures: ... die_area_um2=45388 cell_area_um2=19609 power_mw=251.64 setup_slack_ns=0.005075 hold_slack_ns=0.000908 ...
   SIGNOFF FAIL band_aligner_l5 (not signed off): 27 passed; failed: rtl

Every other check passed: lock, design, size, structure, bench, equiv, coverage, mutants, lvs, grid,
drc (94 of 468 windows), gatesim, power, placement, parasitics, electrical, slack, corners, macros,
crossings, ir, clocks, constrained, sdc, exceptions, routing and goals. The one failure is listed in
signoff/pending with its figure, so the configuration now reads SIGNOFF OPEN; its cause (registers that
the derivative's synthesis dropped or renamed in the solver) was not analysed in this run. Power is
251.6 mW against the plan's estimate of 248.8 mW.

The own checks on the derivative's database passed: ``make targets`` (above), ``make l5_four_state``
(RTL and synthesized netlist), ``make occ_capture``, ``make occ_timed``, ``make l5_scan_shift`` (8 of 8
chains, 14,268 scan flops), ``make power_ratio`` and ``make check_handoff_sdc``. ``make signoff_l5`` as
it ran also reported ``four_state`` failed, because it used the release's four-lane testbench on the
five-lane netlist; the target now runs the five-lane one.

What was not run or not checked
-------------------------------

- No 1.1 database, 1.1 sign-off or passing 1.0 lock check came out of this run (see above), and the
  clk_fit insertion of 1.1 in run 14 was not traced.
- The derivative's own checks ran from ``make signoff_l5`` with the release list, whose four-state and
  scan shift testbenches have four lanes; their five-lane versions (``make l5_four_state``, ``make
  l5_scan_shift``) ran by hand on the same databases. ``make signoff_l5`` now runs the five-lane ones.
- ``signoff run --release`` was not run for the derivative, which is not a release.
- The clock port buffering of the derivative's tree was found and explained, not fixed.
- The converter lies south of mid-height in the derivative's placement, not facing the FIFO macro at
  mid-height as the floorplan rules describe; the global placer put it there, and its paths meet.
