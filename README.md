# band_aligner

`band_aligner` is the overlap-band delay and phase aligner of an eight-band instrument digitizer. It
accumulates the cross-spectrum and both band powers of every overlap bin into 16 two-bank accumulator
macros, converts each bin to phase, coherence and log gain ratio with three CORDIC passes, fits delay,
phase and gain per overlap with a weighted RLS solver on one FP32 fused multiply-add, and chains the
overlaps into per-band trims that it swaps in hitlessly at a frame boundary. It is one flat block in
ASAP7 at 1.125 GHz (clk_spec) and 900 MHz (clk_fit), with an APB4 register file on pclk, built with the
project's own Yosys and OpenROAD Tcl flow. The specification is [doc/specification.rst](doc/specification.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), and the plan's review is in
[doc/design_review.rst](doc/design_review.rst).

![Routed band_aligner of run 13 with fill, the 16 accumulator macros in four lane rows and the FIFO macro east of them](doc/layout.png)

The picture is scripts/layout_picture.py on run 13's final DEF (`PICTURE_DEF=final.def`).

The fast clock trees of run 13, one colour for each level from the controller (black) to the leaves:
[clk_spec](doc/clock_tree_spec.png) and [clk_fit](doc/clock_tree_fit.png) (`make clock_pictures`).

**Status: signed off, release 1.0.** Run 13 built commit 1504402 from a clean clone with
`make THREADS=12 signoff`: the flow on the fixed outline of the specification (section "Floorplan"),
the routed ECO, fill, the final and hand-off views, the sign-off command in full with `--record`, and
the project's own checks. Its stages through detailed routing ran first at commit b1bca5a, whose
inputs to those stages are the same by the flow's content keys, and the rest at 1504402 in the same
build ([runs/13-routed-budgets-and-threshold-eco.rst](runs/13-routed-budgets-and-threshold-eco.rst)).
The sign-off command gave SIGNOFF PASS (28 checks passed, 6 not
applicable), and every own check passed. `signoff run --release` on the same build also gave
SIGNOFF PASS. Release 1.0 is commit 1504402 with run 13's recorded figures (commit 931d354). Every figure
below comes from run 13 unless a row names another run. The run records are in
[runs/](runs/README.rst), and [signoff/pending](signoff/pending) is empty.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Insertion delay from the port, SS | 350 ps | clk_spec 309.8, clk_fit 274.1, pclk 156.1 ps | make targets, run 13 |
| Skew per domain, macro pins included, SS | 80 ps | clk_spec 63.5, clk_fit 39.4, pclk 14.1 ps | make targets, run 13 |
| Setup, every mode, SS | 0 ns | +5.3 ps (func and capture), shift +5.47 ns | sign-off slack, run 13 |
| Hold, every mode, FF | 0 ns | +5.1 ps in func, shift and capture | sign-off slack, run 13 |
| Slew, capacitance | Liberty and 0.32 ns | pass | sign-off electrical, run 13 |
| Hold buffers | none set | 4,263 (run 12: 4,264, run 08: 6,225) | flow, run 13 |
| SLVT share | at most 28% | 6.7% | make targets, run 13 |
| Utilization | 52% at the floorplan | 51.7% at the floorplan, 57.2% routed | make targets, run 13 |
| Placed cells | estimate 50,000, corrected plan 126,000 at LANES 4 (specification, Planned size) | 134,527 standard cells routed | make targets, run 13 |
| Static IR drop | 2% per rail | VDD 1.41%, VSS 1.64%, estimate | sign-off ir, run 13 |
| Throughput | 4 bins per clk_spec cycle | 4.000 | bench test=workload, run 13 |
| Fit time at LANES 4 | 15,700 clk_fit cycles | 10,856 | bench test=workload, run 13 |
| Controller capture pulses, zero delay | exactly 2 per capture | pass, RTL and final netlist | make occ_capture, run 13 |
| Controller capture pulses, routed delays | exactly 2 per capture, no runt | pass, 64 of 64 runs, 176 of 176 captures per corner and domain | make occ_timed, run 13 |
| Scan shift | every chain | 8 of 8 chains shift, 13,125 flops | make scan_shift, run 13 |
| Known outputs after reset (R7) | no X | none | make four_state, run 13 |
| Idle-to-full standard-cell power, TT | at most 15% | 1.5% (0.927 of 60.234 mW), estimate | make power_ratio, run 13 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | make signoff, run 13 |

Power and IR figures rest on the macros' typical-only views and the stated macro power, so they are
estimates.

## Sign-off of run 13

`make signoff` ran the sign-off command in full with `--record` on run 13's final database, beside the
project's own checks, and wrote [runs/signoff.csv](runs/signoff.csv).

| Check | Result |
|---|---|
| lock, design, size, structure, placement, bench, equiv, coverage, mutants, lvs, power, grid, parasitics, electrical, slack, corners, drc, crossings, gatesim, macros, rtl, clocks, exceptions, constrained, sdc, ir, routing | PASS |
| frozen, antenna, rebuilt, levels, faults, record | N/A (nothing frozen, no antenna rules in the kit, no committed views, no hardened block, no listed fault; the record was written, not compared) |

The verdict was SIGNOFF PASS. `signoff run signoff/band_aligner.toml --release` then ran at commit
931d354, which adds run 13's runs/signoff.csv to 1504402, on the same build: SIGNOFF PASS with the
release bars, 29 checks passed (goals 4 of 4, and record 22 of 22 compared against runs/signoff.csv),
and frozen, antenna, rebuilt, levels and faults not applicable.

What the command reports as left out, and so not checked here: the DRC deck ran on 85 of the die's
425 windows, and 89,549 markers in 18 rules that stock blocks break too were not judged. LVS traced
the metal and vias to the cells' pins, with no device extraction, since the kit has no LVS deck. The
rtl and equiv checks compared the design with scan_en at 0 and left the scan outputs out, and 583 of
42,497 compare points rest on 20,000 random cycles, not a proof. One mutant survives the sign-off bench
(bit 30 of the saturated-beat counter, 29 of 30 caught), and the probe bench outside the sign-off
bench fails on it (runs/long-bench.rst). Crossings inside the FIFO macro and the shift mode were not
searched.

## What is closed and what is open

Closed on run 13: every sign-off check, the clock trees (insertion and skew in every domain), setup
and hold in every mode (the port budgets are resolved again on the routed database, and a threshold
ECO after the routed ECO recovers the setup that its routing cost), the slew on scan_en, DRC,
routing, LVS, static IR drop, the timed capture simulation, the power ratio, the record, the fixed
outline and the corrected planned size, and CI's early sign-off run, which now reads the stitched
database.

Open, none of them a sign-off item:

- The scan_en tree delays scan_en by up to 220.0 ps to the test muxes at SS in run 13, so the tester's
  200 ps spacing between a scan_en edge and the next scan_clk edge keeps only about 6 ps of margin
  there (doc/test_integration.rst, "Test enables"). The timed capture cases at 200 ps pass; the
  protocol's spacing has not been widened.
- Sign-off chooses the reference register of each port budget in a session of one corner, and in run
  13 it chose a different register for scan_in in shift at SS, TT and FF. The flow resolves one
  register for both corners (gen_lane[1].u_lane.u_products.power_b[24]_reg), so the two still time
  that port against different clock pins. Hold passes by the flow's margin (scan_in[0] +7.7 ps at FF
  in sign-off), not because the references agree.
- The ECO's detailed routing stops once with DRT-1231 on a net that it did not touch, and
  flow/eco_route.sh routes again with that net cleared. reports/eco_route.txt counts 27 router
  markers after the ECO while its DRC report is empty and sign-off drc passes; they were not traced.

## Using it

You need the installed tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, `jq`, and the `signoff`
command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run signoff/band_aligner.toml --only lock,design,bench,mutants,coverage`, the flow through scan stitching into `build/ci/`, `signoff run --early` on the stitched database, and the floorplan check on the placed database, which must also fail on a spoiled copy |
| `make flow` | Synthesis through detailed placement into `build/flow/`, with the timing summary and the layout picture |
| `make back_end` | Scan stitching, clock trees, routing, the ECO, fill, the final views and the timing views |
| `make handoff` | Collects GDS, LEF, Liberty, netlist, SPEF and SDC in `build/flow/handoff/` |
| `make signoff` | Everything above, then the sign-off command in full and the own checks |
| `make targets`, `make power_ratio`, `make four_state`, `make occ_capture`, `make occ_timed`, `make scan_shift` | The own checks one at a time; each `_fails` target must fail on a spoiled input |
| `make bench_long`, `make bench_probe` | The bench runs that are too long for the sign-off bench's time-out (runs/long-bench.rst) |
| `make clock_pictures` | Draws the two fast clock trees from the final database |
| `make redo_<stage>` | Runs a stage and every later one again |
| `make check_floorplan` | Holds the placed database to the floorplan targets |

Each stage saves its checkpoint in `build/flow/results/` and is redone only when the content of its
inputs changes. `.ci/run` installs what CI needs and calls `make ci`. A whole `make signoff` takes about
three and a half hours on this machine at twelve threads: in run 13, global routing took 30 minutes,
detailed routing 29 and the routed ECO 44, and the sign-off command with the own checks about 40
minutes more.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | Behavioural models of the two register-file macros, with the pins of their Liberty and LEF |
| `tb/` | Top-level testbench, the reference model, and the benches of the own checks in `tb/checks/` |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the cell maps of the wrappers |
| `scripts/` | Floorplan check, layout picture and the own checks |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, design review |
| `runs/` | Table of runs and their records |
