# Sign-off configuration of the remosaic engine
include = ["signoff/rmsc.limits.toml", "signoff/rmsc.common.toml"]
design = "design.json"
patience = 4

# The build folder can be moved, for a trial run on another copy of the flow
[vars]
build = "build/rmsc"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"
