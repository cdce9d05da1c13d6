# Band aligner sign-off settings shared by release 1.0 and the 1.1 ECO

# Runs at 50,000 cells and 17 macros take several times the stock time-outs.
patience = 3

# power window of the workload run, full load unless given on the command line
[vars]
power_from = "full_start_ns"
power_to = "full_end_ns"
power_workload = "test=workload"

# modes, the functional one first
[[mode]]
name = "func"
sdc = ["$constraints/band_aligner_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/band_aligner_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["$constraints/band_aligner_capture.sdc"]

# macros, with behavioural models of the pins as the Liberty and LEF give them
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# The last flop of each chain drives its scan output in every mode, but the tester reads scan_out only
# while shifting, where it is timed on scan_clk. The entry comes first, so that it takes these paths
# before the entries of the register file and the other domains.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func", "capture"]
reason = "scan outputs are strobed by the tester only in shift mode; in the functional mode and during the capture pulses their value is not used"

# reset ports
[[crossing]]
scheme = "reset"
from = ["rst_spec_n", "rst_fit_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset ports, each released through a two-stage reset synchronizer on the clock of every domain that uses it"

[[crossing]]
scheme = "reset"
from = ["rst_spec_n", "rst_fit_n", "presetn"]
modes = ["shift", "capture"]
reason = "the same reset synchronizers in test mode, where they are left out of the chains and have no bypass, so they keep their functional structure"

# configuration and status read handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.spec_config_request*", "u_regfile.fit_config_request*", "u_regfile.spec_read_request*", "u_regfile.fit_read_request*"]
reason = "request toggles of the configuration and status read handshakes, from pclk into a two-stage synchronizer on each fast domain's free clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_spec.acknowledge*", "u_config_fit.acknowledge*", "u_read_spec.acknowledge*", "u_read_fit.acknowledge*"]
reason = "acknowledge toggles of the configuration and status read handshakes, back into a two-stage synchronizer on pclk"

# trim set handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_trim_fit.shadow_request*", "u_trim_spec.shadow_acknowledge*"]
reason = "request toggle of the trim set from clk_fit and its acknowledge toggle from clk_spec, each into a two-stage synchronizer on the free clock"

# fit FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_fit_fifo.write_gray*", "u_fit_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers, one bit changing per step, each bit through a two-stage synchronizer into the other clock"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_trim_fit.current_band*"]
reason = "the 384-bit shadow set, held stable from request to acknowledge and loaded by clk_spec only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_trim_spec.generation*"]
reason = "the set generation, held with the acknowledge toggle and taken by clk_fit after the synchronized acknowledge, or after a lone clk_fit reset once the synchronized acknowledge equals the request, when no swap can change it"

[[crossing]]
scheme = "qualified"
from = ["u_read_spec.read_data*", "u_read_fit.read_data*"]
reason = "status words held in each fast domain's read register until the next request, taken by pclk after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.enable_reg", "u_regfile.period_log2[*]_reg", "u_regfile.shift[*]_reg", "u_regfile.settle_frames[*]_reg",
  "u_regfile.update_enable_reg", "u_regfile.coherence_min[*]_reg", "u_regfile.closure_max[*]_reg",
  "u_regfile.min_frames[*]_reg", "u_regfile.step_delay[*]_reg", "u_regfile.step_phase[*]_reg", "u_regfile.step_gain[*]_reg",
  "u_regfile.spec_read_address[*]_reg", "u_regfile.fit_read_address[*]_reg"]
reason = "configuration fields of both fast domains and the two status read addresses, held in pclk under a pending request and loaded by the fast domain after the synchronized request"

# APB inputs that the register file does not use
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb[3]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers are word aligned and at most 24 bits wide, and no register depends on the protection type, as the interface description states"

# scan chains and test enable
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops with scan flops, joins the clock gates' test pins to scan_en and stitches the chains after synthesis"

# Full-load power, over the window that the workload run marks. The idle window of the same run is
# measured with -D power_from=idle_start_ns -D power_to=idle_end_ns (make power_ratio).
[power]
workload = "$power_workload"
from_ns = "$power_from"
to_ns = "$power_to"
