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

# Fill
# Fill cells carry only the supply rails, so they go in after routing.
# The placer fills each gap with the widest masters that fit, whatever their
# order in the list, and keeps to the flavour of the cell left of the gap, so
# decaps of all three flavours take every gap of 0.216 um or more.
set fill_masters {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose

set decap_cells 0
set decap_area 0.0
set filler_cells 0
set filler_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $fill_masters} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match DECAP* [$master getName]]} {
    incr decap_cells
    set decap_area [expr {$decap_area + $area}]
  } else {
    incr filler_cells
    set filler_area [expr {$filler_area + $area}]
  }
}
puts [format "detail_route decap_cells %d area_um2 %.1f filler_cells %d area_um2 %.1f" \
  $decap_cells $decap_area $filler_cells $filler_area]

# Supplies of the fill cells
global_connect

write_db $build/5_route.odb
puts "detail_route done, $markers markers"
