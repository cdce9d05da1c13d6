# Band aligner sign-off, release 1.2: release 1.1 with the GOOD_FRAMES and dropped-fit mends, on a new layout
include = ["signoff/band_aligner.limits.toml", "signoff/band_aligner.common.toml"]
design = "build/1_2/src/design.json"

# the mode constraints
[vars]
constraints = "constraints"

[files]
synth = "build/1_2/results/1_synth.v"
odb = "build/1_2/results/final.odb"
gds = "build/1_2/results/final.gds"

# The divisor loads hyperbolic_x >>> 1 and nothing else, so its bit 31 always equals bit 30, and the
# 1.0 synthesis script drops it as a sign extension (wreduce). The RTL's flop has no partner in the
# netlist, and the linear pass's y registers that it feeds are judged by the random runs.
[[retimed]]
registers = ["u_converter.u_linear.divisor[31]"]
reason = "bit 31 of the divisor repeats bit 30, and synthesis keeps one flop for both"
