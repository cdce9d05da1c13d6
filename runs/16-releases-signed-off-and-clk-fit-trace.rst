Both releases signed off at the current commit, and the clk_fit insertion of 1.1 traced
=====================================================================================

Run 16 ran ``make signoff`` at commit 2cc544f, alone on the machine (15 cores, 48 GB), from 21:15 to
22:21 (3,949 s), and then traced the clk_fit insertion of release 1.1 on the two final databases that
it left (``make clock_trace_1_1``, commit 035c5f7).

What was built and what was taken from run 15
---------------------------------------------

The build folder was run 15's: the clean clone of 09f48a7 whose 1.0 chain ran from an empty build at
twelve threads, and whose 1.1 ECO had been run again from its routing at f965344 and stopped by hand
before its repair (run 15). ``make stage_keys`` at 2cc544f and at 035c5f7 gives the same keys as run
15 for every database stage of both releases (1.0 ``kit`` a06686f1edbd7ff9 to ``handoff``
467050f58c90e1dc, 1.1 ``source`` 3048dc17323ecbf0 to ``handoff`` fc55379e2167e46f), so make took those
stages from the folder:

- 1.0: every stage from synthesis to the hand-off views, from run 15's rebuild. Only the ``report`` and
  ``picture`` stages, which no later stage reads, were never built there, and the hand-off manifest
  says so ("22 of 24 equal this checkout's, 2 differ").
- 1.1: ``source``, ``synth``, ``insert`` (42 s) and ``route`` (1,095 s, 0 router violations), from run
  15's second try at eight threads.

Run 16 built the rest of the 1.1 chain at eight threads: ``repair`` 1,265 s ("No setup violations
found", "No hold violations found", as in run 14), ``fill`` 8 s, ``final`` 161 s, ``views`` 180 s and
the hand-off views 344 s. So the 1.1 chain from an empty build has still not run in one make: its
first two ECO stages ran in run 15, the rest here, on the same folder and keys.

Sign-off
--------

``make signoff`` ran both chains side by side (``-j2``); the 1.0 sign-off began at once, and the 1.1
one waited for the lock until the 1.0 run had written its rows.

.. code-block:: text

   SIGNOFF PASS band_aligner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   1.0 sign-off took 2047 s
   1.0: sign-off and own checks passed
   SIGNOFF PASS band_aligner_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   1.1 sign-off took 1990 s
   1.1: sign-off and own checks passed
   make signoff took 3949 s

Both ``--record`` runs rewrote their 20 rows of runs/signoff.csv, and the file did not change: setup
+5.275 ps and hold +5.122 ps for both, 205.60 and 205.61 mW, 642,616 and 643,023 um of wire, 16,901
and 16,909 um² of cells, as in runs 13 and 14. The 1.0 lock check now passes, since the derivative's
locked limits are in the checkout.

The own checks passed on both databases: targets (below), four_state, occ_capture, occ_timed,
scan_shift (8 of 8 chains, 13,125 scan flops in each), power_ratio (1.5% for both: 0.927 of 60.234 mW
in 1.0, 0.928 of 60.235 mW in 1.1), check_handoff_sdc (func, shift and capture read without error or
warning, no unconstrained endpoint) and, for 1.1, the probe bench (6 of 6 runs).

.. code-block:: text

   make targets            1.0                           1.1
   clk_spec insertion SS   309.8 ps, skew 63.5 ps        309.8 ps, skew 63.5 ps
   clk_fit insertion SS    274.1 ps, skew 39.4 ps        276.2 ps, skew 39.4 ps
   pclk insertion SS       156.1 ps, skew 14.1 ps        156.1 ps, skew 14.1 ps
   SLVT, utilization       6.7%, 57.2%                   6.7%, 57.2%
   standard cells          134,527                       134,617

These are runs 13 and 14's figures to the last digit, so the rebuilt 1.1 database gives the same
clk_fit insertion that the review of release 1.1 asked about.

The clk_fit insertion of 1.1
----------------------------

``make clock_trace_1_1`` writes every clk_fit register and macro clock pin's late arrival at SS with
its path from the port (``scripts/clock_arrivals.tcl``, the final database with its extraction read as
in ``make targets``), for 1.0 and for 1.1, lines the two up (``scripts/clock_compare.py``) and lists
the trunk net's coupling in both extractions (``scripts/spef_coupling.py``). Its output is in
build/eco/reports/clock_trace_clk_fit.txt; excerpts:

.. code-block:: text

   base: 7105 sinks, latest u_solver.u_fma.rows_q[3][26]_reg/CLK at 274.13 ps
   changed: 7105 sinks, latest u_solver.u_fma.rows_q[3][26]_reg/CLK at 276.16 ps
   per-sink change ps: min +1.93 mean +2.029 max +2.44, unchanged (|d| < 0.01) 0
   tree stages that differ: 301 of 303 stages differ
   path of the changed layout's latest sink u_solver.u_fma.rows_q[3][26]_reg/CLK:
     clock_port_fit/Y            base 25.24 ps  changed 25.24 ps  net clock_port_fit_out  wire 0.892 fF  0.892 fF
     u_occ_fit.u_mode_mux.u_mux/Y     50.58          50.58        net clk_fit_free        wire 0.067 fF  0.067 fF
     clock_trunk_fit/Y                72.34          72.28        net clock_trunk_fit_out wire 17.186 fF 18.264 fF
     u_root_gate_fit.u_icg/GCLK      142.02         144.02        net clk_fit_gated       wire 7.444 fF  7.444 fF
     clock_gated_fit_spine_6/Y       173.69         175.71
     clock_gated_fit_tap_9/Y         233.59         235.62
     clock_gated_fit_tap_9_leaf_3/Y  271.04         273.07

   clock_trunk_fit_out total capacitance: base 17.186 fF, changed 18.264 fF (+1.078 fF)
   coupling: base 5.091 fF to 13 nets, changed 6.615 fF to 25 nets
   u_bank_control.saturated_beats_saturate_clear_high     absent     0.7787    +0.7787
   _070669_                                               absent     0.6063    +0.6063
   u_bank_control.error_events_saturate_clear_low         absent     0.1907    +0.1907
   net36309                                               0.1325     0.0357    -0.0968
   u_bank_control.error_events_saturate_clear_3           absent     0.0340    +0.0340
   (seven more, each under 0.006 fF)

The register is every clk_fit sink, not one: all 7,105 arrive 1.93 to 2.44 ps later, the latest
(``u_solver.u_fma.rows_q[3][26]_reg/CLK``) by 2.03 ps, so the skew stays at 39.4 ps. The first stage
that changes is the clk_fit trunk, ``clock_trunk_fit_out``, from the trunk buffer at the south
controller up to the root gate and the free branch's buffer at y = 127 um. Its route is the same in both
final DEFs (the net's 25 lines are equal), and so are its pins and its drivers' arrivals; its extracted
capacitance grew by 1.08 fF (6%), all of it coupling to nets that the ECO routed beside it. The trunk
runs north on M5 at x = 105.9 um from the controller (y = 9.7 um) to y = 101.7 um, through the bank
control area (x = 97 to 111 um, y = 30 to 50 um) where the ECO placed its 90 cells beside the counters'
flops, then on M6 and M5 to the root gate. In the extraction that long segment (1,749 ohm) now couples
to ``u_bank_control.saturated_beats_saturate_clear_high`` (a new net), to ``_070669_`` (the QN net
of ``error_events[18]``, routed again for its new OR4 load) and to ten more of the ECO's nets. The
larger load slows the edge at the root gate's clock pin by 2.0 ps (142.02 to 144.02 ps at GCLK) and at
the free branch's buffer by 2.35 ps, and every sink below follows.

Should the ECO have avoided it? Not for this release. The shift is uniform, so skew, every timing check
and every sign-off figure except the insertion itself are unchanged, and 276.2 ps leaves 73.8 ps to
the 350 ps limit. Avoiding it would have meant keeping the ECO's wires off the tracks next to the
trunk, with a routing blockage along it or a wider spacing rule on the trunk, in the one area where the
new cells must sit beside their flops. An ECO whose clock latency is itself frozen, because an
integrating level has balanced to the block's views, should do that; the 1.1 hand-off views carry
the 1.1 arrivals, and an integrator moving from 1.0 to 1.1 takes the new views.

The comparison script and the coupling script each stop with an error on input that they cannot read:
``scripts/clock_compare.py`` on a copy of the 1.1 arrivals with one broken line ("line not understood:
sink broken", exit 1), and ``scripts/spef_coupling.py`` on a net that the extraction lacks ("net
no_such_net not in the name map", exit 1).

What was not run or not checked
-------------------------------

- The 1.1 chain did not run from an empty build in one make (above).
- ``signoff run --release`` was not run again; releases 1.0 and 1.1 stay at their commits and recorded
  figures of run 14.
- The derivative was not rebuilt or signed off again. Its failing ``rtl`` item was read against the 1.0
  sign-off of this run: the 1.0 synthesized netlist merges the same ten solver and FIFO register bits
  (``u_solver.regressor[27]`` and ``[29]``, ``weight_value[27]`` and ``[29]``, ``log_gain_value[27]``,
  ``unwrapped_ring[0][23]``, ``phase_next[31]``, ``u_fit_fifo.write_binary[5]``, ``read_binary[5]``
  and ``u_converter.u_linear.divisor[31]`` have no flop of their own in either netlist), and the 1.0
  rtl check passed in 1,479 s with no unmatched register, while the derivative's ran 9,525 s and left
  those ten without a partner. Why the check matches them at four lanes and not at five was not found.
