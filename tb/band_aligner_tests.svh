// Band aligner test sequences

  int tone_overlaps = 8;

  // set random band errors within the given spans
  function automatic void random_errors(real delay_span, real phase_span, real gain_span);
    for (int band = 0; band < 8; band++) begin
      true_delay[band] = (real'($urandom_range(2000)) / 1000.0 - 1.0) * delay_span;
      true_phase[band] = (real'($urandom_range(2000)) / 1000.0 - 1.0) * phase_span;
      true_gain[band] = (real'($urandom_range(2000)) / 1000.0 - 1.0) * gain_span;
    end
    update_channel(trim_data);
  endfunction

  // residual of band k against band 0 under the live trims
  function automatic real residual(int band, int field);
    real value;
    case (field)
      0: value = true_delay[0] - true_delay[band] - trim_field(trim_data, band, 0);
      1: value = true_phase[0] - true_phase[band] - trim_field(trim_data, band, 1);
      default: value = true_gain[0] - true_gain[band] - trim_field(trim_data, band, 2);
    endcase
    if (field == 1) begin
      while (value > 32768.0)
        value -= 65536.0;
      while (value < -32768.0)
        value += 65536.0;
    end
    return value;
  endfunction

  task automatic start_run(int period_log2, int shift, int min_frames);
    configure_fit(1024, 512, min_frames, 256, 256, 256);
    configure_spec(1, period_log2, shift, 1);
    polling = 1;
    start_traffic();
  endtask

  // sustained load, idle window and load again
  task automatic test_workload();
    real full_start;
    real full_end;
    real idle_start;
    real idle_end;
    logic [31:0] value;

    random_errors(40.0, 3000.0, 300.0);
    start_run(5, 1, 16);

    // measure the full-load window
    measuring = 1;
    wait (bin_tvalid != 0);
    full_start = $realtime;
    wait_results(2, 60000.0);
    stop_traffic_at_frame_end();
    full_end = $realtime;

    // let the last fit finish with no bins
    wait_results(3, 30000.0);
    apb_read(12'h2A4, value);
    $display("[%0t] trim state after the fit with no bins: 0x%08h", $time, value);
    #(2000.0);
    stop_polling();
    apb_read(12'h300, value);
    check(value[1:0] == 0, $sformatf("solver still busy in the idle window (0x%08h)", value));
    idle_start = $realtime;

    // With +spoil_idle, presetn is held low over the idle window. The register file's reset is an enable
    // term of both root gates, so both fast trees run, and the power ratio check must fail on this run.
    if ($test$plusargs("spoil_idle")) begin
      $display("[%0t] presetn held low over the idle window to keep both root gates open", $time);
      presetn = 0;
    end
    #(4000.0);
    idle_end = $realtime;
    if ($test$plusargs("spoil_idle")) begin
      presetn = 1;
      reset_settle(4);
      configure_fit(1024, 512, 16, 256, 256, 256);
      configure_spec(1, 5, 1, 1);
      stop_polling();
    end
    apb_read(12'h108, value);
    check(value[26] == 0, "converter busy in the idle window");
    polling = 1;

    // restart with frame_start in the first valid cycle, then a one-cycle gap mid-frame
    start_traffic();
    wait_frames(3);
    gap_at = 60;
    wait_results(5, 60000.0);
    stop_traffic_at_frame_end();
    wait_results(6, 30000.0);
    #(2000.0);
    check_quiet_status();

    $display("FIGURE bins_per_cycle %0.3f", real'(full_beats) / real'(full_cycles));
    $display("FIGURE full_start_ns %0.1f", full_start);
    $display("FIGURE full_end_ns %0.1f", full_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    $display("FIGURE fit_cycles %0d", fit_time_seen);
    check(full_beats == full_cycles * LANES, $sformatf("%0d beats in %0d full-load cycles", full_beats, full_cycles));
  endtask

  // closed loop settling at one period length
  task automatic test_closed_loop();
    int k;
    int periods;
    real worst[3];
    real previous[8][3];
    real steps[3];
    if (!$value$plusargs("k=%d", k))
      k = 4;
    if (!$value$plusargs("periods=%d", periods))
      periods = 20;
    steps[0] = 40;
    steps[1] = 3000;
    steps[2] = 300;
    random_errors(30.0, 3000.0, 300.0);

    // push band 3 louder than the gain step so the first correction clamps at -step_gain
    true_gain[3] = true_gain[0] + 2.0 * steps[2] - 50.0;
    update_channel(trim_data);
    configure_fit(1024, 512, 1 << k, int'(steps[0]), int'(steps[1]), int'(steps[2]));
    configure_spec(1, k, k > 8 ? k - 7 : 1, 1);
    polling = 1;
    start_traffic();
    for (int band = 1; band < 8; band++)
      for (int field = 0; field < 3; field++)
        previous[band][field] = residual(band, field);

    // watch every swap for overshoot
    for (int n = 0; n < periods; n++) begin
      int count;
      count = results_compared;
      wait_results(count + 1, 400000.0);
      #(1000.0);
      for (int band = 1; band < 8; band++)
        for (int field = 0; field < 3; field++) begin
          real now;
          now = residual(band, field);
          if (previous[band][field] > 0.0 && now < -(steps[field] + 2.0)
              || previous[band][field] < 0.0 && now > steps[field] + 2.0)
            fail($sformatf("band %0d field %0d overshot from %0.1f to %0.1f", band, field, previous[band][field], now));
          previous[band][field] = now;
        end
    end

    // expect the residual settled
    for (int band = 1; band < 8; band++) begin
      $display("SUMMARY closed loop k %0d after %0d results: band %0d residual delay %0.1f phase %0.1f gain %0.1f", k,
               periods, band, residual(band, 0), residual(band, 1), residual(band, 2));
      check(residual(band, 0) < 3.0 && residual(band, 0) > -3.0, $sformatf("band %0d delay not settled", band));
      check(residual(band, 1) < 200.0 && residual(band, 1) > -200.0, $sformatf("band %0d phase not settled", band));
      check(residual(band, 2) < 20.0 && residual(band, 2) > -20.0, $sformatf("band %0d gain not settled", band));
    end
    stop_traffic_at_frame_end();
    #(20000.0);
    check_quiet_status();
  endtask

  //--------------------------------------------------------------------------------------------------------
  // frames: bin order, malformed frames, saturation
  //--------------------------------------------------------------------------------------------------------

  function automatic void add_edit(int frame, int lane, int beat, edit_kind_t kind, int value);
    edit_t edit;
    edit.frame = frame;
    edit.lane = lane;
    edit.beat = beat;
    edit.kind = kind;
    edit.value = value;
    edits.push_back(edit);
  endfunction

  // fill every bin with one constant beat
  function automatic void constant_table(int value);
    table_mode = 1;
    for (int g = 0; g < GLOBAL_BINS; g++) begin
      table_a[g][0] = value;
      table_a[g][1] = value;
      table_b[g][0] = value;
      table_b[g][1] = value;
    end
  endfunction

  task automatic wait_frame(int frame);
    while (frame_number < frame)
      @(negedge pclk);
  endtask

  task automatic test_frames();
    logic [31:0] value;
    int base;
    int count;

    // fixed bit-reversed order in every lane
    set_order(1);
    random_errors(30.0, 2000.0, 200.0);
    configure_fit(1024, 512, 16, 256, 256, 256);
    configure_spec(1, 4, 1, 0);
    polling = 1;
    start_traffic();
    wait_results(2, 60000.0);
    check(last_result.lane_error == 0, "bit-reversed order raised a lane error");

    // malformed frames, one kind per frame
    base = frame_number + 4;
    add_edit(base, 1, 127, EDIT_DROP, 0);
    add_edit(base + 3, 2, 50, EDIT_EXTRA, 0);
    add_edit(base + 6, 3, 30, EDIT_BIN, order[3][10]);
    add_edit(base + 9, 1, 31, EDIT_BIN, order[1][30]);
    add_edit(base + 12, 2, 0, EDIT_NO_START, 0);
    add_edit(base + 15, 0, 64, EDIT_DROP, 0);
    wait_frame(base + 18);
    count = results_compared;
    wait_results(count + 3, 120000.0);
    stop_traffic_at_frame_end();
    #(16000.0);
    check_quiet_status();
    apb_read(12'h114, value);
    $display("[%0t] lane error events %0d", $time, value);
    check(value != 0, "malformed frames raised no lane error");

    // constant -2048 at the smallest legal shift for k = 8
    constant_table(-2048);
    configure_spec(1, 8, 1, 0);
    count = results_compared;
    start_traffic();
    wait_results(count + 1, 200000.0);
    check(last_result.saturation == 0 && last_result.frames == 256,
          $sformatf("k 8 shift 1 at -2048: frames %0d saturation %0d", last_result.frames, last_result.saturation));

    // one shift less saturates in the last frame
    configure_spec(1, 8, 0, 0);
    count = results_compared;
    wait_results(count + 2, 200000.0);
    check(last_result.saturation == 1, "k 8 shift 0 at -2048 did not saturate");
    stop_traffic_at_frame_end();
    #(16000.0);
    check_quiet_status();
    apb_read(12'h118, value);
    check(value != 0, "no saturated beat counted");
  endtask

  //--------------------------------------------------------------------------------------------------------
  // converter ranges and weak tones
  //--------------------------------------------------------------------------------------------------------

  task automatic test_converter();
    real ratio_log10[7] = '{-6.0, -4.0, -2.0, 0.0, 2.0, 4.0, 6.0};
    real level_db[8] = '{-20.0, -20.0, -30.0, -30.0, -40.0, -40.0, -50.0, -50.0};
    real tolerance[8] = '{1.0, 1.0, 2.0, 2.0, 6.0, 6.0, 45.0, 45.0};
    real gain_tolerance[8] = '{100.0, 100.0, 200.0, 200.0, 400.0, 400.0, 2000.0, 2000.0};
    real expected_gain[8];
    real expected_phase[8];
    int count;

    // power ratios from 1e-6 to 1e6, and zero powers in overlap 7
    table_mode = 1;
    for (int o = 0; o < tone_overlaps; o++)
      for (int j = 0; j < OVERLAP_BINS; j++) begin
        int g;
        real amplitude_a;
        real amplitude_b;
        real angle;
        g = OVERLAP_BINS * o + j;
        angle = o < 7 ? 0.3 * real'(o) * PI : (0.3 * real'(o) + 0.01 * real'(j)) * PI;
        if (o < 7) begin
          amplitude_b = 2000.0 * (ratio_log10[o] >= 0.0 ? 1.0 : 10.0 ** (ratio_log10[o] / 2.0));
          amplitude_a = 2000.0 * (ratio_log10[o] <= 0.0 ? 1.0 : 10.0 ** (-ratio_log10[o] / 2.0));
        end else begin
          amplitude_a = j % 4 == 0 || j % 4 == 2 ? 0.0 : 1500.0;
          amplitude_b = j % 4 == 1 || j % 4 == 2 ? 0.0 : 700.0;
        end
        table_a[g][0] = limit12(amplitude_a * $cos(angle));
        table_a[g][1] = limit12(amplitude_a * $sin(angle));
        table_b[g][0] = limit12(amplitude_b);
        table_b[g][1] = 0;
        if (j == 0 && o < 7) begin
          real pa;
          real pb;
          pa = real'(table_a[g][0] * table_a[g][0] + table_a[g][1] * table_a[g][1]);
          pb = real'(table_b[g][0] * table_b[g][0]);
          expected_gain[o] = 0.5 * $ln(pb / pa) * 4096.0;
        end
      end
    configure_fit(1024, 512, 16, 256, 256, 256);
    configure_spec(1, 4, 1, 0);
    polling = 1;
    start_traffic();
    wait_results(1, 80000.0);
    stop_traffic_at_frame_end();
    wait_results(2, 80000.0);
    check(last_fits_valid, "fit words of the ratio period not read while stable");
    for (int o = 0; o < 7; o++) begin
      real seen;
      real limit;
      limit = ratio_log10[o] > 5.0 || ratio_log10[o] < -5.0 ? 40.0 : 2.0;
      seen = to_real(last_fits[4*o+2]);
      $display("overlap %0d ratio 1e%0d: log gain %0.2f, exact %0.2f", o, $rtoi(ratio_log10[o]), seen,
               expected_gain[o]);
      check(seen - expected_gain[o] < limit && seen - expected_gain[o] > -limit,
            $sformatf("overlap %0d log gain %0.2f, exact %0.2f", o, seen, expected_gain[o]));
    end
    check(last_result.coherence_sum[7] > 0, "overlap 7 with zero powers has no weight");

    stop_traffic_at_frame_end();
    #(16000.0);
    check_quiet_status();
  endtask

  // fitted intercept at bin 0 of a straight line through values[0..count-1]
  function automatic real line_intercept(real values[], int count);
    real sum_x;
    real sum_y;
    real sum_xx;
    real sum_xy;
    real slope;
    sum_x = 0.0;
    sum_y = 0.0;
    sum_xx = 0.0;
    sum_xy = 0.0;
    for (int j = 0; j < count; j++) begin
      sum_x += real'(j);
      sum_y += values[j];
      sum_xx += real'(j) * real'(j);
      sum_xy += real'(j) * values[j];
    end
    slope = (real'(count) * sum_xy - sum_x * sum_y) / (real'(count) * sum_xx - sum_x * sum_x);
    return (sum_y - slope * sum_x) / real'(count);
  endfunction

  real tone_level_db[8] = '{-20.0, -20.0, -30.0, -30.0, -40.0, -40.0, -50.0, -50.0};
  real exact_phase[8];
  real exact_gain[8];
  real smallest_cross[8];
  real smallest_power[8];

  // Fill the tone table and its full-precision fit. The loop bounds are variables so that the compiler
  // keeps the loops.
  function automatic void weak_tone_table();
    table_mode = 1;
    for (int o = 0; o < tone_overlaps; o++) begin
      real phase_bins[];
      real gain_bins[];
      real difference;
      real amplitude;
      phase_bins = new[OVERLAP_BINS];
      gain_bins = new[OVERLAP_BINS];
      amplitude = 2048.0 * (10.0 ** (tone_level_db[o] / 20.0));
      difference = (-150.0 + 40.0 * real'(o)) * PI / 180.0;
      smallest_cross[o] = 1.0e30;
      smallest_power[o] = 1.0e30;
      for (int j = 0; j < phase_bins.size(); j++) begin
        int g;
        real angle;
        real cross_real;
        real cross_imag;
        real power_a;
        real power_b;
        real phase;
        g = OVERLAP_BINS * o + j;
        angle = 0.37 * real'(j) + 0.11 * real'(o);
        table_a[g][0] = limit12(amplitude * $cos(angle + difference));
        table_a[g][1] = limit12(amplitude * $sin(angle + difference));
        table_b[g][0] = limit12(amplitude * 1.1 * $cos(angle));
        table_b[g][1] = limit12(amplitude * 1.1 * $sin(angle));

        // full-precision products of the integer samples
        cross_real = real'(table_a[g][0] * table_b[g][0] + table_a[g][1] * table_b[g][1]);
        cross_imag = real'(table_a[g][1] * table_b[g][0] - table_a[g][0] * table_b[g][1]);
        power_a = real'(table_a[g][0] * table_a[g][0] + table_a[g][1] * table_a[g][1]);
        power_b = real'(table_b[g][0] * table_b[g][0] + table_b[g][1] * table_b[g][1]);
        phase = $atan2(cross_imag, cross_real) * 32768.0 / PI;
        if (j > 0) begin
          while (phase - phase_bins[j - 1] > 32768.0)
            phase -= 65536.0;
          while (phase - phase_bins[j - 1] < -32768.0)
            phase += 65536.0;
        end
        phase_bins[j] = phase;
        gain_bins[j] = 0.5 * $ln(power_b / power_a) * 4096.0;
        if ($sqrt(cross_real * cross_real + cross_imag * cross_imag) < smallest_cross[o])
          smallest_cross[o] = $sqrt(cross_real * cross_real + cross_imag * cross_imag);
        if (power_a < smallest_power[o])
          smallest_power[o] = power_a;
      end
      exact_phase[o] = line_intercept(phase_bins, OVERLAP_BINS);
      exact_gain[o] = line_intercept(gain_bins, OVERLAP_BINS);
    end
  endfunction

  // compare the fitted intercepts with the full-precision fit
  function automatic void check_weak_tones(int shift);
    real frames;
    frames = real'(last_result.frames);

    // Stochastic rounding leaves at most sqrt(F)/2 of error in every accumulated component, so the bound
    // is five standard deviations of a straight-line intercept over M bins, plus a few LSBs for the CORDIC.
    for (int o = 0; o < tone_overlaps; o++) begin
      real seen_phase;
      real seen_gain;
      real sigma;
      real phase_limit;
      real gain_limit;
      real error;
      sigma = 0.5 * $sqrt(frames) / (frames * smallest_cross[o] / real'(1 << shift));
      phase_limit = 5.0 * 2.0 * sigma / $sqrt(real'(OVERLAP_BINS)) * 32768.0 / PI + 4.0;
      sigma = 0.5 * $sqrt(2.0) * 0.5 * $sqrt(frames) / (frames * smallest_power[o] / real'(1 << shift));
      gain_limit = 5.0 * 2.0 * sigma / $sqrt(real'(OVERLAP_BINS)) * 4096.0 + 4.0;
      seen_phase = to_real(last_fits[4*o]);
      seen_gain = to_real(last_fits[4*o+2]);
      error = seen_phase - exact_phase[o];
      while (error > 32768.0)
        error -= 65536.0;
      while (error < -32768.0)
        error += 65536.0;
      $display("overlap %0d at %0.0f dBFS: phase %0.1f, full precision %0.1f, bound %0.1f; log gain %0.1f, full precision %0.1f, bound %0.1f",
               o, tone_level_db[o], seen_phase, exact_phase[o], phase_limit, seen_gain, exact_gain[o], gain_limit);
      $display("SUMMARY weak tones k %0d overlap %0d %0.0f dBFS: phase error %0.1f of %0.1f, log gain error %0.1f of %0.1f",
               $clog2(int'(frames)), o, tone_level_db[o], error, phase_limit, seen_gain - exact_gain[o], gain_limit);
      check(error < phase_limit && error > -phase_limit,
            $sformatf("overlap %0d at %0.0f dBFS phase off by %0.1f units", o, tone_level_db[o], error));
      check(seen_gain - exact_gain[o] < gain_limit && seen_gain - exact_gain[o] > -gain_limit,
            $sformatf("overlap %0d at %0.0f dBFS log gain off by %0.1f units", o, tone_level_db[o],
                      seen_gain - exact_gain[o]));
    end
  endfunction

  // coherent tones from -20 to -50 dBFS at the shift that k = 16 needs, against full precision, over one
  // period of 2^k frames (+k, 8 unless given)
  task automatic test_weak_tones();
    int  shift;
    int  period_log2;
    if (!$value$plusargs("k=%d", period_log2))
      period_log2 = 8;
    shift = 9;
    weak_tone_table();

    // one period from power-on
    configure_fit(1024, 512, 16, 256, 256, 256);
    configure_spec(1, period_log2, shift, 0);
    polling = 1;
    start_traffic();
    wait_results(1, real'(1 << period_log2) * 128.0 * spec_period + 60000.0);
    check(last_fits_valid, "fit words of the weak-tone period not read while stable");
    check(last_result.frames >= (1 << period_log2) && last_result.saturation == 0,
          $sformatf("weak-tone period of %0d frames, saturation %0d", last_result.frames, last_result.saturation));
    check_weak_tones(shift);
    stop_traffic_at_frame_end();
    #(16000.0);
    check_quiet_status();
  endtask

  //--------------------------------------------------------------------------------------------------------
  // gates, a false period and the return to last-good
  //--------------------------------------------------------------------------------------------------------

  task automatic wait_swap(longint count, real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (strobe_total < count && $realtime < deadline)
      #(50.0);
    check(strobe_total >= count, $sformatf("no swap within %0.0f ns", limit_ns));
  endtask

  // wait for the next evaluated decision of the DUT, passing over dropped results
  task automatic wait_decision(output logic [31:0] decision, input real limit_ns);
    logic [31:0] counts[5];
    logic [31:0] first[5];
    real deadline;
    bit evaluated;
    deadline = $realtime + limit_ns;
    read_decision_counts(first);
    evaluated = 0;
    while (!evaluated && $realtime < deadline) begin
      #(500.0);
      read_decision_counts(counts);
      if (counts != first) begin
        logic [31:0] settled[5];

        // take the word only when no further result landed while it was read
        apb_read(12'h28C, decision);
        read_decision_counts(settled);
        evaluated = settled == counts && !decision[4];
        first = settled;
      end
    end
    check(evaluated, "no evaluated decision in time");
    $display("[%0t] decision 0x%08h", $time, decision);
  endtask

  // applied, rejected, dropped, reverted and good-frame count
  task automatic read_decision_counts(output logic [31:0] counts[5]);
    for (int i = 0; i < 5; i++)
      apb_read(12'h290 + 12'(4 * i), counts[i]);
  endtask

  // change the clk_fit settings just after a result, so that none is in flight
  task automatic configure_fit_after_result(int coherence_min, int closure_max, int min_frames, int step_delay,
                                            int step_phase, int step_gain);
    wait_results(results_compared + 1, 200000.0);
    configure_fit(coherence_min, closure_max, min_frames, step_delay, step_phase, step_gain);
  endtask

  task automatic read_set(input logic [11:0] base, output logic [383:0] set);
    logic [31:0] value;
    set = '0;
    for (int band = 0; band < 8; band++) begin
      apb_read(base + 12'(8 * band), value);
      set[48*band +: 32] = value;
      apb_read(base + 12'(8 * band) + 12'd4, value);
      set[48*band + 32 +: 16] = value[15:0];
    end
  endtask

  task automatic test_false_period();
    logic [31:0] decision;
    logic [383:0] good_set;
    logic [383:0] false_set;
    logic [383:0] last_good;

    random_errors(40.0, 3000.0, 300.0);
    configure_fit(1024, 512, 16, 400, 4000, 400);
    configure_spec(1, 4, 1, 1);
    polling = 1;
    start_traffic();

    // wait for an update, then disturb the period measured under it
    do
      wait_decision(decision, 200000.0);
    while (!decision[5] && $realtime < 400000.0);
    true_phase[3] += 5000.0;
    update_channel(trim_data);

    // the false period passes every gate and confirms the previous set
    do
      wait_decision(decision, 200000.0);
    while (decision[23:16] != decision[31:24] && $realtime < 600000.0);
    check(decision[3:0] == 4'hF && decision[5], $sformatf("false period decision 0x%08h", decision));
    true_phase[3] -= 5000.0;
    overlap_incoherent[2] = 1;
    update_channel(trim_data);
    read_set(12'h200, false_set);
    read_set(12'h240, good_set);

    // the next period fails coherence and the set returns to last-good
    wait_decision(decision, 200000.0);
    check(decision[7] && !decision[1], $sformatf("period after the false one: decision 0x%08h", decision));
    overlap_incoherent[2] = 0;
    update_channel(trim_data);
    #(3000.0);
    read_set(12'h240, last_good);
    check(last_good == good_set, "last-good set changed by the false period");
    check(last_good != false_set, "false set became last-good");
    check(trim_data == good_set, "trim_data did not return to the last-good set");

    // closure gate rejects while the register is zero
    configure_fit_after_result(1024, 0, 16, 400, 4000, 400);
    wait_decision(decision, 200000.0);
    check(!decision[2] && !decision[5], $sformatf("closure_max 0 decision 0x%08h", decision));

    // frame gate holds updates back
    configure_fit_after_result(1024, 512, 100000, 400, 4000, 400);
    wait_decision(decision, 200000.0);
    check(!decision[3] && !decision[5], $sformatf("min_frames 100000 decision 0x%08h", decision));
    stop_traffic_at_frame_end();
    #(16000.0);
    check_quiet_status();
  endtask

  //--------------------------------------------------------------------------------------------------------
  // resets
  //--------------------------------------------------------------------------------------------------------

  real  convert_start_time;

  // Hold an open period at its length with the converter and the solver idle, then end it on a known
  // edge. Polling stays off when asked, so that no read is in flight when an aimed reset falls, and no
  // result is due before the period that is converted.
  task automatic start_conversion_now(bit poll = 1);
    logic [31:0] value;
    logic [31:0] solver_state;
    real deadline;
    deadline = $realtime + 100000.0;
    stop_traffic_at_frame_end();
    stop_polling();
    forever begin
      // take a result that landed meanwhile, as the poller would
      poll_spec();
      apb_read(12'h308, value);
      if (value[15:0] != 16'(solver_fitted)) begin
        solver_fitted = value[15:0];
        taking_result = 1;
        take_result();
        taking_result = 0;
        continue;
      end
      apb_read(12'h300, solver_state);
      apb_read(12'h108, value);
      if ((!value[26] && value[19:0] >= (1 << period_log2_view) && value[24] && solver_state[1:0] == 0)
          || $realtime >= deadline)
        break;

      // top the open period up to its length with whole frames
      if (!value[26] && value[19:0] < (1 << period_log2_view)) begin
        start_traffic();
        wait_frames((1 << period_log2_view) - int'(value[19:0]) - 1);
        stop_traffic_at_frame_end();
      end else begin
        #(300.0);
      end
    end
    check($realtime < deadline, "period never became ready to end");
    polling = poll;
    start_traffic();
    @(posedge clk_spec);
    convert_start_time = $realtime + 4.0 * spec_period;
  endtask

  // The solver takes the eight words of a bin in the first of its bin steps, one slot per overlap, and
  // repeats a round that lacks a word. While the FIFO first fills, the words arrive late for about 13
  // rounds. Once it is full, the converter writes a word soon after the solver has taken the word 32
  // places ahead.
  localparam int BIN_CYCLES = (FIT_CYCLES - 104) / OVERLAP_BINS;

  // time at which the solver takes word n from its rounds alone
  function automatic real round_time(int n);
    return convert_start_time + 63.0 * spec_period
           + real'(9 + BIN_CYCLES * (n / 8) + n % 8 + 8 * (n / 8 < 13 ? n / 8 : 13)) * fit_period;
  endfunction

  // time at which the converter writes word n or the solver takes it, without probes
  function automatic real word_time(int n, bit read_side);
    real written;
    written = convert_start_time + real'(64 + 18 * n) * spec_period;
    if (n >= 32 && round_time(n - 32) + 8.0 * fit_period > written)
      written = round_time(n - 32) + 8.0 * fit_period;
    if (!read_side)
      return written;
    return round_time(n) > written + 12.0 * fit_period ? round_time(n) : written + 12.0 * fit_period;
  endfunction

  // Word numbers of the current period as the FIFO takes them from the converter and as the solver takes
  // them from the FIFO. A wrapper of this bench with probes inside the design sets them. Without it the
  // aim is timed from the converter and solver rates.
  bit probe_attached = 0;
  int probe_written = -1;
  int probe_taken = -1;

  // lone reset at a FIFO word, then the next complete period against the model
  task automatic reset_at_word(int which, int word);
    int count;
    real at;
    string name;
    string side;
    name = which == 1 ? "rst_spec_n" : "rst_fit_n";
    side = which == 1 ? "written" : "taken";
    start_conversion_now();

    // Stop polling some 40 words ahead, so that no read is in flight when the reset falls, while the
    // model still sees every period end.
    if (probe_attached && !$test$plusargs("aim_by_rates")) begin
      if (word < 40)
        stop_polling();
      if (which == 1) begin
        wait (probe_written == 0);
        wait (probe_written >= word - 40);
        stop_polling();
        wait (probe_written == word);
      end else begin
        wait (probe_taken == 0);
        wait (probe_taken >= word - 40);
        stop_polling();
        wait (probe_taken == word);
      end
      #(0.1);
    end else begin
      at = word_time(word, which == 2);
      if (at - $realtime > 1000.0)
        #(at - $realtime - 1000.0);
      stop_polling();
      #(at - $realtime + 0.1);
    end
    $display("[%0t] %s at FIFO word %0d", $time, name, word);
    if (probe_attached) begin
      $display("[%0t] probe: word %0d written, word %0d taken, %0.1f clk_spec cycles after the conversion start",
               $time, probe_written, probe_taken, ($realtime - convert_start_time) / spec_period);
      check((which == 1 ? probe_written : probe_taken) == word,
            $sformatf("%s fell with FIFO word %0d %s, aimed at word %0d", name,
                      which == 1 ? probe_written : probe_taken, side, word));
    end
    reset_pulse(which, which == 1 ? 128.0 * spec_period : 128.0 * fit_period);
    access_after_reset(which);
    reset_settle(which);
    count = results_compared;
    wait_results(count + 1, 150000.0);
  endtask

  int access_variant = 0;

  // an access in the first cycle after the reset ends, a read or a write in turn
  task automatic access_after_reset(int which);
    logic [31:0] value;
    bit error;
    int cycles;
    access_variant++;
    if (which[2]) begin
      apb_transfer(0, ADDRESS_ID, 0, 0, value, error, cycles);
      check(!error && value == {ID_SIGNATURE, ID_VERSION, 4'(LANES)},
            $sformatf("ID read just after presetn gave 0x%08h error %0d", value, error));
    end else if (which[0] && (!which[1] || access_variant[1])) begin
      if (access_variant[0]) begin
        apb_transfer(0, 12'h100, 0, 0, value, error, cycles);
        check(error && value == 0, "clk_spec window read just after rst_spec_n did not fail");
      end else begin
        apb_transfer(1, ADDRESS_PERIOD, {20'd0, 4'(shift_view), 3'd0, 5'(period_log2_view)}, 4'hF, value, error,
                     cycles);
        check(error, "PERIOD write just after rst_spec_n did not fail");
      end
    end else if (which[1]) begin
      if (access_variant[0]) begin
        apb_transfer(0, 12'h300, 0, 0, value, error, cycles);
        check(error && value == 0, "solver window read just after rst_fit_n did not fail");
      end else begin
        apb_transfer(1, ADDRESS_STEP_GAIN, trim_config.step_gain, 4'hF, value, error, cycles);
        check(error, "STEP_GAIN write just after rst_fit_n did not fail");
      end
    end
    apb_transfer(0, ADDRESS_RESET_STATUS, 0, 0, value, error, cycles);
    check(!error, "RESET_STATUS read failed");
  endtask

  // words 0, 1, 200, the last bin word and the status word, or the one word that +aim_word gives
  function automatic void aim_words(ref int words[$]);
    int word;
    if ($value$plusargs("aim_word=%d", word))
      words = '{word};
    else
      words = '{0, 1, 200, 8 * OVERLAP_BINS - 1, 8 * OVERLAP_BINS};
  endfunction

  task automatic test_reset_spec();
    int words[$];
    aim_words(words);
    random_errors(30.0, 2000.0, 200.0);
    start_run(4, 1, 16);
    wait_results(1, 60000.0);
    foreach (words[i])
      reset_at_word(1, words[i]);
    stop_traffic_at_frame_end();
    #(16000.0);
    check_quiet_status();
  endtask

  // rst_fit_n pulses around a pending swap show only the old or the new set
  task automatic test_reset_fit();
    int words[$];
    logic [31:0] value;
    aim_words(words);
    random_errors(30.0, 2000.0, 200.0);
    start_run(4, 1, 16);
    wait_results(1, 60000.0);
    foreach (words[i])
      reset_at_word(2, words[i]);

    // hold a new set pending, then pulse rst_fit_n at each offset from the boundary
    for (int offset = -4; offset <= 4; offset += 4) begin
      logic [383:0] old_set;
      longint swaps;
      int count;
      count = results_compared;
      stop_traffic_at_frame_end();
      old_set = trim_data;
      wait_results(count + 1, 150000.0);
      #(500.0);
      stop_polling();
      apb_read(12'h2A4, value);
      polling = 1;
      if (!value[9]) begin
        $display("[%0t] no set pending for offset %0d", $time, offset);
        start_traffic();
        continue;
      end
      swaps = strobe_total;
      rst_fit_pulse_at_boundary(offset, old_set);
      check(trim_data == old_set || trim_data == allowed_new,
            $sformatf("trim_data after rst_fit_n at offset %0d is neither the old nor the new set", offset));
    end
    stop_traffic_at_frame_end();
    #(16000.0);
    check_quiet_status();
  endtask

  logic [383:0] allowed_old;
  logic [383:0] allowed_new;
  bit           watch_sets = 0;

  always @(negedge clk_spec)
    if (watch_sets)
      check(trim_data == allowed_old || trim_data == allowed_new, "trim_data shows a mixed set");

  task automatic rst_fit_pulse_at_boundary(int offset, logic [383:0] old_set);
    logic [31:0] value;
    allowed_old = old_set;
    allowed_new = '0;
    stop_polling();
    for (int band = 0; band < 8; band++) begin
      apb_read(12'h200 + 12'(8 * band), value);
      allowed_new[48*band +: 32] = value;
      apb_read(12'h204 + 12'(8 * band), value);
      allowed_new[48*band + 32 +: 16] = value[15:0];
    end
    watch_sets = 1;
    stop_polling();
    if (offset < 0) begin
      rst_fit_n = 0;
      repeat (-offset) @(negedge clk_spec);
      start_traffic();
    end else begin
      start_traffic();
      repeat (offset) @(negedge clk_spec);
      rst_fit_n = 0;
    end
    trims.tolerate = 1;
    trims.tolerated = trims.current_set();
    foreach (expected[i])
      expected[i].at_risk = 1;
    #(128.0 * fit_period);
    fit_reset_model();
    solver_fitted = 0;
    rst_fit_n = 1;
    #(500.0);
    trims.start_resend();
    polling = 1;
    #(2000.0);
    watch_sets = 0;
  endtask

  // SATURATIONS value that the probe wrapper loads into the counter when the request is set
  logic [31:0] probe_saturations = '0;
  bit          probe_load_saturations = 0;

  // SATURATIONS counting across bit 30, from a count loaded by the probe wrapper
  task automatic test_saturated_high();
    logic [31:0] value;
    logic [31:0] start_count;
    logic [31:0] expected_count;
    int count;
    if (!probe_attached) begin
      fail("saturated_high needs the probe wrapper, which loads the SATURATIONS counter");
      return;
    end

    // saturate every bin in the last frame of each k = 8 period
    constant_table(-2048);
    configure_fit(1024, 512, 16, 256, 256, 256);
    configure_spec(1, 8, 0, 0);
    apb_read(12'h118, value);
    check(value == 0, $sformatf("SATURATIONS 0x%08h before any traffic", value));

    // Load the count just below 2^30, because even with all four lanes saturating in every cycle the
    // count would take 2^28 clk_spec cycles (0.24 s of simulated time) to get there.
    start_count = 32'h3FFF_FF00;
    probe_saturations = start_count;
    probe_load_saturations = 1;
    wait (!probe_load_saturations);
    apb_read(12'h118, value);
    $display("[%0t] SATURATIONS 0x%08h after the load", $time, value);
    check(value == start_count, $sformatf("SATURATIONS 0x%08h after the load of 0x%08h", value, start_count));

    // run one saturated period through the ports
    polling = 1;
    count = results_compared;
    start_traffic();
    wait_results(count + 1, 200000.0);
    check(last_result.saturation == 1, "k 8 shift 0 at -2048 did not saturate");
    stop_traffic_at_frame_end();
    #(16000.0);

    // compare the clk_spec window with the model, SATURATIONS offset by the load
    stop_polling();
    lanes_model.advance();
    take_ended_periods();
    for (int index = 0; index < 8; index++) begin
      apb_read(12'h100 + 12'(4 * index), value);
      if (index == 2)
        value[26] = 0;
      if (index != 6)
        check(value == lanes_model.status_word(index),
              $sformatf("clk_spec status word %0d is 0x%08h, model 0x%08h", index, value,
                        lanes_model.status_word(index)));
    end
    apb_read(12'h118, value);
    expected_count = start_count + 32'(lanes_model.status_word(6));
    $display("[%0t] SATURATIONS 0x%08h after %0d saturated beats, expected 0x%08h", $time, value,
             lanes_model.status_word(6), expected_count);
    check(expected_count[30] && !start_count[30], $sformatf("%0d saturated beats from 0x%08h do not cross bit 30",
                                                           lanes_model.status_word(6), start_count));
    check(value == expected_count, $sformatf("SATURATIONS 0x%08h, expected 0x%08h", value, expected_count));
    polling = 1;
  endtask

  // presetn and both resets together, sweeps over handshakes, APB errors
  task automatic test_reset_mix();
    logic [31:0] value;
    bit error;
    int cycles;

    random_errors(30.0, 2000.0, 200.0);
    apb_register_checks();
    start_run(4, 1, 16);
    wait_results(1, 60000.0);

    // presetn alone in mid-traffic
    reset_pulse(4, 16.0 * apb_period);
    access_after_reset(4);
    reset_settle(4);
    apb_read(ADDRESS_PERIOD, value);
    check(value == {20'd0, RESET_SHIFT, 3'd0, RESET_PERIOD_LOG2}, "PERIOD not back at its reset value");
    configure_fit(1024, 512, 16, 256, 256, 256);
    configure_spec(1, 4, 1, 1);
    wait_results(results_compared + 1, 100000.0);

    // both fast resets together at the longer minimum, from a random state
    #(real'($urandom_range(5000)));
    reset_pulse(3, 128.0 * fit_period);
    access_after_reset(3);
    reset_settle(3);
    check(trim_data == 0, "trim_data not zero after both resets");
    wait_results(results_compared + 1, 100000.0);

    // every reset together
    #(real'($urandom_range(5000)));
    reset_pulse(7, 16.0 * apb_period);
    access_after_reset(7);
    reset_settle(7);
    configure_fit(1024, 512, 16, 256, 256, 256);
    configure_spec(1, 4, 1, 1);
    wait_results(results_compared + 1, 100000.0);

    stop_traffic_at_frame_end();
    #(16000.0);
    check_quiet_status();
  endtask

  // register map, access rules and write strobes
  task automatic apb_register_checks();
    logic [31:0] value;
    apb_read(ADDRESS_ID, value);
    check(value == {ID_SIGNATURE, ID_VERSION, 4'(LANES)}, $sformatf("ID 0x%08h", value));
    apb_read(ADDRESS_CONTROL, value);
    check(value == 0, "CONTROL reset value");
    apb_read(ADDRESS_PERIOD, value);
    check(value == {20'd0, RESET_SHIFT, 3'd0, RESET_PERIOD_LOG2}, "PERIOD reset value");
    apb_read(ADDRESS_COHERENCE_MIN, value);
    check(value == RESET_COHERENCE_MIN, "COHERENCE_MIN reset value");
    apb_read(ADDRESS_CLOSURE_MAX, value);
    check(value == RESET_CLOSURE_MAX, "CLOSURE_MAX reset value");
    apb_read(ADDRESS_MIN_FRAMES, value);
    check(value == RESET_MIN_FRAMES, "MIN_FRAMES reset value");
    apb_read(ADDRESS_STEP_DELAY, value);
    check(value == RESET_STEP_DELAY, "STEP_DELAY reset value");
    apb_read(ADDRESS_RESET_STATUS, value);
    check(value == 0, "RESET_STATUS after power-on");

    // errors
    apb_expect_error(1, ADDRESS_ID, 32'h1234);
    apb_expect_error(1, ADDRESS_RESET_STATUS, 32'h3);
    apb_expect_error(1, 12'h104, 32'h1);
    apb_expect_error(1, 12'h208, 32'h1);
    apb_expect_error(1, 12'h304, 32'h1);
    apb_expect_error(0, 12'h028, 0);
    apb_expect_error(0, 12'h0FC, 0);
    apb_expect_error(1, 12'h0FC, 32'h5);
    apb_expect_error(0, 12'h400, 0);
    apb_expect_error(0, 12'hFFC, 0);

    // clamp, strobes and unused bits
    apb_write(ADDRESS_PERIOD, 32'hFFFF_F302);
    apb_read(ADDRESS_PERIOD, value);
    check(value == 32'h00FF_0304, $sformatf("PERIOD after a low period_log2 reads 0x%08h", value));
    apb_write(ADDRESS_PERIOD, 32'h0000_0514);
    apb_read(ADDRESS_PERIOD, value);
    check(value == 32'h0000_0510, $sformatf("PERIOD after a high period_log2 reads 0x%08h", value));

    // settle_frames takes its own byte strobe
    begin
      bit error;
      int cycles;
      logic [31:0] unused;
      apb_transfer(1, ADDRESS_PERIOD, 32'hFFFF_FFFF, 4'b0100, unused, error, cycles);
      check(!error, "strobed PERIOD write failed");
      apb_read(ADDRESS_PERIOD, value);
      check(value == 32'h00FF_0510, $sformatf("PERIOD after a settle_frames byte write reads 0x%08h", value));
      apb_transfer(1, ADDRESS_PERIOD, 32'h0000_0000, 4'b1000, unused, error, cycles);
      apb_read(ADDRESS_PERIOD, value);
      check(value == 32'h00FF_0510, $sformatf("PERIOD after a top byte write reads 0x%08h", value));
    end
    begin
      bit error;
      int cycles;
      logic [31:0] unused;
      apb_transfer(1, ADDRESS_MIN_FRAMES, 32'hFFFF_FFFF, 4'b0010, unused, error, cycles);
      check(!error, "strobed write failed");
    end
    apb_read(ADDRESS_MIN_FRAMES, value);
    check(value == ((RESET_MIN_FRAMES & 32'hFFFF00FF) | 32'h0000FF00), $sformatf("MIN_FRAMES after a byte write 0x%08h", value));
    apb_write(ADDRESS_MIN_FRAMES, RESET_MIN_FRAMES);
    apb_write(ADDRESS_PERIOD, {20'd0, RESET_SHIFT, 3'd0, RESET_PERIOD_LOG2});

    // domains in reset
    rst_spec_n = 0;
    spec_reset_view = 1;
    #(200.0);
    apb_read(ADDRESS_RESET_STATUS, value);
    check(value == 1, $sformatf("RESET_STATUS with rst_spec_n low reads 0x%08h", value));
    apb_expect_error(0, 12'h100, 0);
    apb_expect_error(1, ADDRESS_PERIOD, 32'h0000_0104);
    apb_expect_error(1, ADDRESS_CONTROL, 32'h1);
    apb_read(12'h300, value);
    rst_spec_n = 1;
    rst_fit_n = 0;
    #(200.0);
    apb_read(ADDRESS_RESET_STATUS, value);
    check(value == 2, $sformatf("RESET_STATUS with rst_fit_n low reads 0x%08h", value));
    apb_expect_error(0, 12'h300, 0);
    apb_expect_error(0, 12'h200, 0);
    apb_expect_error(1, ADDRESS_STEP_DELAY, 32'h10);
    apb_read(12'h100, value);
    rst_fit_n = 1;
    #(600.0);
    spec_reset_view = 0;
    lanes_model.reset_all();
    fit_reset_model();
    trims.start_resend();
    trims.tolerate = 1;
    trims.tolerated = trims.current_set();
    apb_read(ADDRESS_RESET_STATUS, value);
    check(value == 0, "RESET_STATUS after release");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "closed_loop": test_closed_loop();
      "frames": test_frames();
      "converter": test_converter();
      "weak_tones": test_weak_tones();
      "false_period": test_false_period();
      "reset_spec": test_reset_spec();
      "reset_fit": test_reset_fit();
      "saturated_high": test_saturated_high();
      "reset_mix": test_reset_mix();
      "lone_reset": test_lone_reset();
      "min_frames": test_min_frames();
      "swap_reset": test_swap_reset();
      "settle": test_settle();
      "scan": test_scan();
      "bank_hazard": test_bank_hazard();
      "reset_sweep": test_reset_sweep();
      "fifo_sweep": test_fifo_sweep();
      "handoff_sweep": sweep_handoff();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
