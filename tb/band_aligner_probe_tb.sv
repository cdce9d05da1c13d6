// Testbench with probes on the fit FIFO and the saturation counter

module band_aligner_probe_tb;

  band_aligner_tb bench ();

  int written = -1;
  int taken = -1;

  // number the words of each period as the FIFO takes them from the converter
  always @(posedge bench.dut.clk_spec_gated)
    if (bench.dut.u_fit_fifo.write_enable) begin
      written = bench.dut.u_fit_fifo.write_data[45] ? 0 : written + 1;
      bench.probe_written = written;
      if ($test$plusargs("probe_trace") && (written == 0 || bench.dut.u_fit_fifo.write_data[44]))
        $display("[%0t] probe: word %0d written, 0x%012h", $time, written, bench.dut.u_fit_fifo.write_data);
    end

  // and as the solver takes them from the FIFO
  always @(posedge bench.dut.clk_fit_gated)
    if (bench.dut.u_fit_fifo.read_valid && bench.dut.u_fit_fifo.read_ready) begin
      taken = bench.dut.u_fit_fifo.read_data[45] ? 0 : taken + 1;
      bench.probe_taken = taken;
      if ($test$plusargs("probe_trace") && (taken == 0 || bench.dut.u_fit_fifo.read_data[44]))
        $display("[%0t] probe: word %0d taken, 0x%012h", $time, taken, bench.dut.u_fit_fifo.read_data);
    end

  // load the saturated-beat counter between clk_spec edges when the bench asks
  always @(negedge bench.clk_spec)
    if (bench.probe_load_saturations) begin
      $display("[%0t] probe: saturated_beats 0x%08h loaded with 0x%08h", $time,
               bench.dut.u_bank_control.saturated_beats, bench.probe_saturations);
      bench.dut.u_bank_control.saturated_beats <= bench.probe_saturations;
      bench.probe_load_saturations <= 0;
    end

  initial
    bench.probe_attached = 1;

endmodule
