Release 1.1: saturating error counters as a functional ECO
===========================================================

Run 14 makes release 1.1 on the 1.0 layout and signs off both releases, from a clean clone with
``make THREADS=8 signoff``. The build folder started as a copy of run 13's flow folder, whose stage keys
equal those of this run's commits through ``final`` (the 1.0 RTL, constraints and flow scripts are
unchanged), so the 1.0 stages were not run again.

The first make, at commit fae9ccf, ran the 1.0 hand-off stage (its scripts changed), the whole ECO and
the 1.0 sign-off, which passed. The 1.1 sign-off then failed every check with "design: there is no file
build/eco/src/design.json", and the 1.1 own checks that read the patched copy failed the same way,
because no ECO stage needed the copy or its synthesis, and the working build had them from earlier
make calls. Commit defe70b makes ``signoff`` and ``eco_handoff`` depend on them. The second make, at
defe70b in the same build, found every flow and ECO stage up to date by its key, made the copy and its
synthesis, and ran both sign-off configurations with ``--record`` and the own checks of both databases
again from empty folders. The figures below are from that second make, and the ECO's reports from the
first.

Change and plan
---------------

LANE_ERRORS and SATURATIONS (``error_events`` and ``saturated_beats`` in bank control) saturate at
0xFFFFFFFF in 1.1. ``eco/rtl.patch`` changes the RTL of a copy under ``build/eco/src``, and
``eco/tb.patch`` the probe bench and the model. The plan is the specification's section "Engineering
changes". Synthesized alone, bank control's counter cones hardly change (357 and 183 cells in 1.0, 354
and 186 in 1.1, ``make eco_unit_cones``), because synthesis folds the carry into the adder. The ECO
keeps the 1.0 adders and adds the saturation beside them, 45 cells a counter.

Trials before the run of record
-------------------------------

A first version of the insert step, with the carry from a compare of the low nibble (108 cells), was
placed and routed in the working build to measure the room beside the counters. The review of the plan
then found that its compare path misses setup at SS on ``error_events[0:3]`` by 5 to 19 ps (design
review, row E1), and the carry was moved to ``high & ~n[4]``. The review's other rows changed the
``[frozen]`` table, the goals, the fill that is put back and the hold estimate (rows E2 to E5).

Three faults of the scripts showed in the trials:

- The first legalization failed on 39 of 108 cells (``DPL-0036``), because fill was taken out only
  within two sites and a row of each cell. Taking out the fill within 5 um, and putting back what no new
  cell touches, placed every cell with at most 1.2 um of movement.
- The frozen check could not read the trial's netlist, because each new cell had the name of its output
  net:

  .. code-block:: text

     ERROR: Cannot add cell `\u_bank_control.error_events_saturate_below_0' because a signal with the same name was already created

  The cells now take the net's name with ``_gate`` added.
- ``except = ["FILLER_*"]`` in the ``[frozen]`` table failed the check, which compares only cells with
  signal pins:

  .. code-block:: text

     fail listed: 1 frozen.except names that match no change: FILLER_*

  The table has no exception now. The fill cells that the ECO removes are therefore not in the
  check's figures.

A full trial of the final scripts (commit fae9ccf, in the working build) gave SIGNOFF FAIL on
``record`` alone, since runs/signoff.csv had no 1.1 rows yet, and passed every own check. Run 14
repeated it from a clean clone.

Router markers
--------------

The 1.0 ECO report counted 27 "router violations" although its routing ended with none. They are not
router markers. The grid stage (``flow/pdn.tcl``) stores 27 PDN-0110 warnings, grid vias that it could
not build, in the database, and every later database keeps them: 16 from M5 to M6 on the four lane-2
macros, where a macro strap overlaps the core strap by 0.027 um, and 11 from M4 to M5 on the FIFO
macro. The grid log ends with "All shapes on net VSS are connected". The 1.0 report sums every marker
category of the block, and ``flow/detail_route.tcl`` does the same. Both scripts key the 1.0 database
and stay as they are. The 1.1 routing (``eco/detail_route.tcl``) lists the categories it finds, drops
the router's old one and counts only the category that its own routing writes:

.. code-block:: text

   markers kept from earlier steps: PDN (PDN) 27
   markers kept from earlier steps: DRC (DRT) 0
   router violations 0
   detailed routing seconds 965

ECO
---

.. code-block:: text

   reset net net29240
   cells added OR4x1_ASAP7_75t_L 16
   cells added OR3x1_ASAP7_75t_L 4
   cells added NOR3x1_ASAP7_75t_L 2
   cells added BUFx4f_ASAP7_75t_L 2
   cells added NOR2x1_ASAP7_75t_L 2
   cells added OR2x2_ASAP7_75t_L 64
   cells added 90
   fill cells removed 376
   nets to route 211
   seconds 22

The repair step timed every mode at SS and FF on the extraction of the routed ECO, with every 1.0 cell
held, and found nothing under its 5 ps margins, so no second routing was needed:

.. code-block:: text

   cells new or resized 0
   fill cells removed 0
   nets to route 0
   seconds 281

Flow timing on the final extraction, every scene and then the counters' D pins alone
(``build/eco/reports/scenes_eco_after.txt`` and ``counters_eco_after.txt``):

.. code-block:: text

   func_ss     setup       5.3 ps      0 failing  hold      30.5 ps      0 failing
   func_ff     setup     292.7 ps      0 failing  hold       5.1 ps      0 failing
   shift_ss    setup    5298.6 ps      0 failing  hold      30.5 ps      0 failing
   shift_ff    setup    5559.7 ps      0 failing  hold       5.1 ps      0 failing
   capture_ss  setup       5.3 ps      0 failing  hold      30.5 ps      0 failing
   capture_ff  setup     290.4 ps      0 failing  hold       5.1 ps      0 failing
   
   func_ss     setup      38.9 ps u_bank_control.error_events[0]_reg/D  hold      95.3 ps u_bank_control.error_events[25]_reg/D
   func_ff     setup     396.2 ps u_bank_control.error_events[0]_reg/D  hold      39.5 ps u_bank_control.saturated_beats[0]_reg/D
   shift_ss    setup    8876.7 ps u_bank_control.error_events[0]_reg/D  hold      95.3 ps u_bank_control.error_events[25]_reg/D
   shift_ff    setup    9234.0 ps u_bank_control.error_events[0]_reg/D  hold      39.5 ps u_bank_control.saturated_beats[0]_reg/D
   capture_ss  setup      38.9 ps u_bank_control.error_events[0]_reg/D  hold      95.3 ps u_bank_control.error_events[25]_reg/D
   capture_ff  setup     396.2 ps u_bank_control.error_events[0]_reg/D  hold      39.5 ps u_bank_control.saturated_beats[0]_reg/D

Results
-------

Sign-off figures of the two configurations in run 14 (slack in ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (band_aligner)
     - 1.1 (band_aligner_eco)
   * - Setup, func, SS
     - +5.3
     - +5.3
   * - Setup, capture, SS
     - +5.3
     - +5.3
   * - Setup, shift, SS
     - +5469.6
     - +5469.9
   * - Setup, func, FF
     - +292.7
     - +292.7
   * - Hold, func, FF
     - +5.1
     - +5.1
   * - Hold, shift, FF
     - +5.1
     - +5.1
   * - Hold, capture, FF
     - +5.1
     - +5.1
   * - Hold, func, SS
     - +30.5
     - +30.5
   * - Hold, func, TT
     - +15.4
     - +15.4
   * - Static IR drop, worst rail (%)
     - 1.642
     - 1.642
   * - Power, full load, TT (mW)
     - 205.604
     - 205.606
   * - Leakage, TT (mW)
     - 2.371
     - 2.371
   * - Standard-cell area (um²)
     - 16,901
     - 16,909
   * - Placed cells
     - 135,639
     - 135,729
   * - Signal wire length (um)
     - 642,616
     - 643,023
   * - Signal vias
     - 1,259,868
     - 1,261,015
   * - Router markers
     - 0
     - 0

The ECO's figures from the frozen check, against its goals:

.. code-block:: text

   figures: cells_added=90 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=233
   cells_moved: pass 0 (at most 0)
   cells_added: pass 90 (at most 180)
   cells_removed: pass 0 (at most 0)
   nets_rerouted: pass 233 (at most 430)

The own checks of both databases (``make signoff``). The clock trees are unchanged, and the 2.1 ps more
of clk_fit insertion in 1.1 was not traced; it stays within the 350 ps limit. The 1.1 sign-off's mutant
draw differs from 1.0's and catches 30 of 30, while 1.0 keeps its one survivor (bit 30 of the
saturated-beat sum), which the probe bench catches.

.. code-block:: text

   1.0 (build/flow)                              1.1 (build/eco)
   All targets met                               All targets met (clk_fit insertion 276.2 ps, 1.0 274.1 ps)
   FOUR_STATE PASS (RTL and synthesized)         FOUR_STATE PASS (patched RTL and its synthesis)
   OCC_CAPTURE PASS                              OCC_CAPTURE PASS
   OCC_TIMED PASS                                OCC_TIMED PASS
   13125 of 13125 scan flops on the chains       13125 of 13125 scan flops on the chains
   SCAN_SHIFT PASS                               SCAN_SHIFT PASS
   idle-to-full ratio 1.5% (0.927 / 60.234 mW)   idle-to-full ratio 1.5% (0.928 / 60.235 mW)
   check_handoff_sdc passed in every mode        check_handoff_sdc passed in every mode
                                                 BENCH_LONG PASS: 6 runs (eco_bench_probe)
   Sign-off and own checks passed for 1.0 and 1.1

The new probe tests fail on the 1.0 RTL, as they must (``make eco_bench_probe_fails``, patched bench
on the RTL in ``rtl/``):

.. code-block:: text

   [17576000] ERROR LANE_ERRORS 0x00000001 after the first burst, expected 0xffffffff
   [18216000] ERROR clk_spec status word 5 is 0x00000001, model 0xffffffff
   [61236000] ERROR SATURATIONS 0x0000015d after a saturated period, expected 0xffffffff
   [61806000] ERROR clk_spec status word 6 is 0x0000015d, model 0xffffffff
   BENCH_LONG FAIL: 2 of 2 runs failed
   eco_bench_probe failed on counters that wrap, as it must

and the equivalence check against the patched synthesis, run on the 1.0 final database, fails on
exactly the 64 counter registers:

.. code-block:: text

   fail registers: 64 of 13157 registers' next states differ from the synthesised netlist: u_bank_control.error_events[0]_reg, ...

Release runs
------------

``signoff run --release`` ran on run 14's build after the record: band_aligner at defe70b (its rows in
runs/signoff.csv did not change) and band_aligner_eco at 7232ed1, which adds its rows.

.. code-block:: text

   SIGNOFF PASS band_aligner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS band_aligner_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

What was not checked
--------------------

- No check compares the threshold flavour of a fill cell with its neighbours, and the kit's DRC deck
  has no implant rule.
- The sign-off DRC samples windows of the die, so the windows with the new cells may not have been
  checked. The router's own check of the whole block found no marker.
- Power and static drop are estimates on the macros' typical-only views.
- The 1.0 stages through ``final`` were not run again in run 14. Their outputs are run 13's, under the
  same stage keys.
