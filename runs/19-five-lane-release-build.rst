Five-lane release build (release 2.0) and the free branch's tap
================================================================

Run 19 began the derivative's release build: ``make signoff_l5`` in a clean clone of commit 86d5f54,
whose build folder was a new, empty folder, at the pinned eight threads, from 11:10. Before its
sign-off step the clone was moved to 3f60a36, which changes only ``signoff/pending`` (emptied, so that
the sign-off judges the development pass's two misses afresh). ``.ci/run`` ran beside it in a second
clean clone of 3f60a36, on four cores of its own, and passed in 4,348 s.

The free clk_spec branch
------------------------

On the development pass of run 18 the lane input flags of lanes 0 and 1 came last once routed, and lane
0's flag failed the sign-off port skew item. The free branch has one tap for its 34 registers, the
lanes' five input flags and 29 other ungated registers, with 13 leaves along the west edge. The tree script
puts a tap at the centre of its registers, and most of them share two leaves in the south, so the tap
stood at (123.0, 75.1) um and drove leaves up to 130 um away, lane 0's at (116.7, 205.7) um. In the
routed development layout at SS the five flags landed at 300.9, 297.2, 283.7, 259.6 and 258.4 ps
(lanes 0 to 4), with the port registers' mean at 255.9 ps.

Three versions of the tap's choice were tried on the placement estimate. Each trial moves the tap, swaps a
cell or adds a delay buffer, estimates the wires again and reads the arrival of every register below
the tap. The candidate places are the centre of the tap's registers (where it is), the centre of its
leaves' box and the point of least greatest Manhattan distance to its leaves, and a place on a macro is
left out.

.. code-block:: text

   clk_spec, tap and matched buffer chosen together (first version, commit 86d5f54)
   on run 18's final tree:   worst free register 28.3 ps from the gated mean -> 16.2 ps
   in run 19's build:        29.8 ps -> 14.7 ps, tap at (108.2, 112.6) um, matched buffer BUFx12f -> BUFx4

   tap place and size only, matched buffer as before (tried on run 18's final tree, not committed)
   best:                     28.3 ps -> 26.9 ps, BUFx12f at the leaves' centre; BUFx12f lands 12 ps early
                             and BUFx8 14 ps late there

   tap place, size and an input delay buffer, matched buffer as before (commit 43e243c)
   in a build of 43e243c:    29.8 ps -> 17.9 ps, BUFx12f at (108.2, 112.6) um behind a BUFx12f delay buffer

The first version chose the matched buffer with the tap's place, and the matched buffer also drives the
free branch's spines, with its four small clock gates and one large one behind them. BUFx4 in place of
BUFx12f made those gates' registers about 16 ps later, and the lanes' input data registers
(``s0_data``) are among them. On run 19's final database each lane's ``s0_data[15]`` hangs on a leaf of
its lane's ``u_input_gate`` clock gate, which hangs on ``clock_free_spec_spine_0`` or ``_1``, driven
by ``clock_free_spec`` as BUFx4. After the tree's repair the worst setup path at SS went from −18.6 ps (run
18's final scripts) to −31.5 ps, with 295 endpoints failing against 142:

.. code-block:: text

   gen_lane[0].u_lane.s0_data[15]_reg/CLK            304.2 ps (launch)
   gen_lane[0].u_lane.u_products.cross_imag_part[1][16]_reg/CLK   239.3 ps (capture)
   slack                                             -31.5 ps

The third version leaves the matched buffer as the 1.0 script chooses it and moves only the tap's own
registers. A build of 43e243c ran beside run 19 from the same stitched database (the stages before
the tree have the same keys), and after the tree's repair it read −14.0 ps with 121 endpoints failing,
clk_spec 252.7 to 302.1 ps (49.4 ps of skew, 38.3 ps at FF), against 250.1 to 305.4 ps (55.3 ps,
39.8 ps at FF) for the first version. That build's later stages are in section "The build of 43e243c".

What the release build did
--------------------------

Every stage of the derivative, in one make, at eight threads. Seconds per stage, from the stage logs:

.. code-block:: text

   synth 157  floorplan 11  macro_place 3  pin_place 2  tapcell 1  pdn 96  scan 4  global_place 386
   repair 654  detail_place 11  scan_stitch 23  cts 2253  scan_reorder 66  cts_repair 1249
   global_route 2386  detail_route 2089  eco 3049  fill 12  final 207  views 253  handoff 435
                                                                       sum 13,347 s (3 h 42 min)

The tree stage takes 38 minutes, of which the gate balancing of run 18 and the 36 trials of the free
taps (three places and six buffer sizes in each domain) are most. Each trial estimates the whole
design's wires again.

.. code-block:: text

   stage                   clk_spec min / max / skew at SS (ps)   setup at SS       hold at FF
   after the tree's repair 250.1 / 305.4 / 55.3                    -31.5 ps (295)    +7.8 ps (shift)
   after global routing    251.7 / 306.8 / 55.2                    -91.0 ps (612)    +2.5 ps (shift)
   after detailed routing  (flow extraction)                       -101.4 ps (151)   -5.6 ps (shift)
   after the routed ECO                                            +5.0 ps (0)       +4.8 ps (shift)
   final database          253.8 / 312.5 / 58.7                    sign-off below

Global routing ended with no overflow (998,754 um), detailed routing with the 27 grid-via warnings that
1.0 also has (PDN-0110, counted as router violations by the stage's report) and 768,753 um of wire. The
worst path after detailed routing was lane 2's ``s0_data[35]`` into ``cross_real_part[3][13]``
(−101.4 ps): a placement buffer drove 29 loads and 60.8 fF, the NOR2x1 behind it took 192.6 ps, and the
capture register's clock came at 227.7 ps against 278.0 ps at the launch. The ECO's electrical repair
buffered that net (41 buffers in 26 nets), its setup repair went from −39.4 ps to +4.6 ps with 1,831
cells resized, 1,777 of them to a faster threshold, and its hold repair added 101 buffers. The swap
stage after the routed ECO, with the fix of run 18, found −3.4 ps with 7 endpoints failing and made 184
cells faster, and ended at +5.0 ps of setup and +4.8 ps of hold, both over the flow's margins.

The hand-off manifest reads "22 of 22 equal this checkout's" at 3f60a36, working tree clean.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS band_aligner_l5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   Five-lane derivative sign-off took 4090 s
   Five-lane derivative failed: l5_scan_shift

The ``--record`` run rewrote the derivative's 20 rows of runs/signoff.csv; seven changed from run 15:

.. code-block:: text

   figure            run 15       run 19
   cell_area_um2     19609.3      19475.6
   hold_slack_ns     0.000908     0.004718
   power_mw          251.642      250.944
   setup_slack_ns    0.005075     0.005007
   synth_cells       144194       143162
   timed_endpoints   92027        92087
   wire_length_um    761790       768754

``synth_cells`` is the synthesis with run 18's patch, which keeps a flop for every read register bit.

Worst paths at sign-off:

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

The lane input flags that failed port skew on the development pass are no longer the worst port
registers; the worst is lane 0's ``s0_data[16]``, behind a clock gate of the free branch, 27.7 ps late
at SS.

The project's own checks in the same make:

.. code-block:: text

   targets            pass: clk_spec 312.5 / 58.7 ps, clk_fit 293.2 / 50.2 ps, pclk 131.3 / 11.0 ps,
                      SLVT 7.9%, utilization 57.7%, 157,490 standard cells
   l5_four_state      pass, the RTL and the synthesized netlist
   occ_capture        pass
   occ_timed          pass
   l5_scan_shift      FAIL: "missing netlist build/l5/results/final.v"
   power_ratio        pass, 1.6%
   check_handoff_sdc  pass in func, shift and capture

The scan shift check failed on the make's wiring, not on the design: ``signoff_l5`` names the final
netlist from the project's root, and the check runs in its folder of links, where that name finds no
file. Run 15 had run the check on its own (``make l5_scan_shift``), where it writes the netlist from the
stitched database instead. Commit 840854b passes the name on as an absolute path. The check was then
run alone on the same build, with the final netlist, at commit b2707ec (``make l5_scan_shift
SCAN_NETLIST=build/l5/results/final.v``), and passed in 754 s: 8 of 8 chains, 14,278 scan flops, each
chain's pattern out after as many edges as it has flops. The make itself exits with the failed check,
so the one-make pass of every own check is still to be shown by a clean ``make signoff_l5`` with the
fix. Run 20 (runs/20-five-lane-one-make.rst) shows it.

The ``--release`` run
---------------------

After the record commit (b2707ec, which also sets the tree patch back to the version that the build
ran, so that the checkout's stage keys are the build's), ``signoff run signoff/band_aligner_l5.toml
--release`` ran in the clone on the same build and took 3,597 s:

.. code-block:: text

   PASS  goals        4 of 4 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS band_aligner_l5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.0 is commit b2707ec with those recorded figures.

The build of 43e243c
--------------------

The build of the third free-tap version ran from the same stitched database beside run 19 and was
stopped at the session's landing time, after its routed ECO. It is not a release. Its figures,
against run 19's (flow extraction):

.. code-block:: text

   stage                    43e243c: clk_spec min/max/skew, setup       run 19 (86d5f54)
   after the tree's repair  252.7 / 302.1 / 49.4 ps, -14.0 ps (121)     250.1 / 305.4 / 55.3 ps, -31.5 ps (295)
   after global routing     254.4 / 304.5 / 50.0 ps, -68.8 ps (348)     251.7 / 306.8 / 55.2 ps, -91.0 ps (612)
   after detailed routing   -78.1 ps (89), hold -8.4 ps at FF           -101.4 ps (151), hold -5.6 ps at FF
   ECO's setup repair       200 cells resized (185 to a faster flavour) 1,831 resized (1,777)
   swap stage               -4.3 ps (2) to +5.0 ps, 114 cells faster    -3.4 ps (7) to +5.0 ps, 184 cells
   after the routed ECO     setup +5.0 ps, hold +5.0 ps                 setup +5.0 ps, hold +4.8 ps

Both end at the flow's own margins, because the ECO repairs to them and stops; the third version needs
far fewer faster cells to get there. On its final database ``make targets`` read clk_spec 315.4 ps and
58.0 ps of skew, clk_fit 296.0 and 51.8 ps (run 19: 312.5 / 58.7 and 293.2 / 50.2). Its sign-off had
passed 13 checks, through grid, when it was stopped at the landing time; its own checks passed except
``l5_scan_shift``, which stopped on the same wiring, since 43e243c is before the fix.

Margins, and what to try next
-----------------------------

Release 2.0 signs off with 5.0 ps of setup, 4.7 ps of hold and 16.7 ps of port skew to spare. The setup
margin is the flow's own (the ECO repairs to +5 ps and stops), and the worst setup paths are the lanes'
product paths from the input data registers, whose clock gate on the free branch lands late, into
product registers that land early. What would widen the margins, in order:

- The third free-tap version (43e243c), which leaves the free branch's clock gates where the 1.0
  script puts them: after the tree's repair it has 17.5 ps more setup and 5.9 ps less clk_spec skew,
  and after detailed routing 23.3 ps more setup, so the ECO resized 200 cells instead of 1,831. It
  ends at the same +5.0 ps, so it widens the margin only together with a larger ECO margin (next).
- Balance by trial the taps of the gated branches too, not only the clock gates: the product registers
  of lane 2's ``cross_real_part[3]`` came 50 ps before their launch registers after detailed routing.
- Give the ECO's setup repair a larger margin than the 5 ps that it stops at, since its extraction and
  the sign-off's agree to about 0.1 ps (+5.0 and +5.007 ps).
- Keep the placement repair from leaving a weak buffer on a 29-load net of the lane inputs; the ECO
  fixed it, but only after routing.
