# Fill after routing, decaps first

# Fill cells carry only the supply rails, so they go in after routing.
# The placer fills each gap with the widest masters that fit, whatever their
# order in the list, and keeps to the flavour of the cell left of the gap, so
# decaps of all three flavours take every gap of 0.216 um or more.
proc place_fill {stage} {
  set masters {}
  foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend masters ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $masters
  check_placement -verbose
  global_connect

  # Count and area by kind
  set counts [dict create decap 0 filler 0]
  set areas [dict create decap 0.0 filler 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $masters} continue
    set kind [expr {[string match DECAP* [$master getName]] ? "decap" : "filler"}]
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] \
      + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts [format "%s decap_cells %d area_um2 %.1f filler_cells %d area_um2 %.1f" $stage \
    [dict get $counts decap] [dict get $areas decap] [dict get $counts filler] [dict get $areas filler]]
}
