Five-lane derivative: the causes of run 15's misses, and their fixes
===================================================================

Run 18 traced the derivative's open items of run 15 (design review, rows H1 to H5) to their causes on
the 15-core, 48 GB machine. It has four parts:

- A development pass of the derivative in the working build, at eight threads, from synthesis to the
  hand-off views, with the first versions of the fixes (layout from commit 93b8188 with the flow
  patches of the working tree, below), and its sign-off without ``--record``.
- Stage experiments on copies of that build's databases, each in a scratch folder of its own: the
  synthesis pass by pass, the clock tree script in five versions, the repair after the tree and the
  threshold swaps after the routed ECO.
- The derivative's ``rtl`` check, alone with its own ``--out``, on four databases of the synthesis of
  run 15.
- The final scripts (commit 0027c76) from synthesis to the repair after the tree, and one more tree
  script on their stitched database.

The derivative's release build, ``make signoff_l5`` from a clean clone, was not run; it is the next
step. The 1.0 and 1.1 stage keys are those of runs 15 to 17 at every commit of this run (``make
stage_keys``).

H1: the ten register bits without a partner
-------------------------------------------

Run 15's sign-off left ten RTL register bits without a partner in the final netlist, and 44 registers
whose next state reads them differed. The check's folder of run 15 was lost with the machine, so the
cause was traced again in two ways: a yosys session that stops after every pass of ``synth`` and lists
the flops of those registers, and the derivative's ``rtl`` check on databases of this run.

Which synthesis step drops them. Two passes do, both inside ``synth``:

.. code-block:: text

   after techmap (fine step)      regressor: 13 bit flops, D of [27], [28] and [29] = $auto$wreduce...run$177500 [27]
   after opt -fast (fine step)    regressor: 11 bit flops, [27] and [29] gone, [28] kept
   after techmap                  weight_value [27], [28], [29]: D = 1'1, same synchronous reset
   after opt -fast                weight_value [27] and [29] gone
   after coarse wreduce           u_linear.divisor: Q [30:0], bit 31 connected to bit 30

``opt_merge``, in the ``opt -fast`` that ends synth's fine step, merges bit flops whose D, clock,
enable and reset are the same nets: ``regressor[27]`` and ``[29]`` into ``[28]``, ``weight_value[27]``
and ``[29]`` into ``[28]``, ``log_gain_value[27]``, ``unwrapped_ring[0][23]``, ``phase_sign`` (the RTL's
``phase_next[31]``) and the FIFO's ``write_binary[5]`` and ``read_binary[5]``, whose D equals that of
the Gray pointer's top bit. ``wreduce``, in the coarse step, drops ``u_linear.divisor[31]`` as a sign
extension of bit 30, since the divisor loads ``hyperbolic_x >>> 1``. The sign-off command's notes on
closing name the same case ("Synthesis merges equal registers, such as the top bits of a binary and a
Gray count").

Equal in the logic or only in reached states. In the logic itself. A merged pair has the same input
nets in the synthesized netlist, so the two flops hold the same value after the first clock edge from
any state, reached or not. For the regressor the exponent is 126 minus the leading zeros of the 7-bit
``bin + 1`` at SLOPE_SHIFT 7: a nonzero value gives 120 to 126, whose bits 29 to 27 are all one, and a
zero value gives an all-zero word, so the three bits are equal for all 128 inputs, not only for the 80
bins that a period reaches. A pair can differ only in the state before the first edge.

Why four lanes pair them and five did not. The lane count does not decide it. The derivative's rtl
check passes at five lanes on databases of the same merged netlist (the synthesis of run 15, from the
CI build of b25577f), run alone:

.. code-block:: text

   scan-stitched database                        PASS rtl  7 of 7 items,  819 s, 725 of 46,512 points on random cycles
   after the repair that follows the clock tree  PASS rtl  7 of 7 items,  746 s, 726 of 46,512 points on random cycles
   after global routing and its repair           PASS rtl  7 of 7 items,  871 s, 732 of 46,512 points on random cycles

Every undecided point is in the lanes' product pipelines, none in the solver, converter or FIFO, so
the check pairs all ten merged bits there, as it does on 1.0's final database. Run 15's failing check
ran 9,525 s on the final database while the machine was out of memory and the kernel ended other jobs
(run 15, "Sign-off"). Whether the detailed routing and ECO or those conditions left the ten bits
unpaired was not determined: the merged netlist was not routed again.

The fix (``l5/flow/synth.patch``) runs synth's steps one by one, keeps ``wreduce`` off the flops and
gives the bit flops ``keep`` through the last ``opt_merge``, so that every register bit that something
reads has a flop of its own and the proof pairs it by name. Its first version kept ``keep`` to the end,
which also kept 20 flops that nothing reads (bit 16 of each lane's fourth product part). The
development pass was built with that version, and the flops showed up as the latest clk_spec sinks and
the worst setup endpoints after global routing, placed in one clump away from their lanes. The patch
now drops ``keep`` before the netlist is cleaned:

.. code-block:: text

   synthesis            flops    cells     flops without a reader
   run 15 (no patch)    14,296   144,194   0
   first version        14,326   143,754   20
   final version        14,306   143,162   0     (the ten bits, and nothing else, added)

With a flop for each of the ten bits, the derivative's rtl check passes on the development pass's final
database, and the only failing item was the pending row itself:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 1204 s
         fail pending/registers: nothing fails under the pending row band_aligner_l5:rtl:registers: remove the row
         note: not a full proof: 1479 of 46524 compare points rest on 20000 random cycles (gen_lane[0].u_lane.u_products.cross_imag[11], ...)

The row is removed. Of the 1,479 points on random cycles, 1,432 are in the lanes' product pipelines
and 47 elsewhere: the converter's ``u_hyperbolic.x`` (24) and ``divide_weight`` (10), bank control's
``error_events`` (8) and the solver's ``seed`` (5). Run 15's synthesis left 725 to 732 such points on
its earlier databases, all in the product pipelines.

H2: clk_spec insertion and skew
-------------------------------

The repair after the tree buffers the clock ports' nets. In 1.0's final database of run 17 two
repair buffers sit on clock nets, ``rebuffer32487`` on ``clock_port_spec_out`` and ``rebuffer32513`` on
``clock_port_fit_out``, each with the controller's five flops behind it and the mode mux still on the
port buffer, so 1.0 carries the same behaviour and escaped its cost by the order of the loads. In the
derivative the repair again put a buffer on each of the two nets. Marking every clock net
do-not-touch before the repair stopped it:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm u_occ_spec.u_test_mux.u_mux/A1 of dont_touch net u_occ_spec.capture_clk

so ``l5/flow/cts_repair.patch`` takes out, before the hold repair, every buffer that the repair put on a
net of the clock network (from the ports through the controllers, gates and tree buffers):

.. code-block:: text

   Taking out rebuffer42966 on clock net clock_port_spec_out
   Taking out rebuffer43120 on clock net clock_port_fit_out
   Took 2 repair buffers off 768 clock nets

On the development pass clk_spec's insertion after the tree's repair was 310.6 ps, against 338.2 ps in
run 15, and 312.2 ps after global routing against 340.4 ps.

Skew did not follow. The sinks at both ends were registers, not macros: the earliest behind a
converter clock gate on a spine (235.9 ps) and the latest behind a converter gate that the tree
script had moved one level down (310.6 ps). A tap level takes about 70 ps, so the script's move of a
gate 30 to 50 ps early made it as late as it had been early. In the routed development layout the lane
input flags of lanes 0 and 1, on the free branch's one tap, came last:

.. code-block:: text

   make targets on the development pass's final database
   clk_spec insertion SS ps          327.3  limit    350.0  pass
   clk_spec skew SS ps                86.0  limit     80.0  MISS
   327.3 gen_lane[0].u_lane.s0_valid_reg/CLK   clock_free_spec_tap_0_leaf_12 <- clock_free_spec_tap_0 <- ...
   241.3 u_converter.u_fetch.real_part[12]_reg/CLK   clock_u_converter.cell_10525_leaf_0 <- u_converter.cell_10525 <- clock_gated_spec_spine_4

``l5/flow/cts.patch`` tries each choice for a clock gate more than 15 ps from its branch's mean on the
placement estimate and keeps the one that lands nearest the mean: stay, one level up or down, or a delay
buffer of three sizes for an early gate. On the same stitched database of the development pass, after
the tree's repair:

.. code-block:: text

   clock tree script                   clk_spec min / max / skew (ps)   clk_fit skew (ps)
   1.0's, unchanged                    235.9 / 310.6 / 74.7             58.6
   gates moved only when it helps      243.8 / 310.6 / 66.8             52.8
   gates balanced, delay buffers       244.5 / 310.5 / 66.0             49.2

The maximum of 310.5 ps in the last line is set by the 20 unread flops of that netlist. On the final
synthesis, with the gates balanced, clk_spec read 252.7 / 306.3 / 53.6 ps after the repair, and its
latest sinks were again the free branch's flags of lanes 0 and 1 (306.3 and 303.6 ps). Cutting the free
branch's 34 registers into parts of at most 100 um, each with a tap of its own, made seven taps of two
to seventeen registers; the light ones brought the FIFO's read-pointer synchronizers to 227.5 ps, and
the skew on the tree's estimate rose from 53.5 to 77.5 ps, so that cut was dropped.

Three ways to bring the late macros of run 15 nearer a tap were measured on the placement estimate and
dropped:

- A tap of its own beside the macro, on its spine: the spines grew, and the latest sink went from
  310.2 to 326.0 ps (run 15's synthesis).
- A tap of its own beside the old tap, on the same spine: that spine took six more loads, its far taps
  an input slope of 166 ps, and the latest sink went from 311.2 to 318.5 ps.
- The macro's leaf moved beside its tap, its net to the macro on the trunk rule: the read clocks of five
  macros came 8 to 15 ps later.

On the final synthesis's placement, with the gates balanced, no macro lands more than 23.9 ps after the
mean after the tree's repair.

H3: the paths left under the ECO's margins
------------------------------------------

The threshold swap stage after the routed ECO (``flow/eco_vt.tcl``) finds the cells of each path under
its margin by name, from the timer, in the database. The timer gives names with bare brackets,
``gen_lane[1].u_lane.cell_5661``, and the database keeps them escaped, ``gen_lane\[1\].u_lane.cell_5661``,
so no cell inside a lane is found and only cells outside the lanes are ever swapped. On the development
pass the ECO ended at −3.2 ps of setup on two lane-1 product paths, with every cell on them R or L
flavour and over 100 ps of hold through each:

.. code-block:: text

   Round 1: 30 setup paths under 5.0 ps, 23 cells faster; 0 hold paths under 3.0 ps, 0 cells slower
   Round 2: 6 setup paths under 5.0 ps, 4 cells faster; 0 hold paths under 3.0 ps, 0 cells slower
   Round 3: 6 setup paths under 5.0 ps, 0 cells faster; 0 hold paths under 3.0 ps, 0 cells slower
   func_ss     setup      -3.2 ps      2 failing  hold      29.6 ps      0 failing

Run 15's three hold paths under 3.0 ps, with no cell made slower, are the same case: the stage could
not see the cells it had to swap. 1.0's stage has the same limit, and its ECO needed only cells outside
the lanes (8 in run 13). ``l5/flow/eco_vt.patch`` escapes the brackets before the lookup. The stage run
again on the development pass's routed ECO database, with nothing else changed:

.. code-block:: text

   Round 1: 30 setup paths under 5.0 ps, 158 cells faster; 0 hold paths under 3.0 ps, 0 cells slower
   Round 4: 0 setup paths under 5.0 ps, 0 cells faster; 0 hold paths under 3.0 ps, 0 cells slower
   func_ss     setup       5.0 ps      0 failing  hold      29.6 ps      0 failing
   func_ff     setup     296.2 ps      0 failing  hold       5.3 ps      0 failing
   capture_ff  setup     293.7 ps      0 failing  hold       5.0 ps      0 failing

so the flow's own margins are met (setup 5 ps, hold 3 ps), with 184 cells swapped faster and the SLVT
share of the combinational cells at 6.8%.

H4: the converter's place
-------------------------

The converter's cells lie south of mid-height in every derivative placement of this run (centre at
y = 77 to 81 um, mid-height 129.9 um), as in run 15. A fence region that held the converter in its
planned column (east of the lanes, up to the FIFO macro, half and then three quarters of the core's
height) during global placement did not converge:

.. code-block:: text

   [INFO GPL-0014] Region name: converter.
   [INFO GPL-0015] Region area:                  2877.704 um^2
   [INFO GPL-0017] Fixed instances area:         7734.632 um^2
   [INFO GPL-0019] Utilization:                   -28.688 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The placer counted 7,735 um² of fixed instances into a region of 2,878 um², and its utilization came
out negative, so the region could not be used. The rule was measured instead (``scripts/converter_paths.tcl`` on the routed development pass and
on 1.0's final database of run 17; it exits with an error on a database without its SPEF, which was
seen). The converter's writes into the FIFO keep their 12 um, every group meets, and the tightest, the
lanes' reads, holds +22.8 ps. The specification's derivative section now states the rule as the
placement follows it ("Floorplan of the derivative"), with the table of paths.

H5: the hand-off manifest
-------------------------

The manifest now lists the stages that the hand-off views are built from, without the placement
report and picture, which no later stage reads. Written again on run 17's 1.0 build:

.. code-block:: text

   Stage keys    22 of 22 equal this checkout's

The 1.1 manifest lists nine stages, all built by its chain, and is unchanged.

Sign-off of the development pass
--------------------------------

``signoff run signoff/band_aligner_l5.toml`` ran without ``--record`` on the development pass's final
database, with its own ``--out``. When this record was written it had judged these checks:

.. code-block:: text

   PASS  lock, design, size, structure, bench, placement, equiv, coverage, mutants, lvs, drc, grid, power,
         crossings, macros, ir, parasitics, electrical, corners, constrained, exceptions, sdc
   FAIL  rtl          7 of 8 items passed, 1204 s   (only the pending row, above)
   FAIL  slack        61 of 63 items passed, 2132 s
         fail setup/func/SS: -0.003228 ns (at least 0), gen_lane[1].u_lane.s0_data[30]_reg/QN to gen_lane[1].u_lane.u_products.cross_real_part[2][16]_reg/D
   FAIL  clocks       15 of 21 items passed, 3522 s
         fail port_skew/func/SS/clk_spec: 0.044977 ns (at most 0.044445), gen_lane[0].u_lane.s0_valid_reg/CLK at 0.3009, mean 0.2559; 1 of 670 port registers over

The setup miss is the flow's own figure to the picosecond (−3.2 ps, H3), which the fixed swap stage
closes. The port skew miss is lane 0's input flag on the free branch's one tap, 0.5 ps over its limit
of 5% of the period at SS, and 5.1 ps over at FF; run 15 passed the same item. The gate balancing moves the
lanes' input gates nearer the mean, but this flag's tap is the free branch's, which the final scripts
leave as 1.0 built it, so the item is the release build's first risk. Both misses stand in
signoff/pending with these figures. Gatesim, routing, goals and record
had not ended when the record was written, and the run has no ``--record``, so runs/signoff.csv keeps
run 15's rows. ``make targets`` on the same database:

.. code-block:: text

   clk_spec insertion SS ps          327.3  limit    350.0  pass
   clk_spec skew SS ps                86.0  limit     80.0  MISS
   clk_fit insertion SS ps           295.1  limit    350.0  pass
   clk_fit skew SS ps                 55.1  limit     80.0  pass
   SLVT share of cells %               6.1  limit     28.0  pass
   utilization %                      58.0  limit     70.0  pass
   standard cells 159162, SLVT 9760

The development pass took 11,412 s of stages at eight threads (synthesis 146 s, global route 2,530 s,
detailed route 2,307 s, ECO 2,917 s), beside the experiments, a CI run and its own sign-off.

What was not run or not checked
-------------------------------

- The derivative's release build: the development pass mixes the first synthesis patch, the tree
  script of 1.0 and the swap stage without its fix, so its figures are not the derivative's.
- The final scripts were run to the repair after the tree only; their routing, ECO and sign-off are
  the release build's.
- The gate balancing was judged on placement estimates and on the development pass's routed skew, not
  on a routed layout of its own. The lane input flags on the free branch's one tap were 46 ps after the
  mean in the development pass's routed layout and are the latest sinks on the final scripts' tree.
- The merged netlist of run 15 was not taken through detailed routing again, so the last step of H1's
  third question is open.
