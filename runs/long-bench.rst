Long testbench runs
===================

The sign-off bench keeps its runs within its time-out, so the runs below go through ``make bench_long``
and ``make bench_probe`` (``scripts/checks.mk``) instead of CI. ``scripts/bench_long.sh`` builds the
bench with Verilator from the lists in ``design.json`` with the switches of the sign-off bench check, runs
each plusargs entry and judges it by its last line, as the check does. ``make bench_probe`` builds the
wrapper ``band_aligner_probe_tb``, which puts probes on the fit FIFO and the saturated-beat counter inside
the design. The sign-off bench must not reach inside the design, and its gate-level runs have no such
names, so these probes stay out of ``design.json``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Run
     - Result
     - Figures
   * - ``+test=weak_tones +k=16``
     - pass
     - One period of 65,536 frames at shift 9, 7.46 ms simulated in 74 s. At −50 dBFS the phase
       intercepts are off by −0.8 and −0.7 units against bounds of 314 and 324 (1.7°), the log gains by
       0.0 against 110. At −40 dBFS the phase errors are 0.1 and 0.0 of 33.5. At k = 8 (CI) the −50 dBFS
       error is 1,289 of 5,116.
   * - ``+test=closed_loop +k=4 +periods=20``
     - pass
     - 20 results, residuals after them within 1.2 delay units, 0.0 phase units and 0.7 gain units in
       every band; no overshoot
   * - ``+test=closed_loop +k=7 +periods=20``
     - pass
     - 20 results, residuals within 1.2 delay, 0.0 phase and 0.6 gain units
   * - ``+test=closed_loop +k=8 +periods=20``
     - pass
     - 20 results, residuals within 1.2 delay, 0.0 phase and 0.6 gain units
   * - ``+test=reset_sweep``
     - pass
     - 2,000 resets at their minimum lengths: rst_spec_n, rst_fit_n, presetn, both fast resets and all
       three, each falling in every clk_spec cycle 0 to 79 of a PERIOD, STEP_GAIN and CONTROL write and a
       PERIODS and FIT_TIME read, each followed by an access in the first pclk cycle after the release
   * - ``+test=reset_sweep +seed=7 +verilator+rand+reset+2``
     - pass
     - the same 2,000 resets from a random start state, with the power-on reset at the minimum lengths
   * - ``+test=fifo_sweep``
     - pass
     - 69 resets (rst_spec_n, rst_fit_n, both) in every clk_spec cycle 78 to 100 of a conversion, which
       covers the write of FIFO word 1 at cycle 82 and its take by the solver at cycle 96. 137 results
       compared, 2,654,518 checks, 2.29 ms simulated in 28 s
   * - ``+test=handoff_sweep``
     - pass
     - 88 cuts: rst_fit_n at every clk_spec offset −8 to +12 from the boundary beat of a waiting set and
       at every clk_fit cycle 96 to 120 around the decision, rst_spec_n and both fast resets at every
       boundary offset. 90 results compared, 4,074,392 checks. At two cuts, one with rst_spec_n and one
       with both resets, the swap of the waiting set completes at the first edge after the fall
   * - ``make bench_probe`` (``+test=reset_spec``, ``+test=reset_fit``)
     - pass
     - every aim observed: rst_spec_n fell in the cycle after the FIFO took words 0, 1, 200, 511 and the
       status word 512, rst_fit_n in the cycle after the solver took them
   * - ``make bench_probe`` (``+test=saturated_high``)
     - pass
     - SATURATIONS read 0x3FFFFF00 after the load and 0x40000100 after one period of 512 saturated beats,
       as expected. 62 µs simulated in under 1 s
   * - ``make saturated_high_fails``
     - fails, as it must
     - SATURATIONS read 0x00000100 against 0x40000100
   * - ``make bench_probe_fails``
     - fails, as it must
     - with the aims timed from the rates, the probes see rst_spec_n fall at words 0, 1, 203, 507 and 512
       and rst_fit_n at 0, 1, 203, 509 and 511. These are the aims of the sign-off bench, which has no
       probe. Before this change the rate model took 192 clk_fit cycles per bin instead of 168, and the
       word-511 aim of rst_spec_n fell in the next period at its word 31.

The first run of ``handoff_sweep`` failed at seven rst_spec_n points with no new set waiting, because
the first result after a clk_spec reset may only confirm the resent set and a settled loop sends the set
that it already has. The cut now moves the band errors and runs periods until a different set waits,
and the run above is the one after that change.

Counting SATURATIONS up to bit 30 would take at least 2^28 clk_spec cycles (0.24 s of simulated time),
since at most four beats saturate in a cycle. In ``saturated_high`` the probe wrapper therefore loads the
counter with 0x3FFFFF00 between clk_spec edges. A k = 8 period of constant −2048 beats at shift 0 then
saturates every bin in its last frame, and the count crosses bit 30 through the ports. On the copy of
``saturated_high_fails``, whose sum has bit 30 stuck at 0, the same run reads 0x00000100 and fails.

Swap pairing after resets
-------------------------

Both sweeps failed on two faults in the way the bench pairs observed swaps with the sets of its trim
model. In both cases the design follows the trim unit's specification, and the bench was changed.

The poller takes a result about 2.6 µs after the trim unit has decided it, so the swap of that decision is
often on ``trim_data`` before the model sends the set. After a reset the bench accepts a repeated swap of
the set that was live, and a settled loop applies an update equal to that set. In ``fifo_sweep`` the bench
took the update's swap for such a repeat, took over the generation from DECISION and kept a transfer open
that the design had acknowledged. At the next lone rst_fit_n the model settled that transfer and restored
U from V, which is 0 after an update. The design had TRIM_STATE bit 10 clear, so it kept U at 1, as the
section "Resets" of the trim unit requires for a lone reset. From then on the first result after each
reset was confirmed and applied in the design (DECISION 0x..ff6f) and only applied in the model
(0x..ff2f). Run alone (``+sweep_reset=2``), the rst_fit_n points failed from cycle 89, and after the
rst_spec_n points from cycle 80. The bench now reads DECISION before it pairs the swaps, and it pairs only those up to the
generation in bits [31:24], which the trim unit held when the result arrived. Later swaps wait for the
decisions that caused them.

In ``handoff_sweep`` rst_spec_n fell in the cycle after ``swap_now`` for the waiting update, with both fast
resets. The active trims loaded the step-limited set at edge 2,314,470, the first after the fall, showed it
with ``trim_strobe`` for one cycle, and were zero from edge 2,314,471 with the generation cleared. The port
table of the interface description allows this, because the trim bus must be zero and the strobe low only
from the second clk_spec edge after rst_spec_n falls. The bench had cleared its swaps at the fall, so it
queued this swap after the reset, paired it with the zero resend and gave the resend generation 2 instead
of 1. A strobe in the first cycle of rst_spec_n now counts as a swap that the reset cuts. It is not paired and
does not advance the generation, and a strobe at the second edge fails.

.. list-table:: Runs before and after the change
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``+test=fifo_sweep``
     - fail, 21 of 23 rst_fit_n points (cycles 80 to 100)
     - pass
   * - ``+test=handoff_sweep``
     - fail, one swap paired with the wrong set
     - pass

With the change, the 12 sign-off bench runs, the other six long runs and ``make bench_probe`` pass. The
sweeps still fail on spoiled copies of the RTL, and ``reset_sweep`` still fails on the copy of
``bench_long_fails`` whose band 3 has no reset.

.. list-table:: Sweeps on spoiled RTL
   :header-rows: 1

   * - Spoiled RTL
     - ``fifo_sweep``
     - ``handoff_sweep``
   * - U cleared by a lone clk_fit reset
     - fail, 23 errors (DECISION 0x..ff2f, model 0x..ff6f)
     - fail, 26 errors
   * - generation kept through rst_spec_n
     - fail, 848 errors
     - fail, 315 errors
   * - ``trim_strobe`` held to the second edge of rst_spec_n
     - pass, since no swap meets the fall
     - fail, 4 errors

The bench still takes the generation from DECISION when a result straddles a rst_spec_n (six times in
``fifo_sweep`` and twice in ``+test=reset_spec``, all without an error), and it still accepts a repeat of
the live set until the model sends a different one.

Probe aims
----------

With the probes, each aimed reset falls 0.1 ns after the edge at which the FIFO takes the word from the
converter (rst_spec_n) or the solver takes it from the FIFO (rst_fit_n). The polling of the status
windows stops 40 words earlier, so that no read is in flight, and the converter and solver are idle
when the period ends. The probes also give the timing that the rate model of the sign-off bench uses.

.. list-table:: Word times in clk_spec cycles after the conversion start
   :header-rows: 1

   * - Word
     - Written
     - Taken
   * - 0
     - 64.0
     - 74.3
   * - 1
     - 82.0
     - 96.0
   * - 200
     - 4,493.6
     - 5,449.1
   * - 511
     - 12,670.3
     - 13,443.6
   * - 512 (status)
     - 12,689.2
     - 13,645.4

Scan run on netlists with chains
--------------------------------

The scan run counted boundary beats taken on shift pulses and read the trim bus through the shift,
both of which assume that a shift pulse clocks the functional logic. That holds for the RTL and the
synthesized netlist, whose flops have no scan path, but on the final netlist every shift pulse moves the
chains and destroys the state. The run now first fills the chains with ones and shifts zeros with every
reset low, which measures each chain's length and polarity where chains exist and shows scan_out held low
where they do not, then starts again from a power-on reset at the minimum lengths. The shift-pulse
measures run only without chains. The capture measures use no shift pulse at all, with scan_en high and
scan_clk stopped between captures, so they hold on every view. A capture now gives clk_spec two frames
and drives a clk_fit status read on two scan_clk pulses per capture, which must complete in exactly 7
access cycles (three clk_fit edges for the read agent, two pclk synchronizer edges and the response),
so both controllers' pulses are counted. The trim-bus monitor is off only while the chains shift, and
the bus must be zero from the reset's second edge on.

On the final netlist of the last layout (run 08b) the chains measure 1,955, 1,955, 1,956, 1,774, 1,775,
181, 1,774 and 1,775 flops, as the flow's chain report gives. The capture measure then fails from every
start: 24 boundaries where 20 are due. On the final netlist of run 08, with other clock phases, it saw
22 where 18 were due and the clk_fit read completed in 5 access cycles instead of 7. ``flow/scan_replace.tcl`` joins
the test pin of every clock gate whose pin is tied low to scan_en, and that includes the pulse gates
of both clock controllers (``u_occ_spec.u_pulse_gate.u_icg``, ``u_occ_fit.u_pulse_gate.u_icg``, SE tied
low in 1_synth.v, SE = scan_en in final.v). In shift the pulse gate then passes the PLL clock, so when
scan_en falls while the PLL clock is high the test mux switches to a high clock and the domain sees an
extra, shortened pulse. Probes on the flattened netlist counted one extra clk_spec or clk_fit edge at
about half of the scan_en falls.
