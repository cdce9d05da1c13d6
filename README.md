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

![Routed band_aligner of run 12 with fill, the 16 accumulator macros in four lane rows and the FIFO macro east of them](doc/layout.png)

The picture is scripts/layout_picture.py on run 12's final DEF (`PICTURE_DEF=final.def`).

The fast clock trees of run 12, one colour for each level from the controller (black) to the leaves:
[clk_spec](doc/clock_tree_spec.png) and [clk_fit](doc/clock_tree_fit.png) (`make clock_pictures`).

**Status: not signed off.** The RTL is frozen. Run 12 is the closure run: the flow of commit c6d5ac6
on the fixed outline of the specification (section "Floorplan"), through the routed ECO, fill, the
final and hand-off views, and `make signoff`, which recorded runs/signoff.csv. Its stages up to global
placement came from run 11, whose stage keys are the same. The sign-off command gives SIGNOFF FAIL
on slack alone: 7 setup endpoints at SS miss by up to 12.4 ps and one shift hold endpoint at FF by
3.2 ps. A clean checkout has not been built end to end for this run. Later commits change only the
timed capture check's extractor (commit 18edf02), the documents and the pending list, and drop a
second ECO round that did not run (commit 6894b51). Figures come from run 12 unless a row names
another run. The run records are in [runs/](runs/README.rst), and every open item has its row in
[signoff/pending](signoff/pending).

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Insertion delay from the port, SS | 350 ps | clk_spec 309.8, clk_fit 274.1, pclk 156.1 ps | make targets, run 12 |
| Skew per domain, macro pins included, SS | 80 ps | clk_spec 63.5, clk_fit 39.4, pclk 14.1 ps | make targets, run 12 |
| Setup, every mode, SS | 0 ns | −12.4 ps over 7 endpoints in func and capture | sign-off slack, run 12 |
| Hold, every mode, FF | 0 ns | −3.2 ps on 1 endpoint in shift (scan_in[0]); func and capture pass | sign-off slack, run 12 |
| Slew, capacitance | Liberty and 0.32 ns | pass (run 11: 13,173 pins on the unbuffered scan_en) | sign-off electrical, run 12 |
| Hold buffers | none set | 4,264 (3,763 in run 11 before its ECO, 6,225 in run 08) | flow, run 12 |
| SLVT share | at most 28% | 6.7% | make targets, run 12 |
| Utilization | 52% at the floorplan | 51.7% at the floorplan, 57.2% routed | make targets, run 12 |
| Placed cells | estimate 50,000, corrected plan 126,000 at LANES 4 (specification, Planned size) | 134,528 standard cells routed | make targets, run 12 |
| Static IR drop | 2% per rail | VDD 1.41%, VSS 1.64%, estimate | sign-off ir, run 12 |
| Throughput | 4 bins per clk_spec cycle | 4.000 | bench test=workload |
| Fit time at LANES 4 | 15,700 clk_fit cycles | 10,856 | bench test=workload |
| Controller capture pulses, zero delay | exactly 2 per capture | pass, RTL and final netlist | make occ_capture, run 12 |
| Controller capture pulses, routed delays | exactly 2 per capture, no runt | pass, 64 of 64 runs, 176 of 176 captures per corner and domain | make occ_timed at commit 18edf02 on run 12's netlist and SDF |
| Scan shift | every chain | 8 of 8 chains shift, 13,125 flops | make scan_shift, run 12 |
| Known outputs after reset (R7) | no X | none | make four_state, run 12 |
| Idle-to-full standard-cell power, TT | at most 15% | 1.5%, estimate | make power_ratio, run 12 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on slack, see below | make signoff, run 12 |

Power and IR figures rest on the macros' typical-only views and the stated macro power, so they are
estimates.

## Sign-off of run 12

`make signoff` ran the sign-off command in full with `--record` on run 12's final database, beside the
project's own checks.

| Check | Result |
|---|---|
| lock, design, size, structure, placement, bench, equiv, coverage, mutants, grid, crossings, lvs, macros, drc, parasitics, corners, power, gatesim, rtl, clocks, constrained, exceptions, sdc, ir | PASS |
| slack | FAIL: setup −12.4 ps at SS over 7 endpoints in func and capture (lane 1 product paths); hold −3.2 ps at FF on scan_in[0] to a chain's first scan input in shift; functional hold now passes |
| electrical | FAIL only on its stale pending row: the scan_en slew misses are gone, and the row is removed |
| record | FAIL only on its stale pending row: runs/signoff.csv is recorded, and the row is removed |
| frozen, antenna, rebuilt, levels, faults | N/A |

The verdict was SIGNOFF FAIL (26 passed; failed: slack, electrical, record). The own checks passed
except the timed capture simulation, which failed in that run on a pin swap in the clk_fit test mux
that the bench misread, and passes on the same netlist with the extractor of commit 18edf02
([runs/12-scan-enable-tree-and-routed-eco.rst](runs/12-scan-enable-tree-and-routed-eco.rst)).

## What is closed and what is open

Closed on run 12: the clock trees (insertion and skew in every domain), DRC, routing, LVS, static IR
drop, the rtl check, the gate-level bench, crossings, clocks, constrained, exceptions and sdc,
functional and capture hold, the slew on scan_en (buffer tree built at placement repair), the timed
capture simulation (with the current extractor), the power ratio on the closing run, the record,
the fixed outline and the corrected planned size. The probe bench observes the FIFO-word reset aims
inside the design and preloads the saturated-beat counter below bit 30, and fails on that bit's
mutant (runs/long-bench.rst). The sign-off mutant count still lists that mutant as its one survivor
(29 of 30, above the bar), since the sign-off bench cannot reach inside the design.

Open, each with its row in [signoff/pending](signoff/pending):

- Setup at SS, −12.4 ps over 7 endpoints in func and capture. The routed ECO repaired them to +5.0 ps
  on the global router's estimate, and the routed wires took about 17 ps back. A second ECO round on
  the routed ECO database stopped with RSZ-0074 and was dropped.
- Hold at FF in shift, −3.2 ps on scan_in[0]. Sign-off ties the port budget to another register of
  the extracted final tree than the flow, which resolves it at the clock tree stage.
- The early sign-off run in CI, on the placed database before the chains are stitched, cannot match
  the scan-port bounds of the functional and capture modes.
- The scan_en tree delays scan_en by up to 220.0 ps to the test muxes at SS, so the tester's 200 ps
  spacing between a scan_en edge and the next scan_clk edge keeps only about 6 ps of margin there
  (doc/test_integration.rst, "Test enables"). The timed capture cases at 200 ps pass; the protocol's
  spacing has not been widened.
- Release 1.0 is not made, because the block is not signed off.

## Using it

You need the installed tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, `jq`, and the `signoff`
command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run signoff/band_aligner.toml --only lock,design,bench,mutants,coverage`, the flow through global placement into `build/ci/`, `signoff run --early` on that database, and the floorplan check, which must also fail on a spoiled copy |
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
three hours on this machine at twelve threads: in run 12, global routing took 27 minutes, detailed
routing 25 and the routed ECO 35, and the sign-off command about 45 minutes more.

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
