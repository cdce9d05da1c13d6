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

Two releases are delivered: 1.2, with four lanes, and 2.1, the five-lane derivative with 20 accumulator
macros. Each is a layout of its own, built from the frozen 1.0 RTL with patches: the saturating error
counters of 1.1 (`eco/rtl.patch`), for 2.1 the derivative's patches (`l5/`), and the mend of both
(`mend/rtl.patch`). With the mend, GOOD_FRAMES reads zero after an applied update, and the solver drops a
fit that a clk_spec reset has cut, so that clk_fit's root gate can close (specification, section
"Engineering changes"). 1.2 is laid out by the 1.0 flow scripts as they are. 2.1 is laid out by the
derivative's copy of the flow. Releases 1.0, 1.1 and 2.0 are superseded.

![Final placement of release 1.2 without fill, standard cells coloured by unit, the 16 accumulator macros in four lane rows and the FIFO macro east of them, pin sides marked](doc/layout_1_2.png)

The picture is scripts/layout_picture.py on run 23's final DEF of 1.2. Run 25's final DEF is the same
file, byte for byte. [doc/layout_2_1.png](doc/layout_2_1.png) is the same drawing of 2.1 (run 23, also
equal to run 25's DEF). The pictures of the superseded releases are [doc/layout.png](doc/layout.png)
(1.0, run 13), [doc/layout_1_1.png](doc/layout_1_1.png) (1.1, run 14) and
[doc/layout_l5.png](doc/layout_l5.png) (2.0, run 19). The fast clock trees of 1.0's run 13 are drawn
one colour for each level, from the controller (black) to the leaves: [clk_spec](doc/clock_tree_spec.png)
and [clk_fit](doc/clock_tree_fit.png).

## Releases

| Release | Commit | Runs | Sign-off | Built by |
|---|---|---|---|---|
| 1.2 | 6f7f9ab | 23; rebuilt in run 25 | SIGNOFF PASS with `--record` (`signoff/band_aligner_1_2.toml`), 28 passed, in runs 24 and 25; `--release` not run | `make signoff` (chain `make signoff_1_2`) |
| 2.1 | e7c59e1 | 23; rebuilt in run 25 | SIGNOFF PASS with `--record` (`signoff/band_aligner_2_1.toml`), 28 passed, in runs 23 and 25; `--release` not run | `make signoff` (chain `make signoff_2_1`) |
| 2.0, superseded by 2.1 | b2707ec | 19 and 20 | SIGNOFF PASS (`signoff/band_aligner_l5.toml`), with `--release` (29 passed) | `make signoff_l5` at commit 8ab3618 |
| 1.1, superseded by 1.2 | defe70b | 14 | SIGNOFF PASS (`signoff/band_aligner_eco.toml`), with `--release` (30 passed) | an ECO on the 1.0 database, `make signoff_1_1` at commit 8ab3618 |
| 1.0, superseded | 1504402 | 13 | SIGNOFF PASS (`signoff/band_aligner.toml`), with `--release` (29 passed) | `make signoff_1_0` at commit 8ab3618 |

**Status: releases 1.2 and 2.1 are signed off.** Run 25
([runs/25-delivered-releases-one-make.rst](runs/25-delivered-releases-one-make.rst)) ran `make signoff`
at commit 32b063b, in a clean clone with an empty build folder. Both releases gave SIGNOFF PASS with
`--record` (28 passed each), and every own check of both passed in the same make. The make exited 0
after 6 h 34 min, and `runs/signoff.csv` was unchanged. The netlists, DEFs and parasitics are the same
as those of run 23's release build, byte for byte (the SPEF and GDS but for their dates), so the
released databases of 6f7f9ab and e7c59e1 are rebuilt unchanged. At this commit,
`make 1_2_stage_keys` and `make 2_1_stage_keys` give run 25's stage keys. [signoff/pending](signoff/pending)
is empty. Every figure of the two releases below is run 25's.

**In progress: the 1.25 GHz speed grade** (section below). It has not been signed off.

## Targets and results

| Target | Limit | 1.2 | 2.1 | Source |
|---|---|---|---|---|
| Insertion delay from the port, SS, func | 350 ps | clk_spec 344.0, clk_fit 278.7, pclk 146.2 ps | clk_spec 307.0, clk_fit 288.6, pclk 127.7 ps | make targets |
| Insertion, SS, shift (scan_clk at each domain's sinks) | 350 ps | clk_spec 322.5, clk_fit 286.2, pclk 192.1 ps | clk_spec 315.6, clk_fit 296.8, pclk 262.3 ps | make targets |
| Insertion, SS, capture | 350 ps | clk_spec 348.8, clk_fit 313.0, pclk 192.1 ps | clk_spec 340.3, clk_fit 322.9, pclk 262.3 ps | make targets |
| Skew per domain, macro pins included, SS, every mode | 80 ps | clk_spec 64.1, clk_fit 40.6, pclk 11.3 ps | clk_spec 61.5, clk_fit 44.8, pclk 6.9 ps | make targets |
| Port registers from their clock's mean, SS | 5% of the period, 44.4 ps for clk_spec | clk_spec 35.9 ps | clk_spec 28.5 ps | sign-off clocks |
| Setup, every mode, SS | 0 ns | +4.849 ps (func and capture), shift +5.464 ns | +5.096 ps (func and capture), shift +5.448 ns | sign-off slack |
| Hold, every mode, FF | 0 ns | +4.94 ps | +4.709 ps | sign-off slack |
| Slew, capacitance, every mode and corner | 0.32 ns, Liberty; clock pins 60 ps | pass; clock pins 37.8 ps | pass; clock pins 39.0 ps | sign-off electrical, clocks |
| SLVT share | at most 28% | 5.8% | 8.2% | make targets |
| Utilization | 52% at the floorplan, at most 70% routed | 57.4% routed | 57.8% routed | make targets |
| Cells | 1.2: planned 126,000 (specification, "Planned size"), sign-off plan 250,000; 2.1: planned 288,388 | 126,118 synthesized, 135,614 routed | 143,979 synthesized, 157,946 routed | sign-off size, make targets |
| Die area, outline aspect | 1.2: at most 39,300 um²; 2.1: at most 45,400 um²; both 1.4 to 1.6 | 39,207.8 um², 1.486 | 45,388.0 um², 1.486 | sign-off goals |
| Routing | no overflow, no violation, nothing above M7 | 0 violations, 0 opens, 643,189 um | 0 violations, 0 opens, 766,163 um | sign-off routing |
| Static IR drop | 2% per rail | VDD 1.34%, VSS 1.31%, estimate | VDD 1.57%, VSS 1.09%, estimate | sign-off ir |
| Total power, full load, TT | none set | 205.40 mW, estimate | 251.45 mW, estimate | sign-off power |
| Idle-to-full standard-cell power, TT | at most 15% | 1.5% (0.903 of 60.032 mW), estimate | 1.5% (1.090 of 71.232 mW), estimate | make power_ratio |
| Throughput | 4 bins per clk_spec cycle at LANES 4, 5 at LANES 5 | 4.000 | 5.000 | bench test=workload |
| Fit time | 15,700 clk_fit cycles | 10,856 | 13,544 | bench test=workload |
| Bench, coverage, mutants | pass; 90% of lines and branches; 85% of mutants | pass; lines 98.89%, branches 97.81%; 30 of 30 caught | pass; lines 98.74%, branches 97.65%; 29 of 30 caught | sign-off bench, coverage, mutants |
| Controller capture pulses, zero delay | exactly 2 per capture | pass, RTL and synthesized netlist | pass, RTL and synthesized netlist | make occ_capture |
| Controller capture pulses, routed delays | exactly 2 per capture, no runt | pass at SS and FF, 500 ps scan_en spacing | pass at SS and FF, 500 ps scan_en spacing | make occ_timed |
| Scan shift | every chain | 8 of 8 chains, 13,126 flops of the final netlist | 8 of 8 chains, 14,279 flops of the final netlist | make scan_shift, make 2_1_scan_shift |
| Known outputs after reset | no X | none, on the RTL and the synthesized netlist | none, on the RTL and the synthesized netlist | make four_state, make 2_1_four_state |
| Hand-off SDC read alone | no source outside, no error, nothing unconstrained | pass in func, shift and capture | pass in func, shift and capture | make check_handoff_sdc |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | make signoff |

The own checks run on each release's build folder. `make signoff` passes each check the variables of
its release (`mend/mend.mk`). The power and IR figures rest on the macros' typical-only views and the
stated macro power, so they are estimates. In capture mode, clk_spec insertion in 1.2 is 4.8 ps above
its functional figure and meets the 350 ps with 1.2 ps to spare. The tree stage's timing repair puts
a BUFx2 on the clk_spec port net ahead of the controller's mode mux. That buffer adds 28.4 ps to the
functional path only, and the 1.0 flow scripts, which 1.2 runs as they are, leave repair buffers on
clock nets. In both releases, the worst setup paths in the
sign-off report run from the lanes' input data registers into the product registers. Both releases
sign off at the flow's own margin of about 5 ps.

What the sign-off command reports as left out, and so not checked here:

- The DRC deck ran on 85 of 1.2's 425 windows and on 94 of 2.1's 468, and markers in 18 rules that stock
  blocks break too were not judged.
- LVS traced the metal and vias to the cells' pins, with no device extraction, since the kit has no LVS
  deck. The two register-file macros are black boxes, taken as their LEF pins.
- The rtl and equiv checks compared the design with scan_en at 0 and left the scan outputs out. In
  rtl, 1,014 of 42,497 compare points (1.2) and 1,463 of 46,491 (2.1) rest on 20,000 random cycles,
  which is not a proof.
- Crossings inside the FIFO macro were not seen, and the shift mode was not searched.

## Five-lane release 2.1

Release 2.1 is the 1.2 function at `LANES` 5 on its own outline: a 640-bin frame, 80 bins per
overlap, 20 accumulator macros and the FIFO macro (specification, section "Five-lane derivative"). Its
sources are a copy under `build/2_1/src`: the 1.0 RTL and bench with the 1.1 patches, the derivative's
patches in `l5/` and the mend. Its flow runs the 1.0 scripts from a copy under `build/l5/flow`, with the
patches in `l5/flow/` applied and settings that end with `l5/settings.tcl`: a flop for every read
register bit in synthesis, clock gates balanced by trial, repair buffers taken off clock nets, and
threshold swaps that reach lane cells (specification, section "Flow of the derivative"). The
integration guide's section "Five-lane derivative (release 2.0)" gives its pins, clocks, power and what
differs from 1.0, and section "Releases 1.2 and 2.1" gives what the mend changes.

![Final placement of release 2.1 without fill, standard cells coloured by unit, the 20 accumulator macros in five lane rows and the FIFO macro east of them, pin sides marked](doc/layout_2_1.png)

## 1.25 GHz speed grade (in progress)

The grade is the 1.1 function at `LANES` 4 with clk_spec at 800 ps (1.25 GHz), for converters that
sample each band at 10 GS/s, on a layout of its own (specification, section "1.25 GHz speed grade"). It
is signed off as `band_aligner_1g25` against its locked limits, and its testbench is the 1.1 bench at
`+period_ns=0.8`. Its sources are the 1.1 sources with the mend of releases 1.2 and 2.1
(`mend/rtl.patch`) and the period of clk_spec set in the copy's design file, and its constraints are the 1.0 files with the grade's clk_spec period, uncertainty and bounds
(`1g25/constraints.patch`). The grade's RTL is frozen as the 1.1 RTL with that mend: the plan's review
and the trial placement found no class that needed an RTL patch of its own (design review, J5 and J7),
so the die area can join its limits. Runs 21 and 22 ran before the mend, on the 1.1 RTL. Run 21 timed the 1.1 layout at 800 ps, synthesized the grade and set its outline and grid,
and run 22 is its first full pass.

![Detailed placement of the 1.25 GHz grade (run 22), standard cells coloured by unit, the 16 accumulator macros in four lane rows and the FIFO macro east of them, pin sides marked](doc/layout_1g25.png)

The picture is scripts/layout_picture.py on the detailed placement of run 22; the grade has no final
DEF yet.

| Figure | Limit or plan | Runs 21 and 22 | Source |
|---|---|---|---|
| Outline | 52% of the first synthesis, about 3:2 | core 157.680 x 236.520 um, die 162.000 x 240.840 um (39,016 um²), aspect 1.487 | floorplan (run 21) |
| Cells | ceiling 250,000 | 125,467 synthesized, 141,967 placed | synthesis, placement report |
| Grid vias | none left out | no PDN-0110 or PDN-0195 warning (27 in 1.0 and 2.0) | grid log (run 21) |
| Setup at SS, placement, ideal clocks | about −40 ps before the tree | −42.2 ps (650 endpoints), SLVT 2.7% | placement report (run 22) |
| Insertion and skew at SS after global routing | 350 and 80 ps | clk_spec 294.0 and 41.6 ps, clk_fit 264.9 and 31.7 ps, pclk 138.0 and 4.9 ps | flow clock report (run 22) |
| Setup at SS after detailed routing | 0 at sign-off | −62.4 ps (705 endpoints), flow extraction | ECO stage (run 22) |
| Hold at FF after detailed routing | 0 at sign-off | −16.0 ps in shift (3 endpoints) | ECO stage (run 22) |
| Routing | no overflow, no violation | 0 overflow, 0 router violations, 638,434 um | flow (run 22) |
| Throughput, fit time | 4 bins per cycle, at most 14,150 cycles | 4.000, 10,856 | bench at 0.8 ns (run 21) |
| Bench, coverage, mutants | pass | pass, lines 98.73%, branches 97.63%, 30 of 30 caught | sign-off bench, coverage, mutants (run 21) |
| Known outputs after reset | no X | none, on the RTL and the synthesized netlist at 800 ps | make 1g25_four_state (run 21) |
| Capture pulses, zero delay | exactly 2 per capture | pass at 800 ps, RTL and synthesized netlist | make 1g25_occ_capture (run 21) |
| Sign-off | SIGNOFF PASS | not run: the first pass stopped in the routed ECO, before its threshold swaps | make signoff_1g25 |

The figures of run 21 come from the build of commit dcc3d9a, with the grid rule of 61b7115, and those of
run 22 from the placement at 61b7115 and from the clean clone of 21d6ae3 that went on from it. Not
measured yet: the final database's timing, clocks, SLVT share, power, idle ratio and IR drop, the
timed capture pulses, scan shift and the hand-off SDC check. The run record
([runs/22-grade-first-pass.rst](runs/22-grade-first-pass.rst)) gives the clock figures and the worst
paths at each stage reached.

Its flow runs the 1.0 scripts from a copy, with the derivative's patches (`l5/flow/`) and then the
grade's, in this order:

| Patch or setting | What it changes, and why |
|---|---|
| `l5/flow/*.patch` | The derivative's fixes: a flop for every read register bit in synthesis, clock gates balanced by trial, repair buffers taken off clock nets, threshold swaps that reach lane cells |
| `1g25/flow/constraints_dir.patch` | The stages that read a mode's constraints take the grade's copy |
| `1g25/flow/cts_free_tap.patch` | The derivative's third free-tap version (43e243c), which needed far fewer repairs |
| `1g25/flow/cts_gated_taps.patch` | A gated tap whose registers land over 15 ps before the gated mean gets a delay buffer, unless its registers launch the root gate's enable |
| `1g25/flow/eco_margins.patch` | The routed ECO and the threshold swaps take their margins from the settings |
| `1g25/flow/grid_vias.patch` | Macros placed clear of the M6 straps' edges and of the rail row beyond their halos, and the macro straps' offsets from the settings, so the grid builds every via |
| `1g25/settings.tcl` | Outline (core 157.680 x 236.520 um), strap offsets, ECO margins of 10 ps setup and 8 ps hold |
| `1g25/scripts/pll_period.patch`, `1g25/src/checks.patch` | The own checks at clk_spec's 800 ps |

## What is closed and what is open

Closed:

- Releases 1.2 and 2.1 are built from a clean checkout and signed off by one `make signoff`, with every
  own check passed. The rebuilt databases equal those of the release builds (run 25).
- CI lays out what is delivered. For 1.2, 2.1 and the grade, it runs the flow through scan stitching,
  `signoff run --early` on the stitched database, and the floorplan check with its two spoiled copies.
- The scripts and make rules of the 1.1 ECO, and the rules that rebuild 1.0, 1.1 or 2.0 alone, are
  outside the build: `eco/layout.mk` and `l5/layout.mk`, which the Makefile does not include. They run
  as they are at commit 8ab3618. The build keeps what 1.2 and 2.1 are built from: the 1.0 RTL and flow
  scripts, the 1.1 RTL and testbench patches, the derivative's patches and flow copy, and the mend.

Open:

- `signoff run --release` has not run on 1.2 or 2.1.
- Capture-mode clk_spec insertion in 1.2 is 348.8 ps of its 350 ps. The repair buffer on the clk_spec
  port net costs the functional path 28.4 ps (section "Targets and results").
- One mutant of 2.1 survives the sign-off bench (29 of 30 caught; 1.2 catches 30 of 30):
  `u_root_gate_spec.enable_latched` stuck at 1, which holds the clk_spec root gate open. The probe
  bench sees it on the 2.0 sources (`make l5_bench_probe_gate_fails`) and has not been run on the 2.1
  sources.
- Some bench runs are too long for the sign-off bench. These are `make bench_long` and `make
  bench_probe`, and the 1.1 and 2.0 probe runs. They run on the sources of 1.0, 1.1 and 2.0. On the
  sources of 1.2 and 2.1, only the tests of the mend run beyond the sign-off bench (`make mend_bench`).
- Called alone, without a release's prefix or variables, the base targets run on the 1.0 sources in
  `build/flow`. These are `make flow`, `make back_end`, `make handoff`, the own checks, `make
  stage_keys` and `make clock_pictures`. The release chains run the same rules with their own
  variables. No make target signs off 1.0.
- In shift and capture, scan_clk reaches the pclk flops of 2.1 at 262.3 ps and those of 1.2 at 192.1
  ps, 70.2 ps apart. The two paths were not compared.

Open, none of them a sign-off item:

- Before a `scan_clk` rise, the protocol's settle rule asks for the `scan_en` tree's 0.82 ns at SS
  (measured on 1.0), more than the 500 ps that the test muxes need. The timed capture check simulates the controllers
  only, not the scan flops, so the settle rule rests on static timing.
- Sign-off chooses the reference register of each port budget in a session of one corner. The flow
  resolves one register for both corners. Shift hold on scan_in[0] therefore passes by margin, not
  because the references agree. The margin was +7.7 ps at FF on 1.0 in run 13; it was not measured
  again for 1.2 or 2.1.
- The grid stage of both flows leaves 27 grid vias unbuilt where macro straps barely overlap the core
  straps (PDN-0110). Both rails are connected, and static IR drop passes. The routed ECO's report
  (`reports/eco_route.txt`) counts these 27 as router violations. Sign-off routing finds 0.

Open for the grade:

- The rest of the first pass: run 22 stopped in the routed ECO, after its detailed routing (clean on
  the second attempt, after DRT-1231 on a scan input pin in lane 3) and before its threshold swaps, so
  there is no final database, no sign-off run with `--record` and no own check on a final database.
  `make signoff_1g25` goes on from the saved stages.
- Setup: −62.4 ps after detailed routing on the flow's extraction, with the lanes' product paths worst,
  against the ECO's 10 ps margin. The threshold swaps after the ECO have not run.
- The static drop estimate (1.83% on VSS, 12.8 mV at sign-off's 0.7 V) is 0.2 mV over the
  specification's own 12.6 mV budget (J10); the sign-off figure decides.
- The cell ceiling of the grade's limits is still the planned 250,000; twice the first synthesis is
  250,934, and the die area has not joined the limits.
- The gated-tap step of the tree delayed no tap in run 22, since none landed over 15 ps early on the
  placement estimate; whether it helps the product paths after routing is not known.

## Using it

You need the installed tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, `jq`, and the `signoff`
command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command, in four parts side by side. `ci_bench` runs `signoff run --only lock,design,bench,mutants,coverage` on 1.2, 2.1 and the grade. `ci_layout_1_2`, `ci_layout_2_1` and `ci_layout_1g25` each run the flow through scan stitching, then `signoff run --early` on the stitched database. Last, each runs the floorplan check on the legal placed database (`3_3_detail_place.odb`). The check must also fail on two spoiled copies, one with a turned macro and a moved pin, and one with a cell in a macro's halo |
| `make` | Release 1.2 from synthesis through detailed placement in `build/1_2/`, with the timing summary and the layout picture (`make 1_2_flow`) |
| `make signoff` | Both releases side by side: each chain builds its layout to the hand-off views, then runs the sign-off command in full with `--record` and the own checks |
| `make signoff_1_2`, `make signoff_2_1` | One release's chain: its stages, its hand-off views in `build/1_2/handoff/` or `build/2_1/handoff/` with `MANIFEST.txt`, its sign-off with `--record` and its own checks |
| `make 1_2_<stage>`, `make 2_1_<stage>` | One stage and those before it, for one release (`synth` to `detail_place`, `scan_stitch` to `views`, `handoff`); also `_flow`, `_back_end`, `_redo_<stage>`, `_targets`, `_check_floorplan`, `_check_floorplan_fails` and `_stage_keys` |
| `make targets`, `make power_ratio`, `make four_state`, `make occ_capture`, `make occ_timed`, `make scan_shift`, `make check_handoff_sdc` | The own checks, which `make signoff` runs with each release's variables (`mend/mend.mk`); 2.1 has `make 2_1_four_state` and `make 2_1_scan_shift` with its five-lane benches. Each `_fails` target must fail on a spoiled input |
| `make mend_bench`, `make mend_bench_fails` | The tests of the mend on 1.2 and 2.1, and on 1.1 and 2.0, where each must fail on its own check |
| `make accuracy`, `make accuracy_fails` | The converter's and the solver's accuracy against double precision on the reference models, each failing on a figure above its bound (48 minutes on one core) |
| `make bench_long`, `make bench_probe`, `make eco_bench_probe`, `make l5_bench_long`, `make l5_bench_probe`, `make l5_bench_probe_gate_fails` | The bench runs that are too long for the sign-off bench's time-out (runs/long-bench.rst), on the 1.0, 1.1 and 2.0 sources |
| `make 1g25_<stage>`, `make signoff_1g25`, `make 1g25_four_state`, `make 1g25_occ_capture`, `make 1g25_occ_timed`, `make 1g25_scan_shift`, `make 1g25_targets` | The 1.25 GHz grade's flow stages in `build/1g25/`, its sign-off with `--record` and its own checks at its periods |
| `make 1g25_measure MEASURE_BUILD=<build>` | Failing clk_spec paths of a routed database, by unit and class, under the grade's constraints |

Each stage saves its checkpoint in the release's `results/` folder. A stage is redone only when the
content of its inputs changes. `.ci/run` installs what CI needs and calls `make ci`. The thread counts
are fixed in the Makefile, since detailed routing gives another result at another count: 1.2 at seven
threads, and 2.1 and the grade at eight.

On a clean clone of ebf7d8f with an empty HOME, on an otherwise idle machine, `.ci/run` passed in
1896 s: `ci_bench` took 770 s, and the layouts took 1529 s (1.2), 1893 s (2.1) and 1671 s (grade). At
8e4f1b9, which has the same make rules for CI, it passed in 1857 s on the CI service.

In run 25, the two chains ran side by side on 15 cores and 47 GB. The stages took 3 h 56 min for 1.2
and 5 h 13 min for 2.1, from synthesis to the hand-off views. The sign-off runs with their own checks
took 63 minutes (1.2) and 81 minutes (2.1), and `make signoff` took 6 h 34 min in all.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, as frozen at release 1.0 |
| `macros/` | Behavioural models of the two register-file macros, with the pins of their Liberty and LEF |
| `tb/` | Top-level testbench, the reference model, and the benches of the own checks in `tb/checks/` |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the cell maps of the wrappers |
| `eco/` | The 1.1 RTL and testbench patches, which 1.2 and 2.1 build on, the 1.1 probe bench, and the 1.1 ECO scripts with their make rules (`eco/layout.mk`, outside the build, run at commit 8ab3618) |
| `mend/` | Releases 1.2 and 2.1: the RTL patch of the mend, its testbench patches and the make rules of both releases |
| `l5/` | The five-lane derivative: its patches, flow patches, settings and benches; the rules that build 2.0 alone (`l5/layout.mk`, outside the build, run at commit 8ab3618) |
| `1g25/` | The 1.25 GHz grade: its source, flow, script and constraint patches, settings, make rules and path measurement |
| `accuracy/` | Accuracy measurements of the converter and the solver on the reference models |
| `scripts/` | Floorplan check, layout picture, hand-off manifest and the own checks |
| `signoff/` | Sign-off configurations of every release and of the grade, their shared settings, the locked limits and the pending list |
| `doc/` | Specification, interface, integration guides, design review, layout pictures |
| `runs/` | Table of runs and their records, and the recorded sign-off figures (`runs/signoff.csv`) |
