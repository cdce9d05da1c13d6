# Overlap-band delay and phase aligner, five-lane derivative, flat block in ASAP7.
# Targets: SS 0.63 V 100 C with 5% OCV for setup, hold also at FF, every mode.
kind = "block"
kit = "asap7"

# Planned size, as a ceiling at twice the estimate. The estimate of 50,000 placed cells was
# corrected at LANES 4 to the first synthesis's 126,000 cells; at LANES 5 the estimate is the
# first synthesis's 144,194 cells.
cells = 288388

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# Macro power assumed for the static drop analysis.
[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_32x46 = 1.0

# Clocks: setup uncertainty is 3% of each period, hold uncertainty 10 ps.
[[timing.clock]]
name = ["clk_spec"]
modes = ["func", "capture"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.0267]

[[timing.clock]]
name = ["clk_fit"]
modes = ["func", "capture"]
period_ns = 1.1111
uncertainty_ns = [0.010, 0.0334]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Bin lanes from the channelizer, on clk_spec.
[[timing.port]]
name = ["bin_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.355]

# Trim bus to the fractional-delay filters and mixers, on clk_spec.
[[timing.port]]
name = ["trim_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.400]

# APB4 control port; pclk in functional mode, scan_clk in capture.
[[timing.port]]
name = ["apb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan data at the tester's 100 MHz.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, clocks included.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained throughput: one bin pair per lane per clk_spec cycle, five lanes.
[[goal]]
figure = "bench_bins_per_cycle"
min = 5.0

# Outline: 52% starting utilization of the first synthesis at LANES 5, 16,900.8 um2 of cells and
# 5,720.1 um2 of macros (core 170.424 x 255.420 um, die 174.744 x 259.740 um, 45,388 um2),
# long edges west and east at about 3:2.
[[goal]]
figure = "die_area_um2"
max = 45400

[[goal]]
figure = "outline_aspect"
value = "die_height_um / die_width_um"
min = 1.4
max = 1.6
