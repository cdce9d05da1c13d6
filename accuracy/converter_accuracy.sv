// Converter accuracy against exact values
//
// Runs the converter model over corner inputs, three fine sweeps and random inputs, and compares each
// result with the exact value of the same integer inputs in double precision, in LSB of the result:
//   phase      atan2(Ci, Cr) in units of pi/2^15, compared modulo 2^16
//   log ratio  ln(Pb/Pa)/2 in units of 2^-12 neper, limited to -32768 and 32767
//   weight     |C|/sqrt(Pa*Pb) in units of 2^-11, limited to 2048
// Each error depends mostly on one quantity, so the sweeps step the angle, the power ratio and the
// coherence in 1/64 LSB of their result. The random inputs have powers uniform in log2 over [1, 2^31),
// coherence uniform in [0, 1] and angle uniform.
//
// Plusargs: +samples=N random inputs (default 1000000), +seed=S (default 1), +fixed=0 to skip the
// corners and sweeps, +bound_phase=, +bound_log_ratio=, +bound_weight= in LSB (a worst figure above its
// bound fails the run), +progress=N random inputs between progress lines.
module converter_accuracy;

  import model_converter_pkg::*;

  localparam real PI = 3.14159265358979323846;
  localparam longint TOP = 64'sd2147483647;
  localparam int RESULTS = 3;
  localparam int PHASE = 0;
  localparam int LOG_RATIO = 1;
  localparam int WEIGHT = 2;

  typedef struct {
    real     error;
    string   origin;
    longint  sample;
    int      cr;
    int      ci;
    int      pa;
    int      pb;
    int      value;
    real     exact;
  } worst_t;

  longint unsigned random_state;
  worst_t worst[RESULTS];
  longint checked;
  longint skipped;
  string origin;

  `include "random.svh"

  function automatic longint clamp(longint value, longint low, longint high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic real clamp_real(real value, real low, real high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  // compare one input with its exact values
  function automatic void check(longint sample, longint cr, longint ci, longint pa, longint pb);
    bin_result_t result;
    real exact[RESULTS];
    real error[RESULTS];
    real magnitude;
    int value[RESULTS];

    cr = clamp(cr, -TOP - 1, TOP);
    ci = clamp(ci, -TOP - 1, TOP);
    pa = clamp(pa, 1, TOP);
    pb = clamp(pb, 1, TOP);
    result = convert_bin(int'(cr), int'(ci), int'(pa), int'(pb));

    // exact values of the integer inputs
    magnitude = $sqrt(real'(cr) * real'(cr) + real'(ci) * real'(ci));
    exact[PHASE] = $atan2(real'(ci), real'(cr)) * 32768.0 / PI;
    exact[LOG_RATIO] = clamp_real(0.5 * $ln(real'(pb) / real'(pa)) * 4096.0, -32768.0, 32767.0);
    exact[WEIGHT] = clamp_real(magnitude / $sqrt(real'(pa)) / $sqrt(real'(pb)) * 2048.0, 0.0, 2048.0);
    value[PHASE] = result.phase;
    value[LOG_RATIO] = result.log_ratio;
    value[WEIGHT] = result.gamma;

    error[PHASE] = real'(value[PHASE]) - exact[PHASE];
    if (error[PHASE] >= 32768.0)
      error[PHASE] -= 65536.0;
    if (error[PHASE] < -32768.0)
      error[PHASE] += 65536.0;
    error[LOG_RATIO] = real'(value[LOG_RATIO]) - exact[LOG_RATIO];
    error[WEIGHT] = real'(value[WEIGHT]) - exact[WEIGHT];

    // a zero cross-spectrum has no phase
    if (cr == 0 && ci == 0) begin
      skipped++;
    end else begin
      checked++;
      for (int n = 0; n < RESULTS; n++) begin
        real size;
        size = error[n] < 0 ? -error[n] : error[n];
        if (size > worst[n].error) begin
          worst[n].error = size;
          worst[n].origin = origin;
          worst[n].sample = sample;
          worst[n].cr = int'(cr);
          worst[n].ci = int'(ci);
          worst[n].pa = int'(pa);
          worst[n].pb = int'(pb);
          worst[n].value = value[n];
          worst[n].exact = exact[n];
        end
      end
    end
  endfunction

  function automatic void show_progress(string part, longint count);
    $display("  %s: %0d inputs, worst phase %.4f, log ratio %.4f, weight %.4f LSB", part, count,
             worst[PHASE].error, worst[LOG_RATIO].error, worst[WEIGHT].error);
    $fflush();
  endfunction

  // powers of two, their neighbours and the top of the range
  function automatic void corner_powers(ref longint powers[$]);
    for (int k = 0; k <= 31; k++)
      for (int offset = -1; offset <= 1; offset++) begin
        longint power;
        power = (longint'(1) << k) + offset;
        if (power >= 1 && power <= TOP && (powers.size() == 0 || powers[$] != power))
          powers.push_back(power);
      end
    powers.push_back(64'd3 << 28);
    powers.push_back(64'd3 << 29);
  endfunction

  // every pair of corner powers at coherence near 1, near 0 and between, on and beside the axes
  function automatic void check_corners();
    longint powers[$];
    real coherences[6] = '{1.0, 2047.5 / 2048.0, 0.5, 1.5 / 2048.0, 0.5 / 2048.0, 0.0};
    longint first;

    origin = "corner";
    first = checked;
    corner_powers(powers);
    foreach (powers[a])
      foreach (powers[b]) begin
        longint magnitudes[$];
        real top;
        top = $floor($sqrt(real'(powers[a]) * real'(powers[b])));
        foreach (coherences[n])
          magnitudes.push_back(longint'($floor(top * coherences[n])));
        magnitudes.push_back(1);
        magnitudes.push_back(2);
        foreach (magnitudes[n]) begin
          longint m;
          longint diagonal;
          m = clamp(magnitudes[n], 1, TOP);
          diagonal = longint'(real'(m) / $sqrt(2.0));

          // the quarter turn changes on the axes
          check(0, m, 0, powers[a], powers[b]);
          check(0, m, 1, powers[a], powers[b]);
          check(0, m, -1, powers[a], powers[b]);
          check(0, 0, m, powers[a], powers[b]);
          check(0, 1, m, powers[a], powers[b]);
          check(0, -1, m, powers[a], powers[b]);
          check(0, -m, 0, powers[a], powers[b]);
          check(0, -m, 1, powers[a], powers[b]);
          check(0, -m, -1, powers[a], powers[b]);
          check(0, 0, -m, powers[a], powers[b]);
          check(0, 1, -m, powers[a], powers[b]);
          check(0, -1, -m, powers[a], powers[b]);
          check(0, -diagonal, -diagonal, powers[a], powers[b]);
        end
      end

    // most negative parts
    check(0, -TOP - 1, 0, TOP, TOP);
    check(0, 0, -TOP - 1, TOP, TOP);
    check(0, -TOP - 1, -TOP - 1, TOP, TOP);
    check(0, -TOP - 1, TOP, 1, 1);
    show_progress($sformatf("corners, %0d powers", powers.size()), checked - first);
  endfunction

  // the full circle in 1/64 LSB at four radii from 2^25 to 2^31
  function automatic void sweep_angle();
    real radii[4] = '{0.99 * 2147483648.0, 1.2 * 536870912.0, 1.5 * 268435456.0, 1.01 * 33554432.0};
    longint first;

    origin = "angle sweep";
    first = checked;
    foreach (radii[n])
      for (longint step = 0; step < 65536 * 64; step++) begin
        real angle;
        angle = (real'(step) / 64.0 - 32768.0) * PI / 32768.0;
        check(step, longint'(radii[n] * $cos(angle)), longint'(radii[n] * $sin(angle)), TOP, TOP);
      end
    show_progress("angle sweep", checked - first);
  endfunction

  // power ratios from 2^-31 to 2^31 in 1/64 LSB of the log ratio, at coherence 1/2
  function automatic void sweep_ratio();
    longint held[6] = '{1, 3, 64'd46341, 64'd1073741823, 64'd1073741824, TOP};
    real ratio_step;
    longint first;
    longint step;

    origin = "ratio sweep";
    first = checked;
    ratio_step = $exp(2.0 / 4096.0 / 64.0);
    step = 0;
    foreach (held[n]) begin
      real power;
      longint last;
      power = 1.0;
      last = 0;
      while (power < 2147483648.0) begin
        longint pb;
        pb = longint'($floor(power));
        if (pb != last)
          check(step, longint'($floor(0.5 * $sqrt(real'(held[n]) * real'(pb)))), 1, held[n], pb);
        last = pb;
        power = power * ratio_step;
        step++;
      end
    end
    show_progress("ratio sweep", checked - first);
  endfunction

  // coherence from 0 to 1 in 1/64 LSB of the weight, for large powers at four angles
  function automatic void sweep_coherence();
    longint powers_a[4] = '{64'd1048577, 64'd50331648, 64'd1073741823, TOP};
    longint powers_b[4] = '{64'd262143, 64'd268435457, 64'd335544320, TOP};
    real angles[4] = '{0.0, 0.3, -1.0, 2.5};
    longint first;

    origin = "coherence sweep";
    first = checked;
    foreach (powers_a[a])
      foreach (powers_b[b])
        foreach (angles[n]) begin
          real top;
          top = $sqrt(real'(powers_a[a]) * real'(powers_b[b]));
          for (longint step = 0; step <= 2048 * 64; step++) begin
            real magnitude;
            magnitude = top * real'(step) / (2048.0 * 64.0);
            check(step, longint'(magnitude * $cos(angles[n])), longint'(magnitude * $sin(angles[n])),
                  powers_a[a], powers_b[b]);
          end
        end
    show_progress("coherence sweep", checked - first);
  endfunction

  // one random input
  function automatic void check_random(longint sample);
    longint pa;
    longint pb;
    real magnitude;
    real angle;
    pa = longint'($floor($pow(2.0, 31.0 * uniform())));
    pb = longint'($floor($pow(2.0, 31.0 * uniform())));
    magnitude = uniform() * $sqrt(real'(pa) * real'(pb));
    angle = 2.0 * PI * uniform();
    check(sample, longint'(magnitude * $cos(angle)), longint'(magnitude * $sin(angle)), pa, pb);
  endfunction

  function automatic string result_name(int n);
    case (n)
      PHASE: return "phase";
      LOG_RATIO: return "log ratio";
      default: return "weight";
    endcase
  endfunction

  function automatic string describe(worst_t kept);
    return $sformatf("%s %0d, Cr %0d Ci %0d Pa %0d Pb %0d, result %0d, exact %.4f", kept.origin, kept.sample,
                     kept.cr, kept.ci, kept.pa, kept.pb, kept.value, kept.exact);
  endfunction

  initial begin
    longint samples;
    longint seed;
    longint progress;
    longint fixed_inputs;
    int fixed;
    real bounds[RESULTS];
    bit bounded[RESULTS];
    int failures;

    if (!$value$plusargs("samples=%d", samples))
      samples = 1000000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("fixed=%d", fixed))
      fixed = 1;
    if (!$value$plusargs("progress=%d", progress))
      progress = samples / 20 > 0 ? samples / 20 : 1;
    bounded[PHASE] = $value$plusargs("bound_phase=%f", bounds[PHASE]);
    bounded[LOG_RATIO] = $value$plusargs("bound_log_ratio=%f", bounds[LOG_RATIO]);
    bounded[WEIGHT] = $value$plusargs("bound_weight=%f", bounds[WEIGHT]);
    random_state = longint'(seed);
    checked = 0;
    skipped = 0;
    foreach (worst[n])
      worst[n] = '{error: 0.0, origin: "none", sample: 0, default: 0};
    $display("== converter accuracy: %0d random inputs, seed %0d, corners and sweeps %s", samples, seed,
             fixed != 0 ? "on" : "off");

    // corners and sweeps
    if (fixed != 0) begin
      check_corners();
      sweep_angle();
      sweep_ratio();
      sweep_coherence();
    end
    fixed_inputs = checked;

    // random inputs
    origin = "random input";
    for (longint sample = 1; sample <= samples; sample++) begin
      check_random(sample);
      if (sample % progress == 0)
        show_progress("random", sample);
    end

    // report
    $display("== converter accuracy: %0d inputs compared, %0d corners and sweeps, %0d random with seed %0d",
             checked, fixed_inputs, checked - fixed_inputs, seed);
    $display("  %0d inputs with a zero cross-spectrum skipped, their results being defined as 0", skipped);
    failures = 0;
    for (int n = 0; n < RESULTS; n++) begin
      $display("worst %-9s %.4f LSB at %s", result_name(n), worst[n].error, describe(worst[n]));
      if (bounded[n] && worst[n].error > bounds[n]) begin
        $display("ACCURACY FAIL: worst %s %.4f LSB above the bound of %.4f LSB", result_name(n), worst[n].error,
                 bounds[n]);
        failures++;
      end else if (bounded[n]) begin
        $display("  %s within the bound of %.4f LSB", result_name(n), bounds[n]);
      end
    end
    if (failures != 0)
      $fatal(1, "converter accuracy: %0d bounds exceeded", failures);
    $display("ACCURACY PASS");
    $finish;
  end

endmodule
