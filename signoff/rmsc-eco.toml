# Sign-off configuration of release 1.3, the metal-only ECO on release 1.2
include = ["signoff/rmsc.limits.toml", "signoff/rmsc.common.toml"]
design = "$build/src/design.json"
patience = 4

[vars]
build = "build/rmsc-eco"
base = "build/rmsc"

# The synthesis of the patched RTL with the frozen settings, so that equiv
# proves the ECO netlist against the new RTL.
[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Release 1.2's routed database is the start. The ECO changes wires and vias
# on M1 to M5 only.
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.3 is a metal-only ECO on release 1.2's base layers, and M6 to M9 carry the level above's reserved tracks and the grid"

# The FRAME_START bit of the status bundle crosses like the other three
# events. The clock-to-clock constraints of the status crossing already
# cover it, so it needs no constraint of its own.
[[crossing]]
scheme = "qualified"
from = ["spare_036_sdfh_1"]
to = ["spare_024_sdfh_0"]
reason = "FRAME_START bit of the status bundle, held from the request until the acknowledge returns; captured only while the synchronized request is high, on the status register's gated leaf"

# Base layers
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# The ECO stage's start check, seen to fail on a wrong digest
[[fault]]
name = "eco_start_digest"
patch = "tests/faults/eco_start_digest.patch"
command = "make --no-print-directory eco-start-check"
says = "differs from release 1.2"
needs = ["build/rmsc/6_final.odb"]

# The final layout check, seen to fail on a wrong digest
[[fault]]
name = "eco_final_digest"
patch = "tests/faults/eco_final_digest.patch"
command = "make --no-print-directory eco-final-check"
says = "differs from release 1.3"
needs = ["build/rmsc-eco/6_final.odb"]
