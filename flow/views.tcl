# Hand-off views: the abstract, the constraints of a mode, or a timing model

set view $::env(VIEW)
if {![regexp {^(abstract|func|shift)(?:_(ss|tt|ff))?$} $view -> mode process] || ($mode eq "abstract" && $process ne "")} {
  error "views: unknown view $view"
}
set process_corners {ss slow tt typ ff fast}
if {$mode eq "abstract"} {
  set corners {slow}
} elseif {$process eq ""} {
  set corners {slow typ fast}
} else {
  set corners [list [dict get $process_corners $process]]
}

set input 6_final.odb
source flow/open.tcl
source flow/settings.tcl

set views $build/views
file mkdir $views

if {$mode eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $build/rmsc_bloated.lef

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

  set file [open $build/rmsc_bloated.lef r]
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

if {$process eq ""} {
  # Constraints of the mode
  # The committed SDC takes its port budgets from the sign-off helper's
  # at_mean_arrival, which the top level does not have. Each call is replaced
  # by the register that it picks on the final layout with SS, TT and FF
  # loaded, and the clocks are propagated as the helper propagates them.
  foreach corner $corners {
    read_spef -corner $corner $build/6_final_$corner.spef
  }
  set ::clock_tree_built 1
  read_constraints constraints/$mode.sdc

  set file [open constraints/$mode.sdc r]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set text [lindex $lines 0]
  append text "\n# Written by the views stage from constraints/$mode.sdc on the final layout."
  append text "\n# Each at_mean_arrival of the sign-off helper is replaced by the register"
  append text "\n# that it picks with SS, TT and FF loaded, where sign-off picks one at each"
  append text "\n# corner alone. The file needs no helper, and its reference pins are the"
  append text "\n# block's own registers, so it goes with the final netlist.\n"
  set resolved 0
  foreach line [lrange $lines 1 end] {
    if {[string match "source /opt/signoff/*" $line]} continue
    while {[regexp {\[at_mean_arrival (\S+)\]} $line call clock]} {
      lassign [at_mean_arrival $clock] - name - pin
      if {$pin eq ""} {
        error "views: $clock has no propagated arrival on the final layout"
      }
      set words "\[list -clock $name -reference_pin \[get_pins {[get_full_name $pin]}\]\]"
      set line [string map [list $call $words] $line]
      set resolved 1
    }
    if {![string match "#*" [string trim $line]] && [regexp {mean_(clock_)?arrival|clock_arrival|/opt/signoff} $line word]} {
      error "views: $word left in the constraints of $mode"
    }
    append text $line\n
  }
  if {$resolved} {
    append text "\n# Clocks through the built tree, as the helper sets them\n"
    append text "set_propagated_clock \[all_clocks\]\n"
  }
  regsub -all {\n{3,}} $text "\n\n" text
  set file [open $views/rmsc_$mode.sdc w]
  puts -nonewline $file $text
  close $file
  puts "views constraints $mode written"
  exit
}

# Timing model
# The model is written from the mode's constraints view without
# set_driving_cell, since the clock port's driving cell would otherwise be
# counted into every arc. Reading the view in this session also shows that it
# stands without the helper.
set input_file [open $views/rmsc_$mode.sdc r]
set output_file [open $build/views_$view.sdc w]
while {[gets $input_file line] >= 0} {
  if {![string match "set_driving_cell *" $line]} {
    puts $output_file $line
  }
}
close $input_file
close $output_file

set corner [lindex $corners 0]
read_constraints $build/views_$view.sdc
read_spef -corner $corner $build/6_final_$corner.spef
write_timing_model -library_name rmsc_$view -cell_name rmsc $views/rmsc_$view.lib
puts "views liberty $view written"
