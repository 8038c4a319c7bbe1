# Sign-off configuration of the remosaic engine
include = "signoff/rmsc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rmsc/1_synth.v"
odb = "build/rmsc/6_final.odb"
gds = "build/rmsc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Scan is stitched in layout, so the synthesized netlist and the RTL have no chains.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement"

[power]
workload = "test=workload"
