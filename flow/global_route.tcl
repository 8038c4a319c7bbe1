# Global route, repair with its parasitics, antenna check

set corners {slow fast}
set input 4_5_cts.odb
source flow/open.tcl
source flow/settings.tcl
source flow/stage_report.tcl

set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Reserved M7 tracks
# The floorplan's obstructions must still cover one track in three, or the
# router would take the top level's tracks.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer $reserved_layer]
set tracks [llength [[$block findTrackGrid $m7] getGridX]]
set obstructions 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    incr obstructions
  }
}
set expected [expr {($tracks - $reserved_first + $reserved_every - 1) / $reserved_every}]
puts "global_route reserved_m7_obstructions $obstructions of $expected expected"
if {$obstructions != $expected} {
  error "global_route: $obstructions reserved M7 obstructions, expected $expected"
}

# Route
# The platform's adjustment of a quarter of each layer's capacity.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $build/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_stage "global_route before repair"

# Repair with routed parasitics
# Each repair is followed by legalization and a reroute of the nets it
# touched.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 15
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair_timing.rpt

# Antennas
# The ASAP7 technology LEF has no antenna rules, so the check is expected to
# report nothing and no diodes are inserted.
check_antennas -report_file $build/antennas.rpt

estimate_parasitics -global_routing
report_stage "global_route"
check_placement -verbose

# Supplies of the repair buffers
global_connect

write_db $build/5_1_global_route.odb
