# Hand-off views: the abstract, or the timing model at one corner

set view $::env(VIEW)
set corners [expr {$view eq "abstract" ? {slow} : [list $view]}]
set input 6_final.odb
source flow/open.tcl
source flow/settings.tcl

set views $build/views
file mkdir $views

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/rmsc_bloated.lef

  # Reserved M7 tracks
  # The bloated abstract covers all of M7. Its M7 obstruction is replaced by
  # strips between the reserved tracks, each ending one spacing short of a
  # reserved wire, so the top level can route every reserved track over the
  # block's full height while the block's own M7 wires and via stacks stay
  # covered.
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  set clearance [ord::dbu_to_microns [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]]
  set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
  set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set xs [[$block findTrackGrid $layer] getGridX]
  set left 0.0
  set strips {}
  for {set i $reserved_first} {$i < [llength $xs]} {incr i $reserved_every} {
    set x [ord::dbu_to_microns [lindex $xs $i]]
    if {$x - $clearance > $left} {
      lappend strips [format "     RECT  %.3f 0 %.3f %.3f ;" $left [expr {$x - $clearance}] $height]
    }
    set left [expr {$x + $clearance}]
  }
  if {$left < $width} {
    lappend strips [format "     RECT  %.3f 0 %.3f %.3f ;" $left $width $height]
  }

  set file [open $views/rmsc_bloated.lef r]
  set text [read $file]
  close $file
  set pattern "(\n    LAYER $reserved_layer ;\n)\[^\n\]*RECT\[^\n\]*\n"
  if {[regsub $pattern $text "\\1[join $strips \n]\n" text] != 1} {
    error "views: no single $reserved_layer obstruction in the bloated abstract"
  }
  set file [open $views/rmsc.lef w]
  puts -nonewline $file $text
  close $file
  puts "views abstract $reserved_layer strips [llength $strips]"
  exit
}

# Timing model
# The model is written from a copy of the SDC without set_driving_cell, since
# the clock port's driving cell would otherwise be counted into every arc.
set input_file [open constraints/func.sdc r]
set output_file [open $views/rmsc_views.sdc w]
while {[gets $input_file line] >= 0} {
  if {![string match "set_driving_cell *" $line]} {
    puts $output_file $line
  }
}
close $input_file
close $output_file

set ::clock_tree_built 1
read_constraints $views/rmsc_views.sdc
read_spef -corner $view $build/6_final_$view.spef
write_timing_model -library_name rmsc_$view -cell_name rmsc $views/rmsc_$view.lib
puts "views liberty $view written"
