Runs
====

Every run that decided something has a record in this folder. Timing is the flow's own report at the
slow corner (SS, 0.63 V, 100 C) with the functional SDC, 5% derates, the 3% setup uncertainty and ideal
clocks on placement parasitics, until the clock tree exists. Hold is at the fast corner. Areas are
standard-cell area without macros, taps or fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_spec / clk_fit (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um²)
   * - `01-first-synthesis`_
     - c6f3158
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 110,254
     - 13,078
   * - `02-first-placement`_
     - c6f3158 with the flow of 540d251
     - detailed placement
     - −22.5 / −1,025.2
     - −34,763
     - −15.4
     - not routed
     - not routed
     - 142,038
     - 17,256
   * - `03-tie-cells-and-unit-mapping`_
     - 540d251
     - detailed placement
     - −8.7 / −3.9
     - −94.7
     - −8.3
     - not routed
     - not routed
     - 127,818
     - 15,727

   * - `04-registered-solver-operands`_
     - 56ce157
     - detailed placement
     - −43.8 / −2.2
     - −851.7
     - −5.2
     - not routed
     - not routed
     - 126,759
     - 15,637

   * - `05-first-clock-tree`_
     - run 03 database, scripts of the commit that adds this record
     - clock tree and repair
     - −259.5 (worst of both)
     - −129,800
     - −3.7 ns TNS
     - not routed
     - not routed
     - about 137,000
     - +3.3% over run 03

   * - `06-clock-tree`_
     - run 04 database, clock scripts of e4507c4
     - clock tree and repair
     - −9.9 (worst of both)
     - −164.8
     - +6.7
     - not routed
     - not routed
     - not recorded
     - not recorded
   * - `07-first-routed-layout`_
     - run 04 database with the tree scripts of run 05, back end of f864238 with the ECO run outside make
     - GDS and a full sign-off trial
     - −160.4 (worst of both, after the ECO)
     - −47,408
     - −37.0 (unguarded ECO)
     - 0
     - 0 router violations; deck: see the record
     - 147,179
     - not recorded

   * - `08-frozen-rtl-to-signoff`_
     - RTL of 7d071a7, flow of a3e5ca5
     - GDS, hand-off views and make signoff
     - +2.3 (flow); setup met in sign-off, every mode and corner
     - 0.0
     - −11.0
     - 0
     - 0 router violations; deck: see the record
     - 138,274
     - 17,119
   * - 08b (in `08-frozen-rtl-to-signoff`_)
     - run 08 routed database, flow of 50155b0
     - eco to views again; routing, drc and lvs checks only
     - unchanged from run 08
     - 0.0
     - −11.0
     - 0
     - routing and lvs pass; drc M6.W.3 12
     - 138,274
     - 17,119
   * - `09-designed-clock-tree`_
     - 397c87a
     - detailed routing (databases lost with the machine)
     - −35.1 / not split (global route, all modes)
     - not kept
     - met in all six scenes (global route)
     - 0
     - 0 router violations
     - not kept
     - not kept
   * - 10 (in `10-closure-trees-and-hold`_)
     - 90106e4
     - global routing (stopped)
     - −13.7 (cts_repair, all modes)
     - not kept
     - met in all six scenes (cts_repair)
     - not routed
     - not routed
     - not read
     - not read
   * - 11 (in `10-closure-trees-and-hold`_)
     - 94b4981
     - detailed routing, fill and final views without the ECO; sign-off by hand
     - −22.4 (func and capture at SS, extracted, before the ECO)
     - not read
     - −6.4 (shift at FF, extracted, before the ECO)
     - 0
     - 0 router violations
     - 132,837
     - not read
   * - `12-scan-enable-tree-and-routed-eco`_
     - c6d5ac6
     - routed ECO, fill, final and hand-off views; make signoff (SIGNOFF FAIL on slack)
     - −12.4 (func and capture at SS, sign-off)
     - not read
     - −3.2 (shift at FF, sign-off, one port path)
     - 0
     - 0 router violations
     - 134,528
     - 16,900.8 (sign-off)
   * - `13-routed-budgets-and-threshold-eco`_
     - 1504402 (release 1.0)
     - clean clone to make signoff (SIGNOFF PASS)
     - +5.3 (func and capture at SS, sign-off)
     - 0
     - +5.1 (every mode at FF, sign-off)
     - 0
     - 0 router violations
     - 134,527
     - 16,900.7 (sign-off)
   * - `14-saturating-counter-eco`_
     - defe70b (release 1.1)
     - 1.1 ECO on the 1.0 database from a clean clone; make signoff on both releases (SIGNOFF PASS for both)
     - +5.3 (func and capture at SS, sign-off, 1.1)
     - 0
     - +5.1 (every mode at FF, sign-off, 1.1)
     - 0
     - 0 router violations
     - 134,617
     - 16,909.1 (sign-off)
   * - `15-five-lane-first-pass`_
     - 09f48a7 (1.0 rebuild); 900d2ef to the record's commit (derivative)
     - five-lane derivative through GDS and its sign-off run; 1.0 rebuilt from an empty build, equal to run 13
     - +5.1 (derivative, flow extraction after the ECO)
     - 0
     - +0.9 (derivative, FF, flow extraction)
     - 0
     - 0 router violations
     - 158,949
     - 18,903.5 (derivative, placed)
   * - `16-releases-signed-off-and-clk-fit-trace`_
     - 2cc544f (make signoff); 035c5f7 (trace)
     - make signoff on both releases (SIGNOFF PASS for both), the 1.1 ECO finished from run 15's routing; clk_fit insertion of 1.1 traced
     - +5.3 (func and capture at SS, sign-off, both)
     - 0
     - +5.1 (every mode at FF, sign-off, both)
     - 0
     - 0 router violations
     - 134,527 (1.0), 134,617 (1.1)
     - 16,900.7 (1.0), 16,909.1 (1.1), sign-off
   * - `17-both-releases-from-an-empty-build`_
     - c831c07
     - make signoff from an empty build in a clean clone: both chains rebuilt in one make, SIGNOFF PASS for both, runs/signoff.csv unchanged
     - +5.3 (func and capture at SS, sign-off, both)
     - 0
     - +5.1 (every mode at FF, sign-off, both)
     - 0
     - 0 router violations
     - 134,527 (1.0), 134,617 (1.1)
     - 16,900.7 (1.0), 16,909.1 (1.1), sign-off
   * - `18-five-lane-causes`_
     - 0027c76 (flow patches), development pass from 93b8188 with the first synthesis patch
     - derivative development pass to its hand-off views and sign-off (no --record); stage experiments; rtl checks on run 15's synthesis
     - −3.2 (clk_spec, sign-off at SS); +5.0 after the swap stage's fix (flow extraction)
     - −3.7 (sign-off, 2 endpoints)
     - +5.0 (flow extraction, FF)
     - 0
     - the 27 grid-via warnings of 1.0; drc pass
     - 159,162
     - not measured

   * - `19-five-lane-release-build`_
     - 86d5f54, signed off at 3f60a36, rows in b2707ec
     - derivative release build from an empty build folder to its hand-off views and sign-off with --record
     - +5.0 (sign-off at SS, func and capture)
     - 0 (sign-off)
     - +4.7 (sign-off, FF)
     - 0
     - the 27 grid-via warnings of 1.0; drc pass, 0 router violations at sign-off
     - 157,490
     - 19,475.6 (sign-off)
   * - `20-five-lane-one-make`_
     - df36eaa (stage keys of b2707ec)
     - derivative rebuilt from an empty build folder in one make: sign-off with --record and every own check pass, then --release
     - +5.0 (sign-off at SS, func and capture)
     - 0 (sign-off)
     - +4.7 (sign-off, FF)
     - 0
     - the 27 grid-via warnings of 1.0; drc pass, 0 router violations at sign-off
     - 157,490
     - 19,475.6 (sign-off)
   * - `21-grade-paths-synthesis-outline`_
     - dcc3d9a, grid rule of 61b7115
     - 1.25 GHz grade: the 1.1 layout timed at 800 ps (run 17's 1.1 database), the grade's synthesis, floorplan and grid, its bench at 0.8 ns
     - −80.9 / 1.1's (1.1 layout at 800 ps, extracted, SS)
     - −70,626 (clk_spec, 1,810 endpoints)
     - not timed
     - not routed
     - grid: no PDN-0110 or PDN-0195 warning
     - 125,467 (synthesis)
     - 14,765.3 (synthesis, LEF sizes)
   * - `22-grade-first-pass`_
     - 61b7115 (placement), 21d6ae3 (from the tree)
     - 1.25 GHz grade: trial placement, then the first full pass to detailed routing and the routed ECO's repair; stopped in the ECO's routing, not signed off
     - −42.2 / −8.2 (placement, ideal clocks); −62.4 after detailed routing (flow extraction, SS)
     - −8,094 (placement, clk_spec)
     - −16.0 (detailed routing, FF, shift)
     - 0
     - 0 router violations, no grid-via warning
     - 141,967 (placement)
     - 17,258.7 (placement)
   * - `23-mend-releases`_
     - e772705 (layouts), 5035cf4 (1.2 sign-off configuration)
     - Releases 1.2 and 2.1: new layouts of 1.1 and 2.0 with the good-frame and dropped-fit mends, through hand-off views, sign-off and own checks
     - 1.2: +4.8 (flow), +4.849 (sign-off); 2.1: +5.1 (flow), +5.096 (sign-off)
     - 0
     - 1.2: +4.94; 2.1: +4.709 (sign-off, FF)
     - 0
     - 0 at sign-off (the flow's router count keeps the 27 grid-via markers, as in 1.0)
     - 1.2: 135,614; 2.1: 157,946
     - 1.2: 16,975.7; 2.1: 19,479.4
   * - `24-clock-targets-by-mode`_
     - 6f7f9ab (1.2 sign-off), 473429d (rebuilds of 1.0, 1.1 and 2.0)
     - Release 1.2 signed off; 1.0, 1.1 and 2.0 rebuilt from an empty build, insertion and skew measured in every mode
     - 1.2: +4.849; 1.0 and 1.1: +5.275 (sign-off)
     - 0
     - 1.2: +4.94; 1.0 and 1.1: +5.122 (sign-off, FF)
     - 0
     - 0 at sign-off
     - 1.0: 134,527; 1.1: 134,617; 2.0: 157,490
     - 1.0: 16,901 (sign-off)
   * - `25-delivered-releases-one-make`_
     - 32b063b
     - Releases 1.2 and 2.1 rebuilt from an empty build and signed off in one ``make signoff``, every own check passed, databases equal to run 23's
     - 1.2: +4.849; 2.1: +5.096 (sign-off)
     - 0
     - 1.2: +4.94; 2.1: +4.709 (sign-off, FF)
     - 0
     - 0 at sign-off
     - 1.2: 135,614; 2.1: 157,946
     - 1.2: 16,975.7; 2.1: 19,479.4

.. _01-first-synthesis: 01-first-synthesis.rst
.. _02-first-placement: 02-first-placement.rst
.. _03-tie-cells-and-unit-mapping: 03-tie-cells-and-unit-mapping.rst
.. _04-registered-solver-operands: 04-registered-solver-operands.rst
.. _05-first-clock-tree: 05-first-clock-tree.rst
.. _06-clock-tree: 06-clock-tree.rst
.. _07-first-routed-layout: 07-first-routed-layout.rst
.. _08-frozen-rtl-to-signoff: 08-frozen-rtl-to-signoff.rst
.. _09-designed-clock-tree: 09-designed-clock-tree.rst
.. _10-closure-trees-and-hold: 10-closure-trees-and-hold.rst
.. _12-scan-enable-tree-and-routed-eco: 12-scan-enable-tree-and-routed-eco.rst
.. _13-routed-budgets-and-threshold-eco: 13-routed-budgets-and-threshold-eco.rst
.. _14-saturating-counter-eco: 14-saturating-counter-eco.rst
.. _15-five-lane-first-pass: 15-five-lane-first-pass.rst
.. _16-releases-signed-off-and-clk-fit-trace: 16-releases-signed-off-and-clk-fit-trace.rst
.. _17-both-releases-from-an-empty-build: 17-both-releases-from-an-empty-build.rst
.. _18-five-lane-causes: 18-five-lane-causes.rst
.. _19-five-lane-release-build: 19-five-lane-release-build.rst
.. _20-five-lane-one-make: 20-five-lane-one-make.rst
.. _21-grade-paths-synthesis-outline: 21-grade-paths-synthesis-outline.rst
.. _22-grade-first-pass: 22-grade-first-pass.rst
.. _23-mend-releases: 23-mend-releases.rst
.. _24-clock-targets-by-mode: 24-clock-targets-by-mode.rst
.. _25-delivered-releases-one-make: 25-delivered-releases-one-make.rst
