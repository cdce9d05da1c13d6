# Band aligner sign-off, release 2.1: the five-lane derivative with the GOOD_FRAMES and dropped-fit mends, on a new layout
include = ["signoff/band_aligner_l5.limits.toml", "signoff/band_aligner.common.toml"]
design = "build/2_1/src/design.json"

# the mode constraints
[vars]
constraints = "constraints"

[files]
synth = "build/2_1/results/1_synth.v"
odb = "build/2_1/results/final.odb"
gds = "build/2_1/results/final.gds"
