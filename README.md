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

The design is at release 1.2 with four lanes and release 2.1 with five. Release 1.1 is release 1.0 with
the error counters LANE_ERRORS and SATURATIONS saturating at 0xFFFFFFFF instead of wrapping, made as an
ECO on the 1.0 layout, and release 2.0 is the five-lane derivative of 1.1, a layout of its own. Releases
1.2 and 2.1 are 1.1 and 2.0 with two mends, laid out again: GOOD_FRAMES reads zero after an applied
update, and the solver drops a fit that a clk_spec reset has cut, so that it stops and clk_fit's root
gate can close (specification, section "Engineering changes").

![Final placement of release 1.2 (run 23) without fill, standard cells coloured by unit, the 16 accumulator macros in four lane rows and the FIFO macro east of them, pin sides marked](doc/layout_1_2.png)

The picture is scripts/layout_picture.py on run 23's 1.2 final DEF (build of e772705);
[doc/layout_1_1.png](doc/layout_1_1.png) is the same drawing of 1.1 (run 14),
[doc/layout.png](doc/layout.png) that of 1.0 (run 13, drawn again byte for byte from run 15's rebuild),
[doc/layout_2_1.png](doc/layout_2_1.png) that of 2.1 (run 23) and [doc/layout_l5.png](doc/layout_l5.png)
that of 2.0 (run 19's final DEF, which run 20's equals byte for byte). The fast clock trees of run 13,
one colour for each level from the controller (black) to the leaves: [clk_spec](doc/clock_tree_spec.png)
and [clk_fit](doc/clock_tree_fit.png) (`make clock_pictures`). The ECO leaves the trees' cells and
wires as they are; its new wires beside the clk_fit trunk add 2 ps to every clk_fit sink (run 16).

## Releases

| Release | Commit | Run | Sign-off | What it is |
|---|---|---|---|---|
| 1.2 | 6f7f9ab | 23, signed off in run 24 | SIGNOFF PASS with `--record` (`signoff/band_aligner_1_2.toml`), 28 passed; `--release` not yet run | 1.1 with the GOOD_FRAMES and dropped-fit mends, a new layout by the 1.0 flow scripts |
| 2.1 | e7c59e1 | 23 | SIGNOFF PASS with `--record` (`signoff/band_aligner_2_1.toml`), 28 passed; `--release` not yet run | 2.0 with the same mends, a new layout by the derivative's flow |
| 1.1 | defe70b | 14, rebuilt in runs 16, 17 and 24 | SIGNOFF PASS (`signoff/band_aligner_eco.toml`) | 1.0 with saturating LANE_ERRORS and SATURATIONS, as an ECO on the 1.0 database: 90 cells added, none moved or removed, 233 nets routed again |
| 1.0 | 1504402 | 13, rebuilt in runs 14 to 17 and 24 | SIGNOFF PASS (`signoff/band_aligner.toml`) | The full block from the frozen RTL |
| 2.0 | b2707ec | 19, rebuilt in runs 20 and 24 | SIGNOFF PASS (`signoff/band_aligner_l5.toml`), with `--release` (29 passed, record 22 of 22) | The five-lane derivative: the 1.1 function at LANES 5 on its own outline, 21 macros |

**Status: signed off, releases 1.0, 1.1, 1.2, 2.0 and 2.1.** The release figures below
come from runs 13 and 14, and run 16 repeated every one of them at commit 2cc544f. Run 15
([runs/15-five-lane-first-pass.rst](runs/15-five-lane-first-pass.rst)) rebuilt 1.0 from an empty build
in a clean clone of commit 09f48a7, whose Makefile pins each release's thread count, with a plain `make
signoff`, and repeated run 13 exactly; its 1.1 part ran out of memory beside the derivative's routing.
Run 16 ([runs/16-releases-signed-off-and-clk-fit-trace.rst](runs/16-releases-signed-off-and-clk-fit-trace.rst))
ran `make signoff` at 2cc544f alone on the machine, on run 15's build folder, whose stage keys equal
that commit's: it finished the 1.1 ECO from run 15's routing, and both releases gave SIGNOFF PASS with
every own check passed. Both sign-off runs rewrote their 20 rows of runs/signoff.csv without a change.
Run 17 ([runs/17-both-releases-from-an-empty-build.rst](runs/17-both-releases-from-an-empty-build.rst))
ran a plain `make signoff` at c831c07 in a clean clone with an empty build folder: it rebuilt both
chains in one make in 3 h 35 min, gave SIGNOFF PASS for both with every own check passed, and left
runs/signoff.csv unchanged.
Run 18 ([runs/18-five-lane-causes.rst](runs/18-five-lane-causes.rst)) traced the derivative's misses of
run 15 to their causes and fixed them in patches to the derivative's copy of the flow (commit 0027c76),
with a development pass of the derivative to its hand-off views.
Run 19 ([runs/19-five-lane-release-build.rst](runs/19-five-lane-release-build.rst)) is the derivative's
release build from an empty build folder: SIGNOFF PASS with `--record` and then with `--release`
(release 2.0, commit b2707ec). In its make one own check, the scan shift, stopped on the make's wiring
and passed when run alone after the fix (840854b). Run 20
([runs/20-five-lane-one-make.rst](runs/20-five-lane-one-make.rst)) ran `make signoff_l5` again at
df36eaa, whose stage keys are b2707ec's, in a clean clone with an empty build folder: SIGNOFF PASS with
`--record` and every own check passed in that one make, runs/signoff.csv unchanged, netlist and DEF
equal to run 19's byte for byte, and `--release` passed on its build (29 passed, record 22 of 22).
Run 23 ([runs/23-mend-releases.rst](runs/23-mend-releases.rst)) laid out releases 1.2 and 2.1 from
empty build folders at e772705. 2.1 gave SIGNOFF PASS with `--record` (28 passed) and passed every own check
in the same make. 1.2 passed every own check, and every sign-off check of its first full run but rtl.
Run 24 ([runs/24-clock-targets-by-mode.rst](runs/24-clock-targets-by-mode.rst)) ran `make signoff_1_2`
on that build at 6f7f9ab: SIGNOFF PASS with `--record` (28 passed) and every own check passed in the
same make, with runs/signoff.csv unchanged. It also rebuilt 1.0, 1.1 and 2.0 from an empty build folder
and measured their insertion and skew in every mode (`make targets`), with every figure within its
budget, and signed off 1.0 and 1.1 again (SIGNOFF PASS, every own check passed). [signoff/pending](signoff/pending) is empty. The 1.0 and 1.1 stage keys are unchanged at every
commit of runs 19 to 24 (`make stage_keys`), and so are the derivative's stage keys.

**In progress: the 1.25 GHz speed grade** (section below). Run 21 set its plan, synthesis, outline and
grid, and run 22, its first full pass, reached detailed routing and the routed ECO; the grade has not
been signed off.

## Targets and results

| Target | Limit | 1.0 (run 13) | 1.1 (run 14) | 1.2 (run 23) | Source |
|---|---|---|---|---|---|
| Insertion delay from the port, SS, func | 350 ps | clk_spec 309.8, clk_fit 274.1, pclk 156.1 ps | clk_spec 309.8, clk_fit 276.2, pclk 156.1 ps | clk_spec 344.0, clk_fit 278.7, pclk 146.2 ps | make targets |
| Insertion, SS, shift (scan_clk at each domain's sinks) | 350 ps | clk_spec 319.5, clk_fit 283.9, pclk 241.8 ps (run 24) | clk_spec 319.6, clk_fit 285.9, pclk 241.8 ps (run 24) | clk_spec 322.5, clk_fit 286.2, pclk 192.1 ps | make targets |
| Insertion, SS, capture | 350 ps | clk_spec 343.2, clk_fit 308.7, pclk 241.8 ps (run 24) | clk_spec 343.2, clk_fit 310.7, pclk 241.8 ps (run 24) | clk_spec 348.8, clk_fit 313.0, pclk 192.1 ps | make targets |
| Skew per domain, macro pins included, SS, every mode | 80 ps | clk_spec 63.5, clk_fit 39.4, pclk 14.1 ps | the same | clk_spec 64.1, clk_fit 40.6, pclk 11.3 ps | make targets |
| Setup, every mode, SS | 0 ns | +5.3 ps (func and capture), shift +5.47 ns | +5.3 ps (func and capture), shift +5.47 ns | +4.849 ps (func and capture), shift +5.464 ns | sign-off slack |
| Hold, every mode, FF | 0 ns | +5.1 ps in func, shift and capture | +5.1 ps in func, shift and capture | +4.94 ps in func, shift and capture | sign-off slack |
| Slew, capacitance | Liberty and 0.32 ns | pass | pass | pass | sign-off electrical |
| SLVT share | at most 28% | 6.7% | 6.7% | 5.8% | make targets |
| Utilization | 52% at the floorplan | 57.2% routed | 57.2% routed | 57.4% routed | make targets |
| Placed cells | estimate 50,000, corrected plan 126,000 at LANES 4 (specification, Planned size) | 134,527 standard cells | 134,617 standard cells | 135,614 standard cells | make targets |
| Static IR drop | 2% per rail | VDD 1.41%, VSS 1.64%, estimate | VSS 1.64% worst, estimate | VDD 1.34%, VSS 1.31%, estimate | sign-off ir |
| Total power, full load, TT | none set | 205.60 mW, estimate | 205.61 mW, estimate | 205.40 mW, estimate | sign-off power |
| Idle-to-full standard-cell power, TT | at most 15% | 1.5%, estimate | 1.5% (0.928 of 60.235 mW), estimate | 1.5% (0.903 of 60.032 mW), estimate | make power_ratio |
| Throughput | 4 bins per clk_spec cycle | 4.000 | 4.000 | 4.000 | bench test=workload |
| Fit time at LANES 4 | 15,700 clk_fit cycles | 10,856 | 10,856 | 10,856 | bench test=workload |
| Controller capture pulses, routed delays | exactly 2 per capture, no runt | pass at the 500 ps scan_en spacing | pass at the 500 ps scan_en spacing | pass at the 500 ps scan_en spacing | make occ_timed |
| Controller capture pulses, zero delay | exactly 2 per capture | pass | pass | pass | make occ_capture |
| Scan shift | every chain | 8 of 8 chains, 13,125 flops | 8 of 8 chains, 13,125 flops | 8 of 8 chains, 13,126 flops | make scan_shift |
| Known outputs after reset | no X | none | none | none | make four_state |
| Hand-off SDC read alone | no source outside, no error, nothing unconstrained | pass | pass | pass | make check_handoff_sdc |
| ECO: cells moved | 0 | | 0 | | sign-off frozen |
| ECO: cells added | at most 180 | | 90 | | sign-off frozen |
| ECO: cells removed | 0 | | 0 | | sign-off frozen |
| ECO: nets rerouted | at most 430 | | 233 | | sign-off frozen |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, 28 passed, with every own check in the same make (run 24) | make signoff (runs 14, 16 and 17), make signoff_1_2 (run 24) |

The 1.0 column of the own checks repeats run 13's figures, which runs 14 and 16 measured again on the
same database, and run 16 measured the 1.1 column again on a rebuilt 1.1 database. Run 17 measured
both columns again, to the last digit, on databases rebuilt from an empty build. clk_fit insertion is
2.0 ps longer in 1.1 at every clk_fit sink, with the same skew: the clk_fit trunk keeps its route, but
the ECO's new nets beside it in the bank control area add 1.08 fF of coupling (run 16, `make
clock_trace_1_1`). Power and IR figures rest on the macros' typical-only views and the stated macro power, so
they are estimates. The ECO limits are twice the plan's estimates (specification, "Engineering
changes"). The frozen check compares cells with signal pins, so the 376 fill cells that the ECO took
out beside the new cells, and the fill that it put in the gaps, are not in its figures.

The 1.2 column comes from run 23's build at e772705, whose stage keys the later commits leave as they
are, signed off in run 24 at 6f7f9ab. Insertion and skew are measured in every mode, each with its own
constraints. Run 24 rebuilt 1.0 and 1.1 from an empty build and measured their shift and capture
figures, with functional figures and cell counts equal to runs 13 and 14. In 1.0 and 1.1, capture
adds the controller's pulse gate and test mux, 33 to 35 ps, to each fast tree. 1.2's clk_spec tree is about 30
ps later than 1.0's in func: the tree stage's timing repair put a BUFx2 on the clk_spec port net ahead
of the controller's mode mux, which adds 28.4 ps to the functional path only, so its capture figure is
only 4.8 ps above its functional one and meets the 350 ps with 1.2 ps to spare (run 23's record).
In shift and capture, scan_clk reaches 1.0's pclk flops 49.7 ps later than 1.2's (241.8 against 192.1
ps); the paths were not compared.

## Five-lane derivative (release 2.0)

The derivative is the 1.1 function at `LANES` 5 on its own outline: a 640-bin frame, 80 bins per
overlap, 20 accumulator macros and the FIFO macro (specification, section "Five-lane derivative"). Its
sources are a copy under `build/l5/src` with the 1.1 patches and `l5/*.patch`, and its flow runs the 1.0
scripts from a copy with the patches in `l5/flow/` applied and settings that end with `l5/settings.tcl`,
so the 1.0 and 1.1 stage keys do not change (`make stage_keys`). Run 15 took it through a first full
pass, and run 18 found the causes of that pass's misses (design review, rows H1 to H5) and fixed them in
the flow patches (specification, section "Flow of the derivative"). Run 19 is the release build: `make
signoff_l5` in a clean clone of 86d5f54 with an empty build folder, at eight threads, signed off at
3f60a36 (which changes only `signoff/pending`), with its rows recorded in b2707ec. Run 20 rebuilt it
from an empty build folder at df36eaa in one make and repeated every figure below, which are the
figures of runs 19 and 20, with run 15's beside them. Release 2.1 is the same flow on the mended sources
(`build/2_1`), and its column comes from run 23's build of e772705, signed off with its rows at e7c59e1.
The integration guide's section "Five-lane derivative (release 2.0)" gives its pins, clocks, power and
what differs from 1.0, and section "Releases 1.2 and 2.1" what 2.1 changes.

![Final placement of release 2.1 (run 23) without fill, standard cells coloured by unit, the 20 accumulator macros in five lane rows and the FIFO macro east of them, pin sides marked](doc/layout_2_1.png)

| Figure | Limit or plan | 2.1 (run 23) | Runs 19 and 20 (release 2.0) | Run 15 | Source |
| --- | --- | --- | --- | --- | --- |
| Outline | 52% of cells and macros, about 3:2 | the same | core 170.424 x 255.420 um, die 174.744 x 259.740 um (45,388 um²), aspect 1.486 | the same | sign-off goals |
| Routing | no overflow, no violation | 0 overflow, 0 router violations at sign-off, 766,163 um | 0 overflow, 0 router violations at sign-off, 768,754 um | 0, 0, 761,790 um | sign-off routing |
| Setup, every mode, SS | 0 ns | +5.096 ps (func and capture), shift +5.45 ns | +5.007 ps (func and capture), shift +5.42 ns | +5.075 ps | sign-off slack |
| Hold, every mode, FF | 0 ns | +4.709 ps in func, shift and capture | +4.718 ps (capture), shift +4.788 ps, func +5.574 ps | +0.908 ps | sign-off slack |
| Port registers from their clock's mean | 5% of the period, 44.4 ps | clk_spec 28.5 ps at SS | clk_spec 27.7 ps at SS | pass | sign-off clocks |
| Insertion delay, SS, functional mode | 350 ps in every mode | clk_spec 307.0, clk_fit 288.6, pclk 127.7 ps | clk_spec 312.5, clk_fit 293.2, pclk 131.3 ps | 340.3, 301.7, 127.3 ps | make targets |
| Insertion delay, SS, shift (scan_clk) | 350 ps | clk_spec 315.6, clk_fit 296.8, pclk 262.3 ps | clk_spec 315.5, clk_fit 296.1, pclk 157.3 ps (run 24) | not measured | make targets |
| Insertion delay, SS, capture | 350 ps | clk_spec 340.3, clk_fit 322.9, pclk 262.3 ps | clk_spec 347.3, clk_fit 327.0, pclk 157.3 ps (run 24) | not measured | make targets |
| Skew, SS | 80 ps in every mode | clk_spec 61.5, clk_fit 44.8, pclk 6.9 ps, the same in shift and capture | clk_spec 58.7, clk_fit 50.2, pclk 11.0 ps, the same in shift and capture (run 24) | 65.0, 60.1, 5.5 ps (func) | make targets |
| SLVT share, utilization | 28%, 70% | 8.2%, 57.8% (157,946 cells) | 7.9%, 57.7% (157,490 cells) | 6.1%, 58.1% (158,949 cells) | make targets |
| Static IR drop | 2% per rail | VDD 1.57%, VSS 1.09%, estimate | VDD 1.85%, VSS 1.10%, estimate | pass | sign-off ir |
| Total power, full load, TT | none set | 251.45 mW, estimate | 250.94 mW, estimate | 251.64 mW | sign-off power |
| Idle-to-full standard-cell power, TT | at most 15% | 1.5% (1.090 of 71.232 mW), estimate | 1.6%, estimate | pass | make power_ratio |
| Throughput, fit time | 5 bins per cycle, 15,700 cycles | 5.000, 13,544 | 5.000, 13,544 | the same | bench test=workload |
| Bench, coverage, mutants | pass | pass, lines 98.74%, branches 97.65%, 29 of 30 | pass, lines 98.88%, branches 97.79%, 29 of 30 | pass, 98.88%, 29 of 30 | sign-off bench, coverage, mutants |
| Controller capture, zero delay and routed | exactly 2 pulses | pass, pass | pass, pass | pass, pass | make occ_capture, occ_timed |
| Known outputs after reset | no X | none, on the RTL and the synthesized netlist | none, on the RTL and the synthesized netlist | none | make l5_four_state |
| Scan shift | every chain | 8 of 8 chains, 14,279 flops of the final netlist | 8 of 8 chains, 14,278 flops; in the make of run 20 (run 19: alone after its make) | 8 of 8 chains, 14,268 flops | make l5_scan_shift |
| Hand-off SDC read alone | no source outside, no error, nothing unconstrained | pass in func, shift and capture | pass in func, shift and capture | pass | make check_handoff_sdc |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record`, 28 passed, with every own check in the same make | SIGNOFF PASS, 28 passed, with every own check in the make of run 20; `--release` SIGNOFF PASS, 29 passed, in both runs | SIGNOFF FAIL on `rtl` alone | make signoff_l5 |

The worst setup paths are the lanes' product paths from the input data registers, whose clock gate on
the free branch lands late, and the release signs off at the flow's own 5 ps setup margin. The run
record (runs/19-five-lane-release-build.rst) gives the worst paths, the clock figures at each stage and
what would widen the margins, among them a version of the free-tap choice that leaves the free branch's
clock gates in place (commit 43e243c), which gained 17.5 ps of setup after the tree's repair and 23.3
ps after detailed routing, and after its routed ECO ended at the same +5.0 ps with 200 cells resized
instead of 1,831; it was not signed off.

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

## Sign-off of run 14

`make signoff` ran the sign-off command in full with `--record` on both configurations, one after the
other, beside the project's own checks of both databases, and wrote both names' rows of
[runs/signoff.csv](runs/signoff.csv).

| Configuration | Verdict | Passed | Not applicable |
|---|---|---|---|
| `signoff/band_aligner.toml` (1.0) | SIGNOFF PASS | 28 | frozen, antenna, rebuilt, levels, faults, record |
| `signoff/band_aligner_eco.toml` (1.1) | SIGNOFF PASS | 29 | antenna, rebuilt, levels, faults, record |

`signoff run --release` then ran on the same build: 1.0 at defe70b, whose recorded rows run 14 left
unchanged, gave SIGNOFF PASS with 29 checks passed (goals 4 of 4, record 22 of 22), and 1.1 at 7232ed1,
which adds run 14's band_aligner_eco rows, gave SIGNOFF PASS with 30 checks passed (goals 8 of 8,
record 22 of 22). Release 1.1 is commit defe70b with those recorded figures, tagged release-1.1 in this
checkout.

What the command reports as left out, and so not checked here: the DRC deck ran on 85 of the die's 425
windows, and markers in 18 rules that stock blocks break too were not judged. LVS traced the metal
and vias to the cells' pins, with no device extraction, since the kit has no LVS deck. The rtl and equiv
checks compared the design with scan_en at 0 and left the scan outputs out, and about 580 of 42,497
compare points rest on 20,000 random cycles in rtl, not a proof. One mutant of 1.0 survives the sign-off
bench (bit 30 of the saturated-beat sum), and the probe bench catches it; the 1.1 draw catches 30 of 30. Crossings
inside the FIFO macro and the shift mode were not searched.

## What is closed and what is open

Closed in run 14: every sign-off check of both releases, the ECO's own targets, the self-contained
hand-off SDCs with their check, the scan_en spacing of the test protocol (500 ps, derived in the test
integration guide, "Test enables"), the router markers (the 27 that the 1.0 ECO report counted are the
power grid's missing-via warnings from the grid stage, and the 1.1 routing report counts only its own),
the layout pictures, and the design review rows R1, R3, R4, R6 and R7, which now name the runs that
cover them.

Closed in run 15: the derivative's plan, review (design review, rows D1 to D8), bench, layout through
GDS and hand-off views; the pinned thread counts (1.0 at twelve, the 1.1 ECO at eight), with the 1.0
rebuild from an empty build equal to run 13.

Closed in run 16: both releases signed off by `make signoff` at 2cc544f, with the
1.0 lock check passing; the review finding on 1.1's clk_fit insertion (276.2 against 274.1 ps), traced
to the ECO's coupling onto the clk_fit trunk, with the answer to whether the ECO should have avoided it
in the run record.

Closed in run 17: both chains rebuilt from an empty build in a single `make signoff` at c831c07,
with both releases' figures and recorded rows repeated.

Closed in run 18: the causes of the derivative's misses of run 15 (design review, H1 to H5), each with
its fix in the derivative's flow patches or the Makefile: the ten merged register bits of the rtl miss,
the clock port buffering and the clock gates a level off, the swap stage that could not reach lane
cells, the converter's place (the rule now follows the placement, with its paths measured), and the
hand-off manifest, which now lists only the stages that the release targets build ("22 of 22 equal").
The derivative's locked limits now hold the die-area goal (45,400 um²) and a cell ceiling of 288,388,
twice its first synthesis (D4, D5).

Closed in run 19: the derivative's release build. `make signoff_l5` from a clean clone with an empty
build folder gives SIGNOFF PASS for band_aligner_l5 with `--record` (28 passed) and then with
`--release` on the same build at b2707ec (29 passed, record 22 of 22), every goal and every
own check but one passes in the same make, and its hand-off views and manifest ("22 of 22 equal") are
built. The free clk_spec branch's tap is chosen by its worst register, so the lane input flags that
failed port skew on the development pass are no longer the worst port registers (27.7 ps of 44.4). The
routed figures of run 18's fixes are measured: clk_spec 312.5 ps of insertion and 58.7 ps of skew,
setup +5.007 ps and hold +4.718 ps at sign-off. The layout picture, the integration guide's section
and the releases table are brought to release 2.0. signoff/pending is empty.

Closed in run 20: the one-make pass of the derivative. In run 19's make the scan shift check stopped
on the make's wiring ("missing netlist"): the final netlist was named from the project's root and read
from the check's folder of links, and 840854b passes an absolute path. `make signoff_l5` in a clean
clone of df36eaa with an empty build folder then gave SIGNOFF PASS with `--record` (28 passed) and
passed every own check in the same make (targets, four-state, capture pulses at zero delay and
routed, scan shift through 8 of 8 chains of the final netlist, power ratio 1.6%, hand-off SDC), with
runs/signoff.csv unchanged; `--release` passed on that build (29 passed, record 22 of 22).

Closed in runs 21 and 22, for the 1.25 GHz grade: its locked limits and configuration; the 1.1 layout
timed at 800 ps by unit and class; the plan in the specification, reviewed before any placement
(design review, J1 to J10, with the two serious findings answered by the trial placement); the bench,
coverage and mutants at 0.8 ns; the first synthesis (125,467 cells) and outline; a grid with every via
built (J1, J9); the derivative's best tree and the ECO margins in the grade's flow patches (J2, J3); CI's
parts side by side, 27.7 minutes with the grade (J4); and the grade's RTL freeze, as the 1.1 RTL with no
patch, so the die area (39,016 um²) can join its limits.

Closed in run 23: release 2.1, signed off with every own check passed; the two faults of releases 1.1 and 2.0 (GOOD_FRAMES after an applied update, and a
fit cut by rst_spec_n that never ended), mended in one patch and laid out again as releases 1.2 and 2.1,
each with tests that fail on the released sources; the grade's source copy takes the same patch.
Insertion and skew are judged in every mode with its own constraints (`make targets`), the register
file's crossing entry names its held registers, and CI's floorplan check judges the keep-outs on the
legal placed database and follows the scan_en buffer tree. The documents state the converter's and the
solver's accuracy from measurements that `make accuracy` repeats, the clock range, and the outcomes
that they left to guess. The timed capture check no longer takes the start-up settling of a clock from X
for a runt.

Closed in run 24: release 1.2's sign-off (SIGNOFF PASS with `--record` and every own check in one make
at 6f7f9ab, once the pending row that rtl no longer needed was gone), and insertion and skew in the
shift and capture modes on rebuilt layouts of 1.0, 1.1 and 2.0, each mode with its own constraints.

Open after run 24:

- Capture-mode clk_spec insertion is close to its 350 ps: 348.8 ps in 1.2 and 347.3 ps in 2.0 (343.2
  in 1.0 and 1.1, 340.3 in 2.1). In 1.2 the repair buffer on the clk_spec port net costs the functional
  path 28.4 ps; the 1.0 flow scripts, which 1.2 runs as they are, leave repair buffers on clock nets.
- `signoff run --release` has not run on 1.2 or 2.1.
- The 1.1 ECO scripts in `eco/` build release 1.1 only. Releases 1.2 and 2.1 do not use them, and
  `make signoff` still runs them (run 24 rebuilt 1.1 with them).
- Run 24's `make signoff` did not pass in one make: the kernel ended the 1.0 sign-off run and one
  targets session for lack of memory while two detailed routes ran beside them. `make signoff_1_0`
  then passed alone on the same build (SIGNOFF PASS, 28 passed, every own check), and the 1.1 chain of
  the make passed (SIGNOFF PASS, 29 passed, every own check). Run 17 is the last one-make pass.
- Run 24 stopped `make signoff_l5` after its targets, four-state and zero-delay capture checks, before its
  sign-off run ended; release 2.0's sign-off stands on runs 19 and 20.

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

Open for the derivative:

- Why run 15's final database left the ten merged bits unpaired: their merged netlist passes rtl at
  five lanes on its stitched, repaired and globally routed databases, and was not routed in detail
  again. With a flop for each bit, rtl passes on the release build (run 19).
- The margins are the flow's own: setup +5.0 ps, hold +4.7 ps. The free-tap version of 43e243c, which
  leaves the free branch's clock gates in place, gained setup at every stage before the ECO and needed
  far fewer repairs, but ends at the same margins. A sign-off of the timing group alone on its final
  database (run 20, a partial run) passed with setup +5.021 ps, hold +5.049 ps and 16.9 ps of
  clk_spec port skew (release 2.0: 27.7 ps); it has had no full sign-off, so the release keeps the
  version that the build ran.
- The mutant that holds the clk_spec root gate open survives the sign-off draw; only the probe bench
  sees it (`make l5_bench_probe_gate_fails`).
- `make ci` runs the derivative's bench, mutants and coverage and its flow through scan stitching; it
  leaves out routing, the derivative's sign-off and its own checks, as it does for 1.0.

Open, none of them a sign-off item:

- Before a `scan_clk` rise the protocol's settle rule asks for the `scan_en` tree's 0.82 ns at SS,
  more than the 500 ps that the test muxes need. The timed capture check simulates the controllers
  only, not the scan flops, so the settle rule rests on static timing.
- Sign-off chooses the reference register of each port budget in a session of one corner, and the
  flow resolves one for both corners, so shift hold on scan_in[0] passes by margin (+7.7 ps at FF in
  run 13), not because the references agree.
- The 1.0 grid stage leaves 27 grid vias unbuilt where macro straps barely overlap the core straps
  (PDN-0110, four lane-2 macros and the FIFO). Both rails are connected, and static IR drop passes.
- The 1.0 ECO's routing report (reports/eco_route.txt) still counts those 27 warnings as router
  violations, because its script keys the 1.0 database; the 1.1 report counts only its own routing.
- No check compares the threshold flavour of a fill cell with its neighbours. The 1.1 ECO puts back
  only fill that no new cell touches and lets the fill stage fill the rest.

## Using it

You need the installed tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, `jq`, and the `signoff`
command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command, in four parts side by side: the benches (`signoff run signoff/band_aligner.toml --only lock,design,bench,mutants,coverage`, the 1.1 bench on the patched copy, and the benches of the derivative, the grade, 1.2 and 2.1 with their mutants and coverage), and for each of 1.0, the derivative and the grade the flow through scan stitching, `signoff run --early` on the stitched database, and the floorplan check on the legal placed database (`3_3_detail_place.odb`), which must also fail on two spoiled copies, one with a turned macro and a moved pin and one with a cell in a macro's halo |
| `make flow` | Synthesis through detailed placement into `build/flow/`, with the timing summary and the layout picture |
| `make back_end` | Scan stitching, clock trees, routing, the ECO, fill, the final views and the timing views |
| `make handoff` | Collects the 1.0 GDS, LEF, Liberty, netlist, SPEF and SDC in `build/flow/handoff/` |
| `make eco_handoff` | The 1.1 ECO on the 1.0 final database in `build/eco/`, and its hand-off views in `build/eco/handoff/` |
| `make signoff` | Everything above, then the sign-off command in full on both releases and the own checks of both databases |
| `make l5_<stage>`, `make signoff_l5` | The derivative's flow stages in `build/l5/`, and its hand-off views, sign-off with `--record` and own checks |
| `make l5_bench_long`, `make l5_bench_probe`, `make l5_four_state`, `make l5_scan_shift` | The derivative's long and probe benches and its own simulation checks; each `_fails` target must fail on a spoiled input |
| `make 1g25_<stage>`, `make signoff_1g25` | The 1.25 GHz grade's flow stages in `build/1g25/`, and its hand-off views, sign-off with `--record` and own checks |
| `make 1g25_four_state`, `make 1g25_occ_capture`, `make 1g25_occ_timed`, `make 1g25_scan_shift`, `make 1g25_targets` | The grade's own checks at its periods |
| `make 1g25_measure MEASURE_BUILD=<build>` | Failing clk_spec paths of a routed database by unit and class under the grade's constraints (run 21: `build/eco`, release 1.1) |
| `make 1_2_<stage>`, `make signoff_1_2`, `make 2_1_<stage>`, `make signoff_2_1` | Releases 1.2 and 2.1: flow stages in `build/1_2/` and `build/2_1/`, and their hand-off views, sign-off with `--record` and own checks |
| `make mend_bench`, `make mend_bench_fails` | The tests of the two mends on 1.2 and 2.1, and on 1.1 and 2.0, where each must fail on its own check |
| `make accuracy`, `make accuracy_fails` | The converter's and the solver's accuracy against double precision on the reference models, each failing on a figure above its bound (48 minutes on one core) |
| `make stage_keys` | Prints the content key of every stage of releases 1.0 and 1.1 |
| `make targets` (insertion and skew in the func, shift and capture modes, SLVT share, utilization), `make power_ratio`, `make four_state`, `make occ_capture`, `make occ_timed`, `make scan_shift`, `make check_handoff_sdc` | The own checks one at a time; each `_fails` target must fail on a spoiled input |
| `make bench_long`, `make bench_probe`, `make eco_bench_probe` | The bench runs that are too long for the sign-off bench's time-out (runs/long-bench.rst), and the 1.1 probe runs across the counters' top |
| `make eco_unit_cones` | Bank control synthesized alone, 1.0 and 1.1, with the cells of the counters' next-state cones |
| `make clock_pictures` | Draws the two fast clock trees from the final database |
| `make clock_trace_1_1` | Lines up every clk_fit sink's arrival and clock path in 1.0 and 1.1, and the trunk's coupling in both extractions |
| `make redo_<stage>`, `make redo_eco_<stage>` | Runs a stage and every later one again |
| `make check_floorplan`, `make check_floorplan_fails` | Holds the legal placed database to the floorplan and scan targets, and expects the check to fail on both spoiled copies |

Each stage saves its checkpoint in `build/flow/results/` (1.1: `build/eco/results/`, the derivative:
`build/l5/results/`, the grade: `build/1g25/results/`) and is redone only when the content of its inputs
changes. `.ci/run` installs what CI needs and calls `make ci`. Run one after the other, its parts took
59 minutes at 522c9d1 without the grade. Side by side they took 27.7 minutes on a clean clone at
dcc3d9a with the grade added, on an otherwise idle machine: the benches 13.5 minutes (812 s), and the
flow through scan stitching with the early run and the floorplan check 24.6 minutes for 1.0 (1,477 s),
27.7 for the derivative (1,660 s) and 24.3 for the grade (1,455 s). At 21d6ae3, at the lowest priority
beside run 22's tree stage, `make ci` took 32.7 minutes (1,964 s). At 750df0c, with the benches of 1.2 and
2.1 added and the floorplan check on the legal database, `.ci/run` on a clean clone with an empty HOME
passed in 88.9 minutes (`make ci` 5,318 s: benches 4,297 s, layouts 5,016, 5,317 and 5,093 s), at the
lowest priority beside run 23's sign-offs, own checks and the 2.1 ECO, on a machine loaded about twice
over. The layouts' synthesis and placement
cannot be shared, because each layout has its own netlist, so the parts are run at once instead.
The thread counts are fixed in the Makefile, since detailed routing gives another result at
another count: 1.0 at twelve threads, the 1.1 ECO, the derivative and the grade at eight. In run 17, from an empty
build, the 1.0 chain took 2 h 17 min of stages from synthesis to its hand-off views, the 1.1 ECO 54
minutes, and the sign-offs 37 minutes (1.0, run during the ECO) and 33 minutes (1.1), with the
own checks beside them: `make signoff` took 3 h 35 min in all. The derivative took about 3 h 45 min from its floorplan to
its hand-off views in run 15, and its sign-off 3 h 12 min.
The derivative has its own target, `make signoff_l5`, because its detailed routing and the ECO's do
not fit in 48 GB together with the sign-off runs (run 15).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, as frozen at release 1.0 |
| `macros/` | Behavioural models of the two register-file macros, with the pins of their Liberty and LEF |
| `tb/` | Top-level testbench, the reference model, and the benches of the own checks in `tb/checks/` |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the cell maps of the wrappers |
| `eco/` | The 1.1 change: RTL and testbench patches, the ECO scripts on the 1.0 database and their make rules |
| `mend/` | Releases 1.2 and 2.1: the RTL patch of both mends, their testbench patches and make rules |
| `accuracy/` | Accuracy measurements of the converter and the solver on the reference models |
| `l5/` | The five-lane derivative: its patches, settings and make rules |
| `1g25/` | The 1.25 GHz grade: its source, flow, script and constraint patches, settings, make rules and path measurement |
| `scripts/` | Floorplan check, layout picture and the own checks |
| `signoff/` | Sign-off configurations of every release and of the grade, their shared settings, the locked limits and the pending list |
| `doc/` | Specification, interface, integration guides, design review |
| `runs/` | Table of runs and their records |
