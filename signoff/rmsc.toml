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

# Runs of the same bench for the resets and frame starts of the crossings,
# the pixel input and the AXI port. The design's bench holds twelve runs at
# most, so they are listed here.
[[extra_bench]]
top = "rmsc_tb"
files = ["tb/rmsc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=config_reset", "+test=status_reset", "+test=enable_capture", "+test=rready_reset", "+test=arvalid_reset"]
