Five-lane derivative in one make, every own check passing
=========================================================

Run 20 ran ``make signoff_l5`` in a clean clone of commit df36eaa, whose build folder was a new, empty
folder, at the pinned eight threads, from 18:46. It repeats run 19 with the scan shift wiring fix of
840854b, so that the derivative's sign-off and every one of its own checks pass in the same make. No
other build or routing ran beside it; only, beside its first stages, a sign-off of the timing group on
the final database of run 19's build of 43e243c (section "Timing of 43e243c" below).

What the make built
-------------------

Every stage of the derivative, at eight threads. Seconds per stage, from the stage logs:

.. code-block:: text

   synth 128  floorplan 10  macro_place 3  pin_place 1  tapcell 1  pdn 67  scan 3  global_place 315
   repair 464  detail_place 8  scan_stitch 17  cts 1840  scan_reorder 57  cts_repair 1133
   global_route 2042  detail_route 2021  eco 2791  fill 10  final 177  views 176  handoff 343
                                                                       sum 11,607 s (3 h 13 min)

Run 19 took 13,347 s for the same stages, beside a second build. The stage keys are run 19's, and the
results repeat run 19's:

.. code-block:: text

   equal byte for byte     1_synth.v, 4_2_cts_repair.odb, route.guide, final.v, final.def, and 34 of
                           the 36 stage reports; the other two are the ECO routing report and the
                           stage times, which differ only in seconds
   equal but for dates     final.spef (its *DATE line), final.gds (the dates of the library record and
                           of its 218 structure records; every other record of 23,221,553 is equal)
   equal logs, other bytes 5_1_global_route.odb and 5_2_detail_route.odb: their logs, guides and reports
                           are equal to run 19's, and the databases differ in their bytes
                           (153,707,858 against 153,707,850 bytes for the global route)

The hand-off manifest reads "22 of 22 equal this checkout's" at df36eaa, working tree clean, and lists
the 13 hand-off files; it differs from run 19's only in the commit line and the hashes of the GDS and
the SPEF files, whose dates differ. ``make targets`` on the final database:

.. code-block:: text

   clk_spec insertion SS ps          312.5  limit    350.0  pass
   clk_spec skew SS ps                58.7  limit     80.0  pass
   clk_fit insertion SS ps           293.2  limit    350.0  pass
   clk_fit skew SS ps                 50.2  limit     80.0  pass
   pclk insertion SS ps              131.3  limit    350.0  pass
   pclk skew SS ps                    11.0  limit     80.0  pass
   SLVT share of cells %               7.9  limit     28.0  pass
   utilization %                      57.7  limit     70.0  pass
   standard cells 157490, SLVT 12367

Sign-off and the own checks in the make
---------------------------------------

The make's sign-off step ran ``signoff run signoff/band_aligner_l5.toml --record`` beside the own
checks, and ended at 23:09:

.. code-block:: text

   SIGNOFF PASS band_aligner_l5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   Five-lane derivative sign-off took 4163 s
   Five-lane derivative: sign-off and own checks passed

The ``--record`` run rewrote the derivative's 20 rows of runs/signoff.csv, and ``git status`` in the
clone shows the file unchanged. Of the 124 figures of its report, one differs from run 19's: the rtl
check's simulation time (34.2 s against 41.0 s). The worst items are run 19's:

.. code-block:: text

   setup  func and capture, SS  +5.007 ps  gen_lane[0].u_lane.s0_data[15]_reg/QN to
                                           gen_lane[0].u_lane.u_products.power_a_part[1][9]_reg/D
   hold   capture, FF           +4.718 ps  bin_tdata[53] to gen_lane[1].u_lane.s0_data[5]_reg/D
   hold   shift, FF             +4.788 ps  u_trim_fit.current_band[243]_reg/QN to u_trim_spec.trim_data[243]_reg/D
   hold   func, FF              +5.574 ps  gen_lane[2].u_lane.cross_sum[60]_reg/QN to
                                           gen_lane[2].u_lane.u_cross_pong.u_macro/wdata_in[60]
   port skew, clk_spec, SS      27.7 ps of 44.4, gen_lane[0].u_lane.s0_data[16]_reg at 285.7 ps, mean 258.0 ps
   port skew, clk_spec, FF      21.3 ps of 44.4
   clock pin slew, TT           46.6 ps of 60
   IR drop                      VDD 1.85% (13.0 mV), VSS 1.10% (7.7 mV), estimates
   power, TT, workload          250.9 mW, 180.2 mW of it in the macros, estimate

Every own check of the derivative passed in the same make, at df36eaa:

.. code-block:: text

   targets            pass: clk_spec 312.5 / 58.7 ps, clk_fit 293.2 / 50.2 ps, pclk 131.3 / 11.0 ps,
                      SLVT 7.9%, utilization 57.7%, 157,490 standard cells
   l5_four_state      FOUR_STATE PASS on the RTL and on the synthesized netlist
   occ_capture        OCC_CAPTURE PASS
   occ_timed          OCC_TIMED PASS
   l5_scan_shift      SCAN_SHIFT PASS: 8 of 8 chains of the final netlist, 14,278 flops, each chain's
                      pattern out after as many edges as it has flops, simulated in 1,471 s
   power_ratio        POWER_RATIO PASS: 1.6% (idle 1.123 mW, full 70.729 mW of standard cells)
   check_handoff_sdc  PASS in func (4 clocks), shift (1) and capture (3), read alone

With the absolute netlist path of 840854b, the scan shift check traced and simulated
``build/l5/results/final.v`` in the make, where run 19's make had stopped it with "missing netlist".
This is the one-make pass that run 19 left open.

The ``--release`` run
---------------------

``signoff run signoff/band_aligner_l5.toml --release``, with an --out folder of its own, ran in a second
clean clone of df36eaa whose build link names the same build folder, from 22:03, once the hand-off
stage had ended, beside the make's ``--record`` run. The committed rows are run 19's, and the
``--record`` run left them unchanged:

.. code-block:: text

   PASS  goals        4 of 4 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS band_aligner_l5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its last check (routing) ended after 4,254 s. Release 2.0 stays commit b2707ec: df36eaa changes
only docs and the run 19 record, and its stage keys are b2707ec's.

Timing of 43e243c
-----------------

``signoff run signoff/band_aligner_l5.toml --only timing -j 4`` ran on the final database of the
43e243c build of run 19 (the third free-tap version, not a release), beside this make's first stages.
It is a partial run (SIGNOFF PARTIAL, 8 of 8 timing checks passed), and no other group ran on that
database:

.. code-block:: text

   figure                          43e243c                 release 2.0 (runs 19, 20)
   setup, SS                       +5.021 ps               +5.007 ps
   hold, FF                        +5.049 ps               +4.718 ps
   port skew, clk_spec, SS         16.9 ps of 44.4         27.7 ps of 44.4
                                   (lane 3's s0_data[31])  (lane 0's s0_data[16])
   port skew, clk_spec, FF         19.1 ps                 21.3 ps
   clock pin slew, TT              44.6 ps                 46.6 ps

Both end at the ECO's margins, as the record of run 19 says. The third version leaves 27.5 ps of
port skew to spare against 16.7, so it is the first of the next steps there, together with a larger
ECO margin; a release of it needs its own build and sign-off.
