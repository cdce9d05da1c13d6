// Solver accuracy against a weighted least-squares fit in double precision
//
// Each trial is one overlap of a period. The solver model fits the period, and each result is compared
// with the fit in double precision through the same unwrapped phases, log gain ratios and weights:
//   phase  the intercept of the phase fit, compared modulo 2^16
//   delay  the slope of the phase fit per bin, limited to -32768 and 32767
//   gain   the intercept of the log gain fit, limited to -32768 and 32767
// Differences are in units of the result, against the unrounded double fit. The worst differences against
// the same fit with the solver's prior of 2^16 and its first-order correction are printed too, which
// leaves the rounding of FP32 alone.
//
// Cases (+case=NAME) and their defaults:
//   random  every bin a random phase and log gain, u from 154 to 174 (about 0.08)
//   weak    random phases and log gains, seven bins at random places with u from 1 to 255, the rest u = 0
//   line    every bin exactly on a line with an integer slope up to 8000 units per bin, u = 1
//   spread  lines with integer slopes up to 8000 units per bin and Gaussian spread of RMS 1000, u from 1024
//           to 2048
// In the line and spread cases the log gains follow lines within -16000 to 16000 over the overlap.
// +phases=random or line, +spread= (RMS about the line), +slope= (largest slope per bin), +weighted= (bins
// with weight), +weight_low= and +weight_high= (u, in 2^-11) override the defaults.
// Plusargs: +trials=N (rounded up to whole periods), +seed=S, +trial=K to run and print one trial,
// +bound_phase=, +bound_delay=, +bound_gain= in units (a worst difference above its bound fails the run).
// +check=reciprocal instead checks the reciprocal seed and its refinement over every mantissa, and
// +bound_seed= bounds the worst |1 - d r0|.
module solver_accuracy;

  import model_fp32_pkg::*;
  import model_lane_pkg::*;
  import model_converter_pkg::*;
  import model_solver_pkg::*;

  localparam int RESULTS = 3;
  localparam int PHASE = 0;
  localparam int DELAY = 1;
  localparam int GAIN = 2;

  typedef struct {
    int phase[OVERLAP_BINS];
    int log_ratio[OVERLAP_BINS];
    int weight[OVERLAP_BINS];
    string shape;
  } trial_t;

  typedef struct {
    real     error;
    longint  trial;
    string   shape;
    int      value;
    real     exact;
  } worst_t;

  longint unsigned random_state;
  worst_t worst[RESULTS];
  worst_t worst_prior[RESULTS];
  string case_name;
  bit random_phases;
  int weighted;
  int weight_low;
  int weight_high;
  real spread;
  int slope_limit;

  `include "random.svh"

  // integer from low to high
  function automatic int uniform_integer(int low, int high);
    return low + int'(next_random() % 64'(high - low + 1));
  endfunction

  function automatic real gaussian();
    real radius;
    radius = $sqrt(-2.0 * $ln(1.0 - uniform()));
    return radius * $cos(2.0 * 3.14159265358979323846 * uniform());
  endfunction

  function automatic int limit16(longint value);
    return int'(value > 32767 ? 32767 : (value < -32768 ? -32768 : value));
  endfunction

  function automatic real limit_real(real value);
    return value > 32767.0 ? 32767.0 : (value < -32768.0 ? -32768.0 : value);
  endfunction

  // bins of one trial, from a stream of its own
  function automatic trial_t make_trial(longint seed, longint index);
    trial_t trial;
    int placed;
    random_state = seed;
    random_state = random_state * 64'hD1B54A32D192ED03 + index;

    // phases and log gains
    if (random_phases) begin
      for (int j = 0; j < OVERLAP_BINS; j++) begin
        trial.phase[j] = uniform_integer(-32768, 32767);
        trial.log_ratio[j] = uniform_integer(-32768, 32767);
      end
      trial.shape = "random phases and log gains";
    end else begin
      int phase_start;
      int phase_slope;
      int gain_start;
      int gain_slope;
      phase_start = uniform_integer(-32768, 32767);
      phase_slope = uniform_integer(-slope_limit, slope_limit);
      gain_start = uniform_integer(-16000, 16000);
      gain_slope = uniform_integer(-16000 / (OVERLAP_BINS - 1), 16000 / (OVERLAP_BINS - 1));
      for (int j = 0; j < OVERLAP_BINS; j++) begin
        trial.phase[j] = phase_start + phase_slope * j;
        trial.log_ratio[j] = gain_start + gain_slope * j;
        if (spread > 0.0) begin
          trial.phase[j] += int'(spread * gaussian());
          trial.log_ratio[j] = limit16(longint'(trial.log_ratio[j]) + longint'(spread * gaussian()));
        end
        trial.phase[j] = int'($signed(16'(trial.phase[j])));
      end
      trial.shape = $sformatf("phase %0d + %0d j, log gain %0d + %0d j", phase_start, phase_slope, gain_start,
                              gain_slope);
    end

    // weights, on every bin or on a few at random places
    for (int j = 0; j < OVERLAP_BINS; j++)
      trial.weight[j] = weighted < OVERLAP_BINS ? 0 : uniform_integer(weight_low, weight_high);
    placed = 0;
    while (placed < weighted && weighted < OVERLAP_BINS) begin
      int j;
      j = uniform_integer(0, OVERLAP_BINS - 1);
      if (trial.weight[j] == 0) begin
        trial.weight[j] = uniform_integer(weight_low, weight_high);
        placed++;
      end
    end
    return trial;
  endfunction

  // the solver's unwrap, for the reference fit
  function automatic void unwrap(trial_t trial, output longint unwrapped[OVERLAP_BINS]);
    int reference;
    for (int j = 0; j < OVERLAP_BINS; j++) begin
      if (j == 0) begin
        unwrapped[j] = trial.phase[j];
        reference = trial.phase[j];
      end else begin
        unwrapped[j] = reference + int'($signed(16'(trial.phase[j] - reference)));
        if (trial.weight[j] != 0)
          reference = int'(unwrapped[j]);
      end
      reference = int'($signed(24'(reference)));
    end
  endfunction

  // weighted least-squares line, intercept at bin 0 and slope per bin
  function automatic void line_fit(longint values[OVERLAP_BINS], int weights[OVERLAP_BINS], output real intercept,
                                   output real slope);
    real total;
    real mean_bin;
    real mean_value;
    real bin_variance;
    real covariance;
    total = 0.0;
    mean_bin = 0.0;
    mean_value = 0.0;
    for (int j = 0; j < OVERLAP_BINS; j++) begin
      total += real'(weights[j]);
      mean_bin += real'(weights[j]) * real'(j);
      mean_value += real'(weights[j]) * real'(values[j]);
    end
    mean_bin /= total;
    mean_value /= total;
    bin_variance = 0.0;
    covariance = 0.0;
    for (int j = 0; j < OVERLAP_BINS; j++) begin
      bin_variance += real'(weights[j]) * (real'(j) - mean_bin) * (real'(j) - mean_bin);
      covariance += real'(weights[j]) * (real'(j) - mean_bin) * (real'(values[j]) - mean_value);
    end
    slope = covariance / bin_variance;
    intercept = mean_value - slope * mean_bin;
  endfunction

  // the same fit with the prior P = 2^16 I and its first-order correction, as the solver defines it
  function automatic void prior_fit(longint values[OVERLAP_BINS], int weights[OVERLAP_BINS], output real intercept,
                                    output real slope);
    real scale;
    real s00;
    real s01;
    real s11;
    real b0;
    real b1;
    real det;
    real p00;
    real p01;
    real p11;
    real t0;
    real t1;
    scale = 1.0 / real'(1 << SLOPE_SHIFT);
    s00 = 1.0 / 65536.0;
    s01 = 0.0;
    s11 = 1.0 / 65536.0;
    b0 = 0.0;
    b1 = 0.0;
    for (int j = 0; j < OVERLAP_BINS; j++) begin
      real w;
      real f;
      w = real'(weights[j]) / 2048.0;
      f = real'(j) * scale;
      s00 += w;
      s01 += w * f;
      s11 += w * f * f;
      b0 += w * real'(values[j]);
      b1 += w * f * real'(values[j]);
    end
    det = s00 * s11 - s01 * s01;
    p00 = s11 / det;
    p01 = -s01 / det;
    p11 = s00 / det;
    t0 = p00 * b0 + p01 * b1;
    t1 = p01 * b0 + p11 * b1;
    intercept = t0 + (p00 * t0 + p01 * t1) / 65536.0;
    slope = (t1 + (p01 * t0 + p11 * t1) / 65536.0) * scale;
  endfunction

  function automatic void keep_worst(ref worst_t kept[RESULTS], input int n, input real error, input longint index,
                                     input string shape, input int value, input real exact);
    if ((error < 0 ? -error : error) > kept[n].error) begin
      kept[n].error = error < 0 ? -error : error;
      kept[n].trial = index;
      kept[n].shape = shape;
      kept[n].value = value;
      kept[n].exact = exact;
    end
  endfunction

  function automatic real phase_difference(int value, real exact);
    real difference;
    difference = real'(value) - exact;
    return difference - 65536.0 * $floor((difference + 32768.0) / 65536.0);
  endfunction

  // compare the results of one overlap with a fit
  function automatic void compare(ref worst_t kept[RESULTS], input fit_result_t result, input int overlap,
                                  input longint index, input string shape, input real phase_start,
                                  input real phase_slope, input real gain_start);
    keep_worst(kept, PHASE, phase_difference(result.phase[overlap], phase_start), index, shape, result.phase[overlap],
               phase_start);
    keep_worst(kept, DELAY, real'(result.delay[overlap]) - limit_real(phase_slope), index, shape,
               result.delay[overlap], phase_slope);
    keep_worst(kept, GAIN, real'(result.gain[overlap]) - limit_real(gain_start), index, shape, result.gain[overlap],
               gain_start);
  endfunction

  // fit the eight trials of one period and compare each overlap
  function automatic void run_period(longint seed, longint first, longint shown);
    trial_t trials[8];
    logic [45:0] words[$];
    fit_result_t result;

    for (int overlap = 0; overlap < 8; overlap++)
      trials[overlap] = make_trial(seed, first + overlap);
    for (int j = 0; j < OVERLAP_BINS; j++)
      for (int overlap = 0; overlap < 8; overlap++)
        words.push_back({j == 0 && overlap == 0, 1'b0, 16'(trials[overlap].phase[j]),
                         16'(trials[overlap].log_ratio[j]), 12'(trials[overlap].weight[j])});
    words.push_back({1'b0, 1'b1, 44'd0});
    result = fit_period(words);

    for (int overlap = 0; overlap < 8; overlap++) begin
      longint unwrapped[OVERLAP_BINS];
      longint gains[OVERLAP_BINS];
      real phase_start;
      real phase_slope;
      real gain_start;
      real gain_slope;
      real prior_phase_start;
      real prior_phase_slope;
      real prior_gain_start;
      real prior_gain_slope;
      unwrap(trials[overlap], unwrapped);
      foreach (gains[j])
        gains[j] = trials[overlap].log_ratio[j];
      line_fit(unwrapped, trials[overlap].weight, phase_start, phase_slope);
      line_fit(gains, trials[overlap].weight, gain_start, gain_slope);
      prior_fit(unwrapped, trials[overlap].weight, prior_phase_start, prior_phase_slope);
      prior_fit(gains, trials[overlap].weight, prior_gain_start, prior_gain_slope);
      compare(worst, result, overlap, first + overlap, trials[overlap].shape, phase_start, phase_slope, gain_start);
      compare(worst_prior, result, overlap, first + overlap, trials[overlap].shape, prior_phase_start,
              prior_phase_slope, prior_gain_start);

      // one trial in full
      if (first + overlap == shown) begin
        $display("trial %0d: %s", shown, trials[overlap].shape);
        for (int j = 0; j < OVERLAP_BINS; j++)
          $display("  bin %2d: phase %6d unwrapped %8d, log gain %6d, u %4d", j, trials[overlap].phase[j],
                   unwrapped[j], trials[overlap].log_ratio[j], trials[overlap].weight[j]);
        $display("  phase %0d against %.4f, delay %0d against %.4f, gain %0d against %.4f",
                 result.phase[overlap], phase_start, result.delay[overlap], phase_slope, result.gain[overlap],
                 gain_start);
        $display("  with the prior: phase %.4f, delay %.4f, gain %.4f", prior_phase_start, prior_phase_slope,
                 prior_gain_start);
      end
    end
  endfunction

  // reciprocal seed and its refinement for every mantissa of d in [1, 2)
  function automatic int check_reciprocal(real bound_seed);
    real worst_seed;
    real low_seed;
    real high_seed;
    real worst_refined;
    int low_mantissa;
    int high_mantissa;
    int refined_mantissa;

    low_seed = 1.0;
    high_seed = -1.0;
    worst_refined = 0.0;
    for (int mantissa = 0; mantissa < (1 << 23); mantissa++) begin
      logic [31:0] d;
      logic [31:0] r0;
      logic [31:0] e;
      logic [31:0] r;
      real seed_error;
      real refined_error;
      d = {1'b0, 8'd127, 23'(mantissa)};
      r0 = seed(d);

      // exact products: 24 by 8 and 24 by 24 significant bits
      seed_error = 1.0 - to_real(d) * to_real(r0);
      e = fma(negate(d), r0, FP_ONE);
      e = fma(e, e, e);
      r = fma(r0, e, r0);
      refined_error = 1.0 - to_real(d) * to_real(r);
      if (seed_error < low_seed) begin
        low_seed = seed_error;
        low_mantissa = mantissa;
      end
      if (seed_error > high_seed) begin
        high_seed = seed_error;
        high_mantissa = mantissa;
      end
      if ((refined_error < 0 ? -refined_error : refined_error) > worst_refined) begin
        worst_refined = refined_error < 0 ? -refined_error : refined_error;
        refined_mantissa = mantissa;
      end
      if (mantissa % (1 << 20) == (1 << 20) - 1) begin
        $display("  %0d mantissas: seed error %.6f to %.6f, refined %.3e", mantissa + 1, low_seed, high_seed,
                 worst_refined);
        $fflush();
      end
    end

    worst_seed = -low_seed > high_seed ? -low_seed : high_seed;
    $display("== reciprocal: 8388608 mantissas of d in [1, 2)");
    $display("seed error 1 - d r0 from %.6f (d = 1 + %0d/2^23, index %0d) to %.6f (d = 1 + %0d/2^23, index %0d)",
             low_seed, low_mantissa, low_mantissa >> 16, high_seed, high_mantissa, high_mantissa >> 16);
    $display("worst |1 - d r0| %.6f = 2^%.3f, its cube %.3e", worst_seed, $ln(worst_seed) / $ln(2.0),
             worst_seed * worst_seed * worst_seed);
    $display("worst |1 - d r| after steps 7 to 9 in FP32 %.3e = 2^%.3f (d = 1 + %0d/2^23)", worst_refined,
             $ln(worst_refined) / $ln(2.0), refined_mantissa);
    if (bound_seed > 0.0 && worst_seed > bound_seed) begin
      $display("ACCURACY FAIL: seed error %.6f above the bound of %.6f", worst_seed, bound_seed);
      return 1;
    end
    return 0;
  endfunction

  function automatic string result_name(int n);
    case (n)
      PHASE: return "phase";
      DELAY: return "delay";
      default: return "gain";
    endcase
  endfunction

  // one case over its trials, giving the number of bounds exceeded
  function automatic int measure(longint seed);
    longint trials;
    longint shown;
    longint periods;
    string detail;
    string phases;
    real bounds[RESULTS];
    bit bounded[RESULTS];
    int failures;

    // case and its defaults
    if (!$value$plusargs("case=%s", case_name))
      case_name = "spread";
    random_phases = case_name == "random" || case_name == "weak";
    weighted = case_name == "weak" ? 7 : OVERLAP_BINS;
    weight_low = case_name == "random" ? 154 : (case_name == "weak" || case_name == "line" ? 1 : 1024);
    weight_high = case_name == "random" ? 174 : (case_name == "weak" ? 255 : (case_name == "line" ? 1 : 2048));
    spread = case_name == "spread" ? 1000.0 : 0.0;
    slope_limit = 8000;
    if ($value$plusargs("phases=%s", phases))
      random_phases = phases == "random";
    void'($value$plusargs("weighted=%d", weighted));
    void'($value$plusargs("weight_low=%d", weight_low));
    void'($value$plusargs("weight_high=%d", weight_high));
    void'($value$plusargs("spread=%f", spread));
    void'($value$plusargs("slope=%d", slope_limit));
    if (case_name != "random" && case_name != "weak" && case_name != "line" && case_name != "spread")
      $fatal(1, "solver accuracy: unknown case %s", case_name);
    if (!$value$plusargs("trials=%d", trials))
      trials = 8000;
    if (!$value$plusargs("trial=%d", shown))
      shown = -1;
    bounded[PHASE] = $value$plusargs("bound_phase=%f", bounds[PHASE]);
    bounded[DELAY] = $value$plusargs("bound_delay=%f", bounds[DELAY]);
    bounded[GAIN] = $value$plusargs("bound_gain=%f", bounds[GAIN]);
    foreach (worst[n]) begin
      worst[n] = '{error: -1.0, trial: -1, shape: "", value: 0, exact: 0.0};
      worst_prior[n] = '{error: -1.0, trial: -1, shape: "", value: 0, exact: 0.0};
    end
    periods = shown >= 0 ? 1 : (trials + 7) / 8;
    detail = random_phases ? "random phases"
                           : $sformatf("lines up to %0d per bin, spread %.0f", slope_limit, spread);
    $display("== solver accuracy: LANES %0d, %0d bins, case %s: %s, %0d bins with u %0d to %0d", LANES,
             OVERLAP_BINS, case_name, detail, weighted < OVERLAP_BINS ? weighted : OVERLAP_BINS, weight_low,
             weight_high);
    $display("== %0d trials, seed %0d", shown >= 0 ? 1 : 8 * periods, seed);

    // eight trials per period
    for (longint period = 0; period < periods; period++) begin
      run_period(seed, shown >= 0 ? shown - shown % 8 : 8 * period, shown);
      if (shown < 0 && (period + 1) % (periods / 10 > 0 ? periods / 10 : 1) == 0) begin
        $display("  %0d trials: worst phase %.3f, delay %.3f, gain %.3f units", 8 * (period + 1), worst[PHASE].error,
                 worst[DELAY].error, worst[GAIN].error);
        $fflush();
      end
    end

    // report
    $display("== against the fit in double precision with the solver's prior and its first-order correction");
    for (int n = 0; n < RESULTS; n++)
      $display("  %-5s %.3f units at trial %0d: result %0d, fit %.4f", result_name(n), worst_prior[n].error,
               worst_prior[n].trial, worst_prior[n].value, worst_prior[n].exact);
    $display("== against the weighted least-squares fit in double precision");
    failures = 0;
    for (int n = 0; n < RESULTS; n++) begin
      $display("worst %-5s %.3f units at trial %0d (%s): result %0d, fit %.4f", result_name(n), worst[n].error,
               worst[n].trial, worst[n].shape, worst[n].value, worst[n].exact);
      if (bounded[n] && worst[n].error > bounds[n]) begin
        $display("ACCURACY FAIL: worst %s %.3f units above the bound of %.3f units", result_name(n), worst[n].error,
                 bounds[n]);
        failures++;
      end else if (bounded[n]) begin
        $display("  %s within the bound of %.3f units", result_name(n), bounds[n]);
      end
    end
    return failures;
  endfunction

  initial begin
    longint seed;
    string check;
    real bound_seed;
    int failures;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("check=%s", check) && check == "reciprocal") begin
      if (!$value$plusargs("bound_seed=%f", bound_seed))
        bound_seed = 0.0;
      $display("== reciprocal seed: every mantissa, LANES %0d", LANES);
      failures = check_reciprocal(bound_seed);
    end else begin
      failures = measure(seed);
    end
    if (failures != 0)
      $fatal(1, "solver accuracy: %0d bounds exceeded", failures);
    $display("ACCURACY PASS");
    $finish;
  end

endmodule
