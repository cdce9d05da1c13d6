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
