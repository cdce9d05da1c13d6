diff -ruN a/tb/band_aligner_probe_tb.sv b/tb/band_aligner_probe_tb.sv
--- a/tb/band_aligner_probe_tb.sv
+++ b/tb/band_aligner_probe_tb.sv
@@ -1,4 +1,4 @@
-// Testbench with probes on the fit FIFO and the saturation counter
+// Testbench with probes on the fit FIFO and the status counters
 
 module band_aligner_probe_tb;
 
@@ -25,15 +25,36 @@
         $display("[%0t] probe: word %0d taken, 0x%012h", $time, taken, bench.dut.u_fit_fifo.read_data);
     end
 
-  // load the saturated-beat counter between clk_spec edges when the bench asks
+  // load a counter of the clk_spec status window between clk_spec edges when the bench asks
   always @(negedge bench.clk_spec)
-    if (bench.probe_load_saturations) begin
-      $display("[%0t] probe: saturated_beats 0x%08h loaded with 0x%08h", $time,
-               bench.dut.u_bank_control.saturated_beats, bench.probe_saturations);
-      bench.dut.u_bank_control.saturated_beats <= bench.probe_saturations;
-      bench.probe_load_saturations <= 0;
+    if (bench.probe_load_word >= 0) begin
+      case (bench.probe_load_word)
+        0: begin
+          show_load("periods_completed", bench.dut.u_bank_control.periods_completed);
+          bench.dut.u_bank_control.periods_completed <= bench.probe_load_value;
+        end
+        1: begin
+          show_load("periods_restarted", bench.dut.u_bank_control.periods_restarted);
+          bench.dut.u_bank_control.periods_restarted <= bench.probe_load_value;
+        end
+        5: begin
+          show_load("error_events", bench.dut.u_bank_control.error_events);
+          bench.dut.u_bank_control.error_events <= bench.probe_load_value;
+        end
+        6: begin
+          show_load("saturated_beats", bench.dut.u_bank_control.saturated_beats);
+          bench.dut.u_bank_control.saturated_beats <= bench.probe_load_value;
+        end
+        default:
+          bench.fail($sformatf("probe: no counter at status word %0d", bench.probe_load_word));
+      endcase
+      bench.probe_load_word <= -1;
     end
 
+  function automatic void show_load(string name, logic [31:0] value);
+    $display("[%0t] probe: %s 0x%08h loaded with 0x%08h", $time, name, value, bench.probe_load_value);
+  endfunction
+
   initial
     bench.probe_attached = 1;
 
diff -ruN a/tb/band_aligner_tests.svh b/tb/band_aligner_tests.svh
--- a/tb/band_aligner_tests.svh
+++ b/tb/band_aligner_tests.svh
@@ -839,9 +839,15 @@
     watch_sets = 0;
   endtask
 
-  // SATURATIONS value that the probe wrapper loads into the counter when the request is set
-  logic [31:0] probe_saturations = '0;
-  bit          probe_load_saturations = 0;
+  // counter of the clk_spec status window, by word index, that the probe wrapper loads when asked
+  int          probe_load_word = -1;
+  logic [31:0] probe_load_value = '0;
+
+  task automatic probe_load(int index, logic [31:0] value);
+    probe_load_value = value;
+    probe_load_word = index;
+    wait (probe_load_word < 0);
+  endtask
 
   // SATURATIONS counting across bit 30, from a count loaded by the probe wrapper
   task automatic test_saturated_high();
@@ -864,9 +870,7 @@
     // Load the count just below 2^30, because even with all four lanes saturating in every cycle the
     // count would take 2^28 clk_spec cycles (0.24 s of simulated time) to get there.
     start_count = 32'h3FFF_FF00;
-    probe_saturations = start_count;
-    probe_load_saturations = 1;
-    wait (!probe_load_saturations);
+    probe_load(6, start_count);
     apb_read(12'h118, value);
     $display("[%0t] SATURATIONS 0x%08h after the load", $time, value);
     check(value == start_count, $sformatf("SATURATIONS 0x%08h after the load of 0x%08h", value, start_count));
@@ -903,6 +907,245 @@
     polling = 1;
   endtask
 
+  //--------------------------------------------------------------------------------------------------------
+  // status counters at the top of 32 bits
+  //--------------------------------------------------------------------------------------------------------
+
+  function automatic string counter_name(int index);
+    case (index)
+      0: return "PERIODS";
+      1: return "RESTARTS";
+      5: return "LANE_ERRORS";
+      6: return "SATURATIONS";
+      default: return $sformatf("status word %0d", index);
+    endcase
+  endfunction
+
+  // load a counter in the design and in the model, while the model has no cycle left to resolve
+  task automatic load_counter(int index, logic [31:0] value);
+    logic [31:0] seen;
+    lanes_model.advance();
+    check(lanes_model.pending.size() == 0, $sformatf("model holds %0d unresolved cycles at the load of %s",
+                                                    lanes_model.pending.size(), counter_name(index)));
+    probe_load(index, value);
+    lanes_model.load_counter(index, value);
+    apb_read(12'h100 + 12'(4 * index), seen);
+    $display("[%0t] %s 0x%08h after the load of 0x%08h", $time, counter_name(index), seen, value);
+    check(seen == value, $sformatf("%s 0x%08h after the load of 0x%08h", counter_name(index), seen, value));
+  endtask
+
+  // read LANE_ERRORS or SATURATIONS while traffic runs, which must stay at the top
+  task automatic expect_top(int index, string when);
+    logic [31:0] value;
+    apb_read(12'h100 + 12'(4 * index), value);
+    $display("[%0t] %s 0x%08h %s, expected 0xffffffff", $time, counter_name(index), value, when);
+    check(value == 32'hFFFF_FFFF, $sformatf("%s 0x%08h %s, expected 0xffffffff", counter_name(index), value, when));
+  endtask
+
+  // Compare LANE_ERRORS or SATURATIONS with the model once traffic has stopped. The model keeps the full
+  // sum, so the line shows what a wrapping counter would read.
+  task automatic expect_count(int index, logic [31:0] start_count, string when);
+    logic [31:0] value;
+    logic [31:0] expected_count;
+    longint sum;
+    int carry;
+    lanes_model.advance();
+    sum = index == 5 ? lanes_model.lane_errors : lanes_model.saturations;
+    carry = index == 5 ? lanes_model.lane_error_carry : lanes_model.saturation_carry;
+    expected_count = lanes_model.status_word(index);
+    apb_read(12'h100 + 12'(4 * index), value);
+    $display("[%0t] %s 0x%08h %s, %0d events from 0x%08h, expected 0x%08h (0x%08h if it wrapped)", $time,
+             counter_name(index), value, when, sum - longint'(start_count), start_count, expected_count, 32'(sum));
+    check(value == expected_count, $sformatf("%s 0x%08h %s, expected 0x%08h", counter_name(index), value, when,
+                                             expected_count));
+    if (sum > COUNT_TOP) begin
+      $display("[%0t] %s passed the top with a step of %0d events in one cycle of the model", $time,
+               counter_name(index), carry);
+      check(carry > 1, $sformatf("%s passed the top with a step of %0d", counter_name(index), carry));
+    end
+  endtask
+
+  // rst_spec_n alone at its minimum length, then the counter must read zero
+  task automatic spec_reset_clears(int index);
+    logic [31:0] value;
+    reset_pulse(1, minimum_length(1), 1);
+    access_after_reset(1);
+    reset_settle(1);
+    apb_read(12'h100 + 12'(4 * index), value);
+    $display("[%0t] %s 0x%08h after rst_spec_n of %0.1f ns, expected 0x00000000", $time, counter_name(index), value,
+             minimum_length(1));
+    check(value == 0, $sformatf("%s 0x%08h after rst_spec_n, expected 0x00000000", counter_name(index), value));
+  endtask
+
+  // repeated indices on every lane in one beat, and short frames on lanes 1 to 3 that end in one cycle
+  function automatic void add_lane_error_burst(int frame);
+    for (int lane = 0; lane < LANES; lane++)
+      add_edit(frame, lane, 40, EDIT_BIN, order[lane][20]);
+    for (int lane = 1; lane < LANES; lane++)
+      add_edit(frame, lane, 127, EDIT_DROP, 0);
+  endfunction
+
+  // LANE_ERRORS carried past the top by several lanes at once, held there, and cleared by rst_spec_n
+  task automatic test_lane_errors_top();
+    logic [31:0] start_count;
+    int base;
+    int count;
+    int rounds;
+    if (!probe_attached) begin
+      fail("lane_errors_top needs the probe wrapper, which loads the LANE_ERRORS counter");
+      return;
+    end
+    random_errors(30.0, 2000.0, 200.0);
+    configure_fit(1024, 512, 16, 256, 256, 256);
+    configure_spec(1, 4, 1, 0);
+
+    // The four repeated indices take the count to 0xFFFFFFFE, and the three short frames pass the top.
+    start_count = 32'hFFFF_FFFA;
+    load_counter(5, start_count);
+    polling = 1;
+    start_traffic();
+    base = frame_number + 2;
+    add_lane_error_burst(base);
+    wait_frame(base + 2);
+    stop_traffic_at_frame_end();
+    #(16000.0);
+    expect_count(5, start_count, "after the first burst");
+    check(lanes_model.lane_errors > COUNT_TOP, "lane errors of the first burst did not pass the top");
+    check_quiet_status();
+
+    // Misaligned markers on lanes 1 to 3 and another burst every eight frames, until three more periods
+    // have been fitted. The edits of past frames are dropped, because every beat searches them.
+    start_traffic();
+    for (int period = 1; period <= 3; period++) begin
+      count = results_compared;
+      rounds = 0;
+      while (results_compared == count && rounds < 40) begin
+        base = frame_number + 2;
+        for (int lane = 1; lane < LANES; lane++)
+          add_edit(base, lane, 0, EDIT_NO_START, 0);
+        add_lane_error_burst(base + 4);
+        wait_frame(base + 8);
+        edits.delete();
+        rounds++;
+      end
+      check(results_compared > count, $sformatf("no result in %0d frames of lane errors", 8 * rounds));
+      expect_top(5, $sformatf("after period %0d of further errors", period));
+    end
+    stop_traffic_at_frame_end();
+    #(16000.0);
+    expect_count(5, start_count, "after three periods of further errors");
+    check_quiet_status();
+
+    // cleared by rst_spec_n, then counting from zero
+    spec_reset_clears(5);
+    start_traffic();
+    base = frame_number + 2;
+    add_lane_error_burst(base);
+    wait_frame(base + 2);
+    stop_traffic_at_frame_end();
+    #(16000.0);
+    check(lanes_model.lane_errors > 0, "no lane error after rst_spec_n");
+    expect_count(5, 0, "after rst_spec_n and a burst");
+    check_quiet_status();
+  endtask
+
+  // SATURATIONS carried past the top by four lanes saturating in one beat, held there, and cleared by
+  // rst_spec_n
+  task automatic test_saturations_top();
+    logic [31:0] start_count;
+    int count;
+    if (!probe_attached) begin
+      fail("saturations_top needs the probe wrapper, which loads the SATURATIONS counter");
+      return;
+    end
+
+    // every lane saturates in each beat of the last frame of a k = 8 period at shift 0
+    constant_table(-2048);
+    configure_fit(1024, 512, 16, 256, 256, 256);
+    configure_spec(1, 8, 0, 0);
+
+    // 40 beats take the count to 0xFFFFFFFD, and the 41st passes the top.
+    start_count = 32'hFFFF_FFFF - 32'd4 * 40 - 32'd2;
+    load_counter(6, start_count);
+    polling = 1;
+    count = results_compared;
+    start_traffic();
+    wait_results(count + 1, 200000.0);
+    check(last_result.saturation == 1, "k 8 shift 0 at -2048 did not saturate");
+    stop_traffic_at_frame_end();
+    #(16000.0);
+    expect_count(6, start_count, "after a saturated period");
+    check(lanes_model.saturations > COUNT_TOP, "saturated beats of the first period did not pass the top");
+    check_quiet_status();
+
+    // three more saturated periods
+    start_traffic();
+    for (int period = 1; period <= 3; period++) begin
+      count = results_compared;
+      wait_results(count + 1, 200000.0);
+      check(last_result.saturation == 1, "k 8 shift 0 at -2048 did not saturate");
+      expect_top(6, $sformatf("after saturated period %0d at the top", period));
+    end
+    stop_traffic_at_frame_end();
+    #(16000.0);
+    expect_count(6, start_count, "after three more saturated periods");
+    check_quiet_status();
+
+    // cleared by rst_spec_n, then one saturated period from zero
+    spec_reset_clears(6);
+    count = results_compared;
+    start_traffic();
+    wait_results(count + 1, 200000.0);
+    check(last_result.saturation == 1, "k 8 shift 0 at -2048 did not saturate after rst_spec_n");
+    stop_traffic_at_frame_end();
+    #(16000.0);
+    check(lanes_model.saturations > 0, "no saturated beat after rst_spec_n");
+    expect_count(6, 0, "after rst_spec_n and a saturated period");
+    check_quiet_status();
+  endtask
+
+  // PERIODS and RESTARTS still wrap, from loads just below 2^32
+  task automatic test_counters_wrap();
+    logic [31:0] start_count[2];
+    logic [31:0] value;
+    real deadline;
+    int count;
+    if (!probe_attached) begin
+      fail("counters_wrap needs the probe wrapper, which loads PERIODS and RESTARTS");
+      return;
+    end
+
+    // updates from the results swap the set, and each swap restarts the open period
+    random_errors(30.0, 3000.0, 300.0);
+    configure_fit(1024, 512, 16, 40, 3000, 300);
+    configure_spec(1, 4, 1, 1);
+    start_count = '{32'hFFFF_FFFD, 32'hFFFF_FFFE};
+    for (int index = 0; index < 2; index++)
+      load_counter(index, start_count[index]);
+
+    // run until the model has both past zero
+    polling = 1;
+    start_traffic();
+    deadline = $realtime + 300000.0;
+    while ((lanes_model.periods < 1 || lanes_model.periods > 255 || lanes_model.restarts < 1
+            || lanes_model.restarts > 255) && $realtime < deadline) begin
+      count = results_compared;
+      wait_results(count + 1, 100000.0);
+    end
+    stop_traffic_at_frame_end();
+    #(16000.0);
+    lanes_model.advance();
+    for (int index = 0; index < 2; index++) begin
+      apb_read(12'h100 + 12'(4 * index), value);
+      $display("[%0t] %s 0x%08h, loaded with 0x%08h, expected 0x%08h", $time, counter_name(index), value,
+               start_count[index], lanes_model.status_word(index));
+      check(value == lanes_model.status_word(index) && value > 0 && value < 256,
+            $sformatf("%s 0x%08h, loaded with 0x%08h, expected 0x%08h", counter_name(index), value,
+                      start_count[index], lanes_model.status_word(index)));
+    end
+    check_quiet_status();
+  endtask
+
   // presetn and both resets together, sweeps over handshakes, APB errors
   task automatic test_reset_mix();
     logic [31:0] value;
@@ -1053,6 +1296,9 @@
       "reset_spec": test_reset_spec();
       "reset_fit": test_reset_fit();
       "saturated_high": test_saturated_high();
+      "lane_errors_top": test_lane_errors_top();
+      "saturations_top": test_saturations_top();
+      "counters_wrap": test_counters_wrap();
       "reset_mix": test_reset_mix();
       "lone_reset": test_lone_reset();
       "min_frames": test_min_frames();
diff -ruN a/tb/model/model_lane_pkg.sv b/tb/model/model_lane_pkg.sv
--- a/tb/model/model_lane_pkg.sv
+++ b/tb/model/model_lane_pkg.sv
@@ -4,6 +4,7 @@
   localparam int LANES = band_aligner_pkg::LANES_DEFAULT;
   localparam int BINS = 128;
   localparam int FRAME_LIMIT = 20'hFFFFF;
+  localparam longint COUNT_TOP = 64'hFFFF_FFFF;
 
   // one clk_spec edge of bin traffic as the lanes accept it
   typedef struct {
@@ -127,9 +128,13 @@
     int           generation;
     int           last_period;
     int           last_lane_flags;
+    longint       beats_accepted;
+
+    // LANE_ERRORS and SATURATIONS hold the full sums here and stop at COUNT_TOP in status_word
     longint       lane_errors;
     longint       saturations;
-    longint       beats_accepted;
+    int           lane_error_carry;
+    int           saturation_carry;
 
     // frozen periods for the converter
     period_t      ended[$];
@@ -177,6 +182,8 @@
       last_lane_flags = 0;
       lane_errors = 0;
       saturations = 0;
+      lane_error_carry = 0;
+      saturation_carry = 0;
       beats_accepted = 0;
       last_edge = -1;
     endfunction
@@ -317,6 +324,7 @@
       int decision;
       int previous_id;
       int events;
+      int saturated;
       bit frame_start[LANES];
       int bin_index[LANES];
 
@@ -373,6 +381,7 @@
       end
 
       events = 0;
+      saturated = 0;
       for (int lane = 0; lane < LANES; lane++) begin
         bit misaligned;
         bit short_frame;
@@ -480,7 +489,7 @@
             any_clamp |= clamped;
           end
           if (any_clamp) begin
-            saturations++;
+            saturated++;
             if (period_id != 0)
               flag_saturation[period_id] = 1;
           end
@@ -490,10 +499,33 @@
         while (history[lane].size() > 3)
           void'(history[lane].pop_front());
       end
-      lane_errors += events;
+      add_count(lane_errors, lane_error_carry, events);
+      add_count(saturations, saturation_carry, saturated);
       return 1;
     endfunction
 
+    // add one cycle's events and note the step that takes the count past the top
+    function void add_count(ref longint count, ref int carry, input int step);
+      if (count <= COUNT_TOP && count + step > COUNT_TOP)
+        carry = step;
+      count += step;
+    endfunction
+
+    function int saturated_count(longint count);
+      return count > COUNT_TOP ? int'(COUNT_TOP) : int'(count);
+    endfunction
+
+    // load a counter of the status window, as a probe inside the design does
+    function void load_counter(int index, logic [31:0] value);
+      case (index)
+        0: periods = value;
+        1: restarts = value;
+        5: lane_errors = longint'(value);
+        6: saturations = longint'(value);
+        default: failures.push_back($sformatf("no counter to load at status word %0d", index));
+      endcase
+    endfunction
+
     // status word as the clk_spec window should show it
     function int status_word(int index);
       case (index)
@@ -503,8 +535,8 @@
                   | (int'(settle_count > 0) << 27);
         3: return generation;
         4: return last_period;
-        5: return int'(lane_errors);
-        6: return int'(saturations);
+        5: return saturated_count(lane_errors);
+        6: return saturated_count(saturations);
         7: return open_lane_flags() | (last_lane_flags << 8);
         default: return 0;
       endcase
