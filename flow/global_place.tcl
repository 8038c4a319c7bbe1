# Global placement, timing-driven

set input 3_scan.odb
source flow/open.tcl
source flow/settings.tcl

# The scan inputs stay open until the chains are stitched, so the set-up
# check waits for the next stage.
read_constraints constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

# Supplies of the buffers that timing-driven placement keeps
global_connect

write_db $build/4_1_global_place.odb
