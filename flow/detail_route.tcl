# Detailed route, fill and supply connections

set input 5_1_global_route.odb
source flow/open.tcl
source flow/settings.tcl

if {![grt::have_routes]} {
  error "detail_route: $input has no global routes"
}

# Route
# The thread count is pinned by the session's -threads, so a run gives the
# same wires on any machine load.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $build/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

set markers 0
set report [open $build/5_route_drc.rpt r]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "detail_route drc_markers $markers"

# Fill and supplies
source flow/fill.tcl
place_fill detail_route

write_db $build/5_route.odb
puts "detail_route done, $markers markers"
