Both releases rebuilt and signed off from an empty build in one make
====================================================================

Run 17 ran ``make signoff`` in a clean clone of commit c831c07, whose build folder was a new, empty
folder, from 23:19:45 to 02:54:22 (12,877 s, 3 h 35 min). For its first 47 minutes ``.ci/run`` ran
beside it in a second clean clone of the same commit (below); after that it was alone on the machine
(15 cores, 48 GB).

What it built
-------------

Every stage of both chains, in one make, at the thread counts that the Makefile pins: the 1.0 chain
at twelve threads from synthesis to its hand-off views, then the 1.1 ECO at eight threads on the 1.0
final database, with the 1.0 sign-off running beside the ECO. ``make stage_keys`` in the clone gives the
keys of runs 15 and 16 for every database stage (1.0 ``kit`` a06686f1edbd7ff9 to ``handoff``
467050f58c90e1dc, 1.1 ``source`` 3048dc17323ecbf0 to ``handoff`` fc55379e2167e46f). This closes the
open item of run 16: the 1.1 chain had not yet run from an empty build in a single make.

Seconds per stage, from the stage logs:

.. code-block:: text

   1.0 (12 threads)  synth 131  floorplan 9  macro_place 3  pin_place 1  tapcell 1  pdn 68  scan 4
                     global_place 304  repair 439  detail_place 7  scan_reorder 50  scan_stitch 16
                     cts 253  cts_repair 857  global_route 1472  detail_route 1322  eco 2563  fill 10
                     final 158  views 178  handoff 392                          sum 8,238 s (2 h 17 min)
   1.1 (8 threads)   insert 31  route 1315  repair 1190  fill 8  final 161  views 178  handoff 360
                                                                                 sum 3,243 s (54 min)

The 1.0 chain ended with its hand-off views at 01:37; the ECO began at 01:27, after the 1.0 final
database, and ended at 02:21. The 1.0 sign-off took 2,241 s and wrote its report at 02:13; the 1.1
sign-off took 1,961 s and wrote its report at 02:54. The own checks ran beside each sign-off. The ECO's detailed routing ended with 0 router violations in 1,304 s,
and its repair found nothing under its margins ("No setup violations found", "No hold violations
found"), as in runs 14 and 16.

The 1.0 hand-off manifest says "22 of 24 equal this checkout's, 2 differ": the ``report`` and
``picture`` stages, which no later stage reads and ``make signoff`` does not build, as in run 16. The
1.1 manifest has no stage key that differs.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS band_aligner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   1.0 sign-off took 2241 s
   1.0: sign-off and own checks passed
   SIGNOFF PASS band_aligner_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   1.1 sign-off took 1961 s
   1.1: sign-off and own checks passed
   make signoff took 12877 s

Both ``--record`` runs rewrote their 20 rows of runs/signoff.csv, and ``git status`` in the clone shows
the file unchanged: setup +5.275 ps and hold +5.122 ps for both, 205.60 and 205.61 mW, 642,616 and
643,023 um of wire, 16,901 and 16,909 um² of cells, as in runs 13, 14 and 16. The figures line of the
two runs:

.. code-block:: text

   1.0: synth_cells=1.256e+05 die_area_um2=39208 core_area_um2=37482 cell_area_um2=16901
        wire_length_um=6.4262e+05 power_mw=205.6 period_ns=0.8889 setup_slack_ns=0.005275
        hold_slack_ns=0.005122 timed_endpoints=84206 exceptions=51 ...
   1.1: synth_cells=1.2587e+05 die_area_um2=39208 core_area_um2=37482 cell_area_um2=16909
        wire_length_um=6.4302e+05 power_mw=205.61 period_ns=0.8889 setup_slack_ns=0.005275
        hold_slack_ns=0.005122 timed_endpoints=84206 exceptions=51 ...

The own checks passed on both databases, with the figures of runs 13, 14 and 16:

.. code-block:: text

   make targets            1.0                           1.1
   clk_spec insertion SS   309.8 ps, skew 63.5 ps        309.8 ps, skew 63.5 ps
   clk_fit insertion SS    274.1 ps, skew 39.4 ps        276.2 ps, skew 39.4 ps
   pclk insertion SS       156.1 ps, skew 14.1 ps        156.1 ps, skew 14.1 ps
   SLVT, utilization       6.7%, 57.2%                   6.7%, 57.2%
   standard cells          134,527 (SLVT 8,974)          134,617 (SLVT 8,974)

   four_state              FOUR_STATE PASS (RTL and netlist views), both releases
   occ_capture, occ_timed  OCC_CAPTURE PASS, OCC_TIMED PASS, both releases
   scan_shift              13125 of 13125 scan flops on the chains, 28 other flops; SCAN_SHIFT PASS, both
   power_ratio             1.0: idle 0.927 of full 60.234 mW, 1.5%; 1.1: 0.928 of 60.235 mW, 1.5%
   check_handoff_sdc       func, shift and capture read without errors or warnings, no unconstrained
                           endpoint, both releases
   1.1 probe bench         BENCH_LONG PASS: 6 runs

The frozen check of 1.1 passed (6 of 6 items) with run 14's figures, from the run's report.json:
cells_added 90, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 233.

CI beside it
------------

``.ci/run`` ran in a clean clone of c831c07 with an empty environment but for ``PATH``, ``FLOW_HOME`` and
``PYTHON_EXE``, from 23:19 to 00:06 (real 46 min 54 s), and exited 0. Its 1.0 bench, mutants (29 of 30,
the bit-30 survivor of the saturated-beat sum) and coverage passed; the 1.1 bench passed; the
derivative's bench, coverage and mutants passed; the 1.0 and derivative flows through scan stitching
gave ``--early`` runs with placement, constrained, sdc and exceptions passed; the floorplan check
passed both placed databases (8 of 8) and failed both spoiled copies (5 passed, 3 failed), as it must.
The lock check was not applicable there, as in every clean clone without the locked limits beside it.

The derivative's rtl miss: what this run adds
---------------------------------------------

The derivative's ``rtl`` check (run 15) left ten RTL register bits without a partner. Two things were
read here, without running that check again:

- The synthesized netlists of the CI run above (1.0 in ``build/ci``, the derivative in ``build/l5``)
  have the same flops for the ten bits' registers but one: ``u_solver.regressor`` keeps bits 17 to 25
  and 28 in 1.0, and 17 to 26 and 28 in the derivative, whose bin index within an overlap reaches 79
  and so sets one more exponent bit. ``weight_value`` (12 to 26, 28), ``log_gain_value`` (8 to 26, 28
  to 31), ``unwrapped_ring[0]`` (0 to 22), ``u_linear.divisor`` (0 to 30) and the FIFO's
  ``write_binary`` and ``read_binary`` (0 to 4) are the same in both, and ``phase_next`` has no flop of
  its own in either.
- In this run's 1.0 ``rtl`` check, points.txt lists 583 undecided registers, every one in the lanes'
  product pipelines (``u_products``); none is in the solver, the converter or the FIFO. So at four
  lanes the check decides every one of those bits, and at five it leaves ten of them unmatched with
  the same flops missing. The cause is still not found; the derivative's check folder of run 15 is
  not kept, and the check takes 2 h 39 min on the derivative (run 15), so it was not run again here.

What was not run
----------------

- The derivative: ``make signoff`` does not build it (``make signoff_l5`` does), and this run did not.
  Its figures stay run 15's, and its ``rtl`` miss stays open and unexplained.
- ``signoff run --release`` was not run again; run 14's release runs stand for both releases.
- No layout picture was drawn; the ``report`` and ``picture`` stages were not built.
