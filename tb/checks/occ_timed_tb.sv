// Timed capture on the routed clock paths
`timescale 1ps / 1fs
`include "probes.svh"

`ifndef PLL_PERIOD_PS
`define PLL_PERIOD_PS 888.9
`endif

typedef enum {IDLE, FUNC, SHIFT, CAPTURE} segment_t;

// edges, phases and insertion delays at one point of the clock path
module occ_timed_probe #(
  parameter string NAME = "probe",
  parameter real PERIOD = 888.9,
  parameter real SCAN_HALF = 5000.0,
  parameter real BAND = 0.05,
  parameter real FUNC_RISE_LO = 0.0,
  parameter real FUNC_RISE_HI = 0.0,
  parameter real FUNC_FALL_LO = 0.0,
  parameter real FUNC_FALL_HI = 0.0,
  parameter real CAPTURE_RISE_LO = 0.0,
  parameter real CAPTURE_RISE_HI = 0.0,
  parameter real CAPTURE_FALL_LO = 0.0,
  parameter real CAPTURE_FALL_HI = 0.0,
  parameter real SHIFT_RISE_LO = 0.0,
  parameter real SHIFT_RISE_HI = 0.0,
  parameter real SHIFT_FALL_LO = 0.0,
  parameter real SHIFT_FALL_HI = 0.0
) (
  input wire clk,
  input wire clk_pll,
  input wire scan_clk,
  input wire scan_en,
  input segment_t segment
);

  localparam real HALF = PERIOD / 2.0;
  localparam real PLL_BAND = BAND * PERIOD;
  localparam real SCAN_BAND = BAND * 2.0 * SCAN_HALF;
  localparam real RUNT_LIMIT = HALF - PLL_BAND;
  // The two pulses may differ by the state-dependent delays of the muxes, as scan_clk runs on.
  localparam real SPACING_BAND = 0.01 * PERIOD;
  // Insertion delays may differ from the SDF sums by the rounding of the written values.
  localparam real DELAY_SLACK = 0.5;
  // A scan_clk edge this close to a scan_en change can be set by the select instead, so it has no
  // insertion delay of its own.
  localparam real SELECT_GUARD = 200.0;

  int errors = 0;
  bit known = 0;
  bit armed = 0;
  bit last_func = 0;
  real last_edge = 0.0;
  real last_pll_rise = 0.0;
  real last_pll_fall = 0.0;
  real last_scan_rise = 0.0;
  real last_scan_fall = 0.0;
  real last_select = -1.0e9;
  real rise_time[$];
  real fall_time[$];
  real shortest_phase = 1.0e9;
  int func_rises = 0;

  // ranges of every figure, index 0 func, 1 shift, 2 capture
  real high_min[3] = '{1.0e9, 1.0e9, 1.0e9};
  real high_max[3] = '{0.0, 0.0, 0.0};
  real low_min[3] = '{1.0e9, 1.0e9, 1.0e9};
  real low_max[3] = '{0.0, 0.0, 0.0};
  real rise_delay_min[3] = '{1.0e9, 1.0e9, 1.0e9};
  real rise_delay_max[3] = '{0.0, 0.0, 0.0};
  real fall_delay_min[3] = '{1.0e9, 1.0e9, 1.0e9};
  real fall_delay_max[3] = '{0.0, 0.0, 0.0};
  real spacing_min = 1.0e9;
  real spacing_max = 0.0;

  task automatic miss(input string what);
    errors++;
    if (errors <= 20)
      $display("MISS at %0.2f ps, %s: %s", $realtime, NAME, what);
  endtask

  task automatic widen(inout real low, inout real high, input real value);
    low = value < low ? value : low;
    high = value > high ? value : high;
  endtask

  always @(posedge clk_pll) last_pll_rise = $realtime;
  always @(negedge clk_pll) last_pll_fall = $realtime;
  always @(posedge scan_clk) last_scan_rise = $realtime;
  always @(negedge scan_clk) last_scan_fall = $realtime;
  always @(scan_en) last_select = $realtime;

  function automatic bit near_select(input real reference);
    return reference - last_select < SELECT_GUARD && last_select - reference < SELECT_GUARD;
  endfunction

  // name the phase that an edge ends
  function automatic string phase_name(input bit rising);
    if (rising)
      return "low";
    return "high";
  endfunction

  // sort the capture pulses from the shift pulses by the segment at each edge
  function automatic int kind_of(input segment_t now_segment, input bit rising);
    if (now_segment == FUNC)
      return 0;
    if (now_segment == CAPTURE && (rising || rise_time.size() > fall_time.size()))
      return 2;
    return 1;
  endfunction

  always @(clk) begin
    real now;
    real phase;
    int kind;
    bit same_mode;
    now = $realtime;
    phase = now - last_edge;
    if (clk !== 1'b0 && clk !== 1'b1) begin
      if (segment != IDLE)
        miss($sformatf("clock is %b", clk));
      known = 0;
      armed = 0;
    end else begin
      kind = kind_of(segment, clk);
      same_mode = (segment == FUNC) == last_func;

      // judge the phase that just ended
      if (armed) begin
        shortest_phase = phase < shortest_phase ? phase : shortest_phase;
        if (phase < RUNT_LIMIT)
          miss($sformatf("runt: %s phase of %0.2f ps", phase_name(clk), phase));
        else if (same_mode && segment == FUNC) begin
          if (phase < HALF - PLL_BAND || phase > HALF + PLL_BAND)
            miss($sformatf("func %s phase of %0.2f ps", phase_name(clk), phase));
        end else if (same_mode && segment != IDLE && clk == 1'b0) begin
          if ((phase < HALF - PLL_BAND || phase > HALF + PLL_BAND) &&
              (phase < SCAN_HALF - SCAN_BAND || phase > SCAN_HALF + SCAN_BAND))
            miss($sformatf("test high phase of %0.2f ps is neither a PLL nor a scan_clk phase", phase));
        end
        if (same_mode && segment != IDLE) begin
          if (clk == 1'b0)
            widen(high_min[kind], high_max[kind], phase);
          else if (kind == 0 || (kind == 2 && rise_time.size() == 1))
            widen(low_min[kind], low_max[kind], phase);
        end
      end
      // A phase is judged only between edges from a known level, so the settling of the clock from X at
      // the start of the simulation is not taken for a phase.
      armed = known;
      known = 1;
      last_func = segment == FUNC;

      // insertion delay from the source edge
      if (kind == 0 || kind == 2) begin
        if (clk)
          widen(rise_delay_min[kind], rise_delay_max[kind], now - last_pll_rise);
        else
          widen(fall_delay_min[kind], fall_delay_max[kind], now - last_pll_fall);
      end else if (segment != IDLE) begin
        if (clk && !near_select(last_scan_rise))
          widen(rise_delay_min[1], rise_delay_max[1], now - last_scan_rise);
        else if (!clk && !near_select(last_scan_fall))
          widen(fall_delay_min[1], fall_delay_max[1], now - last_scan_fall);
      end

      if (segment == FUNC && clk)
        func_rises++;
      if (kind == 2) begin
        if (clk)
          rise_time.push_back(now);
        else
          fall_time.push_back(now);
      end
    end
    last_edge = now;
  end

  // open a capture window
  task automatic start_capture();
    rise_time.delete();
    fall_time.delete();
  endtask

  // count and time the pulses of the window that just closed
  task automatic judge_capture(input int capture, input real fall_at, output string summary);
    int pulses;
    pulses = rise_time.size();
    if (pulses != 2 || fall_time.size() != 2) begin
      miss($sformatf("capture %0d: %0d rises and %0d falls", capture, pulses, fall_time.size()));
      summary = $sformatf("%s %0d pulses", NAME, pulses);
      return;
    end
    for (int i = 0; i < 2; i++)
      if (fall_time[i] - rise_time[i] < HALF - PLL_BAND || fall_time[i] - rise_time[i] > HALF + PLL_BAND)
        miss($sformatf("capture %0d: pulse %0d high for %0.2f ps", capture, i, fall_time[i] - rise_time[i]));
    if (rise_time[1] - fall_time[0] < HALF - PLL_BAND || rise_time[1] - fall_time[0] > HALF + PLL_BAND)
      miss($sformatf("capture %0d: low of %0.2f ps between the pulses", capture, rise_time[1] - fall_time[0]));
    if (rise_time[1] - rise_time[0] < PERIOD - SPACING_BAND || rise_time[1] - rise_time[0] > PERIOD + SPACING_BAND)
      miss($sformatf("capture %0d: pulses rise %0.2f ps apart", capture, rise_time[1] - rise_time[0]));
    widen(spacing_min, spacing_max, rise_time[1] - rise_time[0]);
    summary = $sformatf("%s high %0.2f %0.2f low %0.2f period %0.2f first %0.2f last %0.2f", NAME,
                        fall_time[0] - rise_time[0], fall_time[1] - rise_time[1], rise_time[1] - fall_time[0],
                        rise_time[1] - rise_time[0], (rise_time[0] - fall_at) / PERIOD,
                        (fall_time[1] - fall_at) / PERIOD);
    if ((fall_time[1] - fall_at) / PERIOD > 7.0)
      miss($sformatf("capture %0d: last pulse ends %0.2f periods after the fall", capture,
                     (fall_time[1] - fall_at) / PERIOD));
  endtask

  // compare the insertion delays with the sums of the SDF
  task automatic check_delay(input string what, input real low, input real high, input real bound_low,
                             input real bound_high);
    if (low > high)
      miss($sformatf("no %s edge seen", what));
    else if (low < bound_low - DELAY_SLACK || high > bound_high + DELAY_SLACK)
      miss($sformatf("%s insertion %0.2f to %0.2f ps, the SDF gives %0.2f to %0.2f ps", what, low, high,
                     bound_low, bound_high));
  endtask

  task automatic finish(input bit captured);
    check_delay("func rise", rise_delay_min[0], rise_delay_max[0], FUNC_RISE_LO, FUNC_RISE_HI);
    check_delay("func fall", fall_delay_min[0], fall_delay_max[0], FUNC_FALL_LO, FUNC_FALL_HI);
    check_delay("shift rise", rise_delay_min[1], rise_delay_max[1], SHIFT_RISE_LO, SHIFT_RISE_HI);
    check_delay("shift fall", fall_delay_min[1], fall_delay_max[1], SHIFT_FALL_LO, SHIFT_FALL_HI);
    if (captured) begin
      check_delay("capture rise", rise_delay_min[2], rise_delay_max[2], CAPTURE_RISE_LO, CAPTURE_RISE_HI);
      check_delay("capture fall", fall_delay_min[2], fall_delay_max[2], CAPTURE_FALL_LO, CAPTURE_FALL_HI);
    end
    $display("RESULT %s func_high %0.2f %0.2f func_low %0.2f %0.2f capture_high %0.2f %0.2f capture_low %0.2f %0.2f spacing %0.2f %0.2f shift_high %0.2f %0.2f shortest %0.2f func_insertion %0.2f %0.2f capture_insertion %0.2f %0.2f shift_insertion %0.2f %0.2f errors %0d",
             NAME, high_min[0], high_max[0], low_min[0], low_max[0], high_min[2], high_max[2], low_min[2],
             low_max[2], spacing_min, spacing_max, high_min[1], high_max[1], shortest_phase,
             rise_delay_min[0], rise_delay_max[0], rise_delay_min[2], rise_delay_max[2], rise_delay_min[1],
             rise_delay_max[1], errors);
  endtask

endmodule

module occ_timed_tb;

  localparam real PERIOD = `PLL_PERIOD_PS;
  localparam real HALF = PERIOD / 2.0;
  localparam real SCAN_HALF = 5000.0;
  localparam real TEST_START = 100_000.0;
  // A phase is full within 5% of its clock's period, and anything shorter than a full PLL phase less
  // that band is a runt.
  localparam real BAND = 0.05;
  localparam real RUNT_LIMIT = (0.5 - BAND) * PERIOD;
  localparam int MAX_CASES = 64;

  logic clk_pll = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic gate_enable = 1'b1;
  segment_t segment = IDLE;

  `DUT_MODULE dut (`DUT_PORTS);

  wire controller_clk = `PROBE_CONTROLLER;
  wire root_clk = `PROBE_ROOT;
  wire leaf_clk = `PROBE_LEAF;

  occ_timed_probe #(.NAME("controller"), .PERIOD(PERIOD), .SCAN_HALF(SCAN_HALF), .BAND(BAND) `CONTROLLER_BOUNDS) controller (
    .clk(controller_clk), .clk_pll(clk_pll), .scan_clk(scan_clk), .scan_en(scan_en), .segment(segment));
  occ_timed_probe #(.NAME("root"), .PERIOD(PERIOD), .SCAN_HALF(SCAN_HALF), .BAND(BAND) `ROOT_BOUNDS) root (
    .clk(root_clk), .clk_pll(clk_pll), .scan_clk(scan_clk), .scan_en(scan_en), .segment(segment));
  occ_timed_probe #(.NAME("leaf"), .PERIOD(PERIOD), .SCAN_HALF(SCAN_HALF), .BAND(BAND) `LEAF_BOUNDS) leaf (
    .clk(leaf_clk), .clk_pll(clk_pll), .scan_clk(scan_clk), .scan_en(scan_en), .segment(segment));

  int errors = 0;
  int captures = 0;
  real pll_offset = 0.0;
  real last_pll_rise = 0.0;

  task automatic miss(input string what);
    errors++;
    if (errors <= 20)
      $display("MISS at %0.2f ps: %s", $realtime, what);
  endtask

  // The test mux has no glitch protection, so the capture clock must be low at its pin whenever the
  // select changes there. A select edge that meets scan_clk high at the mux moves that scan_clk edge,
  // which is only a glitch when the pulse left is shorter than a full PLL phase. Such a pulse is
  // judged here, because the mux's inertial delay can hide it from the probes in this model.
  wire mux_capture = `PROBE_MUX_A1;
  wire mux_select_n = `PROBE_MUX_A2;
  wire mux_scan = `PROBE_MUX_B1;
  wire mux_select = `PROBE_MUX_B2;
  int capture_hazards = 0;
  int moved_edges = 0;
  real moved_max = 0.0;
  real scan_rise_at_mux = 0.0;
  real late_start = -1.0;
  real early_end = -1.0;

  always @(mux_select or mux_select_n)
    if (test_mode === 1'b1 && segment != IDLE && mux_capture !== 1'b0) begin
      capture_hazards++;
      miss($sformatf("test mux select pins go to %b and %b with the capture clock %b at the mux", mux_select,
                     mux_select_n, mux_capture));
    end

  always @(posedge mux_scan)
    scan_rise_at_mux = $realtime;

  // A late start or an early end is only known at the next scan_clk fall at the mux.
  always @(mux_select)
    if (test_mode === 1'b1 && segment != IDLE && mux_scan === 1'b1) begin
      if (mux_select === 1'b1)
        late_start = $realtime;
      else if ($realtime - scan_rise_at_mux < RUNT_LIMIT)
        miss($sformatf("glitch: the test mux select fell %0.2f ps after scan_clk rose at the mux",
                       $realtime - scan_rise_at_mux));
      else
        early_end = $realtime;
    end

  always @(negedge mux_scan) begin
    if (late_start >= 0.0) begin
      if ($realtime - late_start < RUNT_LIMIT)
        miss($sformatf("glitch: the test mux select rose %0.2f ps before scan_clk fell at the mux",
                       $realtime - late_start));
      else begin
        moved_edges++;
        moved_max = late_start - scan_rise_at_mux > moved_max ? late_start - scan_rise_at_mux : moved_max;
      end
    end
    if (early_end >= 0.0) begin
      moved_edges++;
      moved_max = $realtime - early_end > moved_max ? $realtime - early_end : moved_max;
    end
    late_start = -1.0;
    early_end = -1.0;
  end

  function automatic int all_errors();
    return errors + controller.errors + root.errors + leaf.errors;
  endfunction

  // run the PLL clock from its own phase
  initial begin
    if (!$value$plusargs("pll_offset_ps=%f", pll_offset))
      pll_offset = 0.0;
    #(pll_offset);
    forever #(HALF) clk_pll = ~clk_pll;
  end

  always @(posedge clk_pll)
    last_pll_rise = $realtime;

  // shift, ending right after the last fall of scan_clk
  task automatic shift(input int pulses);
    segment = SHIFT;
    for (int i = 0; i < pulses; i++) begin
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      if (i < pulses - 1)
        #(SCAN_HALF);
    end
  endtask

  // Drop scan_en a spacing after the last scan_clk fall, hold it low, raise it, and leave a spacing
  // to the next scan_clk rise. A negative spacing drops scan_en inside one more scan_clk pulse.
  task automatic capture(input real fall_spacing, input real low_time, input bit running, input real rise_spacing);
    real fall_at;
    real phase;
    string summary;
    string line;
    captures++;
    if (fall_spacing < 0.0) begin
      #(SCAN_HALF);
      scan_clk = 1'b1;
      #(SCAN_HALF + fall_spacing);
    end else
      #(fall_spacing);
    controller.start_capture();
    root.start_capture();
    leaf.start_capture();
    segment = CAPTURE;
    scan_en = 1'b0;
    fall_at = $realtime;
    phase = ($realtime - last_pll_rise) / PERIOD;
    if (fall_spacing < 0.0) begin
      #(-fall_spacing);
      scan_clk = 1'b0;
      #(low_time + fall_spacing);
    end else if (running) begin
      // keep scan_clk running for the pclk flops, at its own phase
      #(SCAN_HALF - fall_spacing);
      repeat (int'(low_time / (2.0 * SCAN_HALF)) - 1) begin
        scan_clk = 1'b1;
        #(SCAN_HALF);
        scan_clk = 1'b0;
        #(SCAN_HALF);
      end
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(fall_spacing);
    end else
      #(low_time);
    segment = SHIFT;
    scan_en = 1'b1;

    // judge the window at each point
    line = $sformatf("Capture %0d: fall %0.0f ps after scan_clk, low %0.1f ns, scan_clk %s, rise %0.0f ps before scan_clk, PLL phase %0.3f:",
                     captures, fall_spacing, low_time / 1000.0, running ? "running" : "stopped", rise_spacing, phase);
    controller.judge_capture(captures, fall_at, summary);
    line = {line, " ", summary};
    root.judge_capture(captures, fall_at, summary);
    line = {line, ", ", summary};
    leaf.judge_capture(captures, fall_at, summary);
    line = {line, ", ", summary};
    $display("%s", line);
    #(rise_spacing);
  endtask

  // read the capture cases
  real fall_spacings[MAX_CASES];
  real low_times[MAX_CASES];
  bit runs[MAX_CASES];
  real rise_spacings[MAX_CASES];
  int shifts[MAX_CASES];
  int cases = 0;

  task automatic read_cases(input string path);
    int file;
    int fields;
    string text;
    string mode;
    real fall_spacing;
    real low_time;
    real rise_spacing;
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("OCC_TIMED FAIL: cannot read %s", path);
      $finish;
    end
    while ($fgets(text, file)) begin
      if (text.len() < 2 || text[0] == "#")
        continue;
      fields = $sscanf(text, "%f %f %s %f %d", fall_spacing, low_time, mode, rise_spacing, count);
      if (fields != 5 || (mode != "running" && mode != "stopped") || cases == MAX_CASES) begin
        $display("OCC_TIMED FAIL: unparsed case line in %s: %s", path, text);
        $finish;
      end
      if (mode == "running" && (fall_spacing < 0.0 || rise_spacing != SCAN_HALF - fall_spacing ||
          low_time != 2.0 * SCAN_HALF * int'(low_time / (2.0 * SCAN_HALF)))) begin
        $display("OCC_TIMED FAIL: a running scan_clk case needs whole periods and a rise spacing of %0.0f ps less the fall spacing: %s",
                 SCAN_HALF, text);
        $finish;
      end
      fall_spacings[cases] = fall_spacing;
      low_times[cases] = low_time;
      runs[cases] = mode == "running";
      rise_spacings[cases] = rise_spacing;
      shifts[cases] = count;
      cases++;
    end
    $fclose(file);
    if (cases == 0) begin
      $display("OCC_TIMED FAIL: no cases in %s", path);
      $finish;
    end
  endtask

  task automatic func_cycles();
    @(negedge clk_pll);
    segment = FUNC;
    repeat (40) @(posedge clk_pll);
    @(negedge clk_pll);
    #(HALF / 2.0);
    segment = IDLE;
  endtask

  initial begin
    string path;
    string sdf;
    int errors_before;
    if (!$value$plusargs("sdf=%s", sdf)) begin
      $display("OCC_TIMED FAIL: no +sdf file");
      $finish;
    end
    $sdf_annotate(sdf, dut);
    if (!$value$plusargs("cases=%s", path)) begin
      $display("OCC_TIMED FAIL: no +cases file");
      $finish;
    end
    read_cases(path);
`ifdef SPOIL_LOW
    $display("Changed paths: %s", `SPOIL_NOTE);
`endif
    $display("Leaf register %s, %0d buffers below the root gate", `LEAF_NAME, `LEAF_DEPTH);

    // pass the PLL clock in func mode with the root gate enabled
    #(20.0 * PERIOD + pll_offset);
    func_cycles();

    // enter test mode while both clocks are low, with the root gate open by test_mode alone
    if (clk_pll)
      @(negedge clk_pll);
    #1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    gate_enable = 1'b0;

    // Start the scan timeline at a fixed time, so that the PLL offset alone sets the phase.
    #(TEST_START - $realtime);
    shift(4);
    for (int i = 0; i < cases; i++) begin
      errors_before = all_errors();
      capture(fall_spacings[i], low_times[i], runs[i], rise_spacings[i]);
      shift(shifts[i]);
      $display("CASE %0d %s %0d misses", i + 1, all_errors() == errors_before ? "pass" : "FAIL", all_errors() - errors_before);
    end

    // return to func mode while both clocks are low
    #(SCAN_HALF);
    segment = IDLE;
    @(negedge clk_pll);
    #(HALF / 2.0);
    scan_en = 1'b0;
    test_mode = 1'b0;
    gate_enable = 1'b1;
    #(10.0 * PERIOD);
    func_cycles();

    controller.finish(1'b1);
    root.finish(1'b1);
    leaf.finish(1'b1);
    errors += controller.errors + root.errors + leaf.errors;
    // Each func segment holds 40 PLL rises, and every probe must pass each of them.
    if (controller.func_rises != 80 || root.func_rises != 80 || leaf.func_rises != 80)
      miss($sformatf("func mode: %0d, %0d and %0d rises at the controller, root gate and leaf for 80 PLL rises",
                     controller.func_rises, root.func_rises, leaf.func_rises));
    $display("RESULT tb period %0.1f offset %0.2f captures %0d capture_hazards %0d moved_edges %0d moved_max %0.2f errors %0d",
             PERIOD, pll_offset, captures, capture_hazards, moved_edges, moved_max, errors);
    if (errors == 0)
      $display("OCC_TIMED PASS");
    else
      $display("OCC_TIMED FAIL: %0d misses", errors);
    $finish;
  end

endmodule
