# ECO route: the ECO session's changes on a fresh copy of the routed database

# The route pass applies the timing sessions' changes to the routed database.
# The detailed router also moves wires of nets that the ECO did not touch,
# which can take a hold path below the target again, so the fix pass buffers
# the endpoints that the route pass leaves below it and routes once more.
set pass $::env(ECO_PASS)
set corners {slow fast}
if {$pass eq "route"} {
  set input 5_route.odb
  set output 5_3_route.odb
  set change_file eco_changes.txt
  set prefix eco_hold
  set drc_report 5_3_route_drc.rpt
} elseif {$pass eq "fix"} {
  set input 5_3_route.odb
  set output 5_3_eco.odb
  set change_file eco_fix_changes.txt
  set prefix eco_fix
  set drc_report 5_3_eco_drc.rpt
} else {
  error "eco_route: unknown pass $pass"
}
source flow/open.tcl
source flow/settings.tcl
source flow/stage_report.tcl
source flow/route_checks.tcl

# Timing after the round
# Extraction drops the router's patches, so it follows the write. A round
# with no changes is timed as well. Only the functional constraints are
# loaded, and shift-mode hold is left to sign-off.
proc time_round {} {
  set ::clock_tree_built 1
  read_constraints constraints/func.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/eco_after_$::pass.spef
  file delete -force rmsc.totCap
  foreach corner $::corners {
    read_spef -corner $corner $::build/eco_after_$::pass.spef
  }
  report_stage "eco after $::pass"
  if {$::pass eq "route"} {
    list_fix_changes
  } else {
    check_hold
  }
}

# Endpoints for the fix pass
# Each endpoint below the ECO's hold target at either corner gets one hold
# buffer, unless its setup slack at SS could not absorb it.
# A pin's own slack starts a new search, which frees the paths found, so
# the endpoints are all collected before any pin is asked.
proc list_fix_changes {} {
  set hold_target 8.5
  set setup_guard 60.0
  set ends [dict create]
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target \
        -group_path_count 10000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      if {[dict exists $ends $name]} continue
      dict set ends $name [list $corner [get_property $path slack]]
    }
  }
  set changes {}
  dict for {name found} $ends {
    lassign $found corner slack
    set setup [get_property [get_pins $name] slack_max]
    if {$setup < $setup_guard} {
      puts [format "eco_route fix_skipped %s %s hold_ps %.2f setup_ps %.1f" $name $corner $slack $setup]
      continue
    }
    puts [format "eco_route fix_listed %s %s hold_ps %.2f" $name $corner $slack]
    lappend changes "buffer $name 1"
  }
  write_eco_changes $::build/eco_fix_changes.txt $changes
  puts "eco_route fix_changes [llength $changes]"
}

# Below the specification's hold margin at either corner the database is
# deleted before the stage fails, so that make never takes the stage as done.
proc check_hold {} {
  set hold_margin 8.0
  foreach corner $::corners {
    set path [lindex [find_timing_paths -path_delay min -corner $corner] 0]
    if {$path eq ""} {
      file delete -force $::build/$::output
      error "eco_route: no hold path found at the $corner corner"
    }
    set slack [get_property $path slack]
    if {$slack < $hold_margin} {
      file delete -force $::build/$::output
      error [format "eco_route: hold slack %.2f ps at the %s corner is below the %.1f ps margin" \
        $slack $corner $hold_margin]
    }
  }
}

set block [ord::get_db_block]
set db [ord::get_db]

source flow/eco_changes.tcl
set changes [read_eco_changes $build/$change_file]
if {![llength $changes]} {
  write_db $build/$output
  time_round
  puts "eco_route $pass no changes, database unchanged"
  exit
}

# Fill cells leave the rows, and the incremental router follows every edit.
remove_fillers
global_route -start_incremental

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [$inst getPlacementStatus]
}

# Changes
lassign [apply_eco_changes $changes $prefix] swaps hold_buffers
puts "eco_route $pass swaps $swaps hold_buffers $hold_buffers"

# Legalization of the new cells alone
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name]} {
    $inst setPlacementStatus [dict get $placed_before $name]
  }
}
check_placement -verbose

# Incremental route
# Every net on a new cell is routed again, the rest keep their wires.
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Nets that lose their pins' access points
# The detailed router can stop on a pin of an untouched net next to a new
# cell, which it then finds without an access point (DRT-1231). Such a net is
# routed again from the start as well. The nets found so far are listed in
# flow/eco_access_nets.txt for the route pass; one found in this build is
# added to the pass's own list and the stage stops, so that make runs it
# again. A second router call in the same session crashes the global router.
set access_nets 0
set access_lists [list $build/eco_${pass}_access_nets.txt]
if {$pass eq "route"} {
  set access_lists [linsert $access_lists 0 flow/eco_access_nets.txt]
}
foreach path $access_lists {
  if {![file exists $path]} continue
  set file [open $path r]
  foreach name [split [regsub -all -line {^#.*$} [read $file] {}]] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: no access net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr access_nets
  }
  close $file
}
puts "eco_route $pass access nets routed again: $access_nets"

global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers
utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc $build/$drc_report \
    -droute_end_iter 64 \
    -verbose 1
} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {[regexp {Pin (\S+) does not have access point} $log -> pin]} {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set file [open $build/eco_${pass}_access_nets.txt a]
    puts $file [$net getName]
    close $file
    error "eco_route retry: $pin has no access point, its net [$net getName] is listed for the next run"
  }
  error "eco_route: detailed route failed: $message"
}

set markers [marker_count $build/$drc_report]
puts "eco_route $pass drc_markers $markers"

# Fill and supplies
source flow/fill.tcl
place_fill eco_route

# Open nets
set open_nets [nets_without_wires $block]
if {[llength $open_nets]} {
  error "eco_route: [llength $open_nets] nets have no wires"
}
write_db $build/$output
time_round
