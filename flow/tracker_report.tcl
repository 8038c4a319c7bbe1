# Tracker register paths on the final database, one corner a session

set corner $::env(CORNER)
set corners [list $corner]
set input 6_final.odb
source flow/open.tcl
source flow/settings.tcl

set sdc constraints/func.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set reports $build/tracker
if {[info exists ::env(REPORTS)]} {
  set reports $::env(REPORTS)
}
file mkdir $reports

# Exceptions as read
# Each exception command is wrapped, so that its arguments are kept for the
# check below. The command itself still runs. OpenSTA reads the command text
# of every frame as a list, so the wrapper must not use {*}.
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename ::sta::$command ::sta::sdc_$command
  proc ::sta::$command {args} [format {
    lappend ::exceptions [list %1$s $args]
    uplevel 1 [linsert $args 0 ::sta::sdc_%1$s]
  } $command]
  rename ::$command {}
  interp alias {} ::$command {} ::sta::$command
}

# core_clk and hclk are asynchronous, and every search would warn of it.
suppress_message STA 1010

set ::clock_tree_built 1
read_constraints $sdc
read_spef -corner $corner $build/6_final_$corner.spef

# Tracker registers and clock gate
set prefix u_pix_in/u_tracker/
set tracker_cells [get_cells $prefix*]
set registers [lsearch -all -inline -glob [lmap cell [all_registers -cells] {get_full_name $cell}] $prefix*]
set gates [get_cells $prefix* -filter "is_clock_gate == 1"]
if {[llength $registers] == 0 || [llength $gates] == 0} {
  error "tracker: no registers or clock gate under $prefix"
}
set endpoints [lsearch -all -inline -glob [lmap pin [all_registers -data_pins] {get_full_name $pin}] $prefix*]
foreach gate $gates {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin is_clock] == 0} {
      lappend endpoints [get_full_name $pin]
    }
  }
}

# Vt of a list of cells
proc vt_counts {cells} {
  set counts [dict create R 0 L 0 SL 0 other 0]
  foreach cell $cells {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
  }
  return $counts
}

proc owner {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_cells -of_objects $pin]
}

proc is_macro {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

# Worst path at each endpoint
if {$corner eq "slow"} {
  set check setup
  set delay max
} else {
  set check hold
  set delay min
}
set rows {}
set constant {}
set failures {}
set path_cells {}
foreach name $endpoints {
  set pin [get_pins $name]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    lappend constant $name
    continue
  }
  set ends [find_timing_paths -path_delay $delay -to $pin]
  if {[llength $ends] == 0} {
    lappend failures "$name has no $check path"
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start [get_property $end startpoint]
  set cells {}
  foreach point [get_property $end points] {
    set cell [owner [get_property $point pin]]
    if {$cell ne ""} {
      lappend cells [get_full_name $cell]
    }
  }
  set cells [lsort -unique $cells]
  lappend path_cells {*}$cells
  set note ""
  set start_cell [owner $start]
  if {$start_cell ne "" && [is_macro $start_cell]} {
    set note "estimate, typical-only SRAM view"
  }
  if {![sta::PathEnd_is_check $end]} {
    lappend failures "$name: its worst $check path is bounded by an exception"
  }
  if {$slack < 0} {
    lappend failures [format "%s: %s slack %.1f ps" $name $check $slack]
  }
  lappend rows [list $slack $name [get_full_name $start] [vt_counts [get_cells $cells]] $note]
}
if {[llength $rows] == 0} {
  error "tracker: no endpoint has a $check path"
}
set rows [lsort -real -index 0 $rows]
set failing_endpoints [llength $failures]
set path_cells [lsort -unique $path_cells]
set outside [lsearch -all -inline -not -glob $path_cells $prefix*]

# Exceptions that reach a tracker register
# A path starting or ending at a tracker register is matched against each
# exception through the register's fan-in or fan-out cone. A clock matches
# every register that it clocks and, to stay on the safe side, every port.
proc clocks_of {cell} {
  set name [get_full_name $cell]
  if {![dict exists $::cell_clocks $name]} {
    set clocks {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
    dict set ::cell_clocks $name [lsort -unique $clocks]
  }
  return [dict get $::cell_clocks $name]
}
set cell_clocks [dict create]

proc resolve {items} {
  set objects {}
  foreach item $items {
    if {[sta::is_object $item]} {
      lappend objects $item
    } else {
      foreach find {get_clocks get_ports get_cells get_pins get_nets} {
        lappend objects {*}[$find -quiet $item]
      }
    }
  }
  return $objects
}

# Cells, ports and clocks that a -from or -to names
proc ends_of {items} {
  set names [dict create]
  set clocks {}
  foreach object [resolve $items] {
    switch [sta::object_type $object] {
      Clock { lappend clocks [get_name $object] }
      Port { dict set names [get_full_name $object] 1 }
      Instance { dict set names [get_full_name $object] 1 }
      Pin {
        set cell [owner $object]
        dict set names [expr {$cell eq "" ? [get_full_name $object] : [get_full_name $cell]}] 1
      }
      Net {
        foreach pin [get_pins -of_objects $object] {
          set cell [owner $pin]
          dict set names [expr {$cell eq "" ? [get_full_name $pin] : [get_full_name $cell]}] 1
        }
      }
    }
  }
  return [list $names $clocks]
}

# Pins that a -through names
proc pins_of {items} {
  set names [dict create]
  foreach object [resolve $items] {
    switch [sta::object_type $object] {
      Pin - Port { dict set names [get_full_name $object] 1 }
      Instance - Net {
        foreach pin [get_pins -of_objects $object] {
          dict set names [get_full_name $pin] 1
        }
      }
    }
  }
  return $names
}

proc matches {pins ends} {
  lassign $ends names clocks
  if {[dict size $names] == 0 && [llength $clocks] == 0} {
    return 1
  }
  foreach pin $pins {
    set cell [owner $pin]
    if {$cell eq ""} {
      if {[dict exists $names [get_full_name $pin]] || [llength $clocks] > 0} {
        return 1
      }
    } elseif {[dict exists $names [get_full_name $cell]]} {
      return 1
    } else {
      foreach clock [clocks_of $cell] {
        if {$clock in $clocks} {
          return 1
        }
      }
    }
  }
  return 0
}

# Path families: into each tracker endpoint, and out of each tracker register
set families {}
foreach name $endpoints {
  if {$name in $constant} continue
  set pin [get_pins $name]
  set cone [dict create]
  foreach member [get_fanin -to $pin -flat] {
    dict set cone [get_full_name $member] 1
  }
  lappend families [list [get_fanin -to $pin -flat -startpoints_only] $cone [list $pin]]
}
foreach name $registers {
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set cone [dict create]
  foreach member [get_fanout -from $outputs -flat] {
    dict set cone [get_full_name $member] 1
  }
  lappend families [list $outputs $cone [get_fanout -from $outputs -flat -endpoints_only]]
}

set exception_lines {}
foreach exception $exceptions {
  lassign $exception command arguments
  set from {}
  set to {}
  set throughs {}
  set shown [list $command]
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -from - -rise_from - -fall_from {
        lappend from {*}[lindex $arguments [incr i]]
      }
      -to - -rise_to - -fall_to {
        lappend to {*}[lindex $arguments [incr i]]
      }
      -through - -rise_through - -fall_through {
        lappend throughs [lindex $arguments [incr i]]
      }
      -comment {
        incr i
        continue
      }
      default {
        lappend shown $word
        continue
      }
    }
    set objects [resolve [lindex $arguments $i]]
    if {[llength $objects] > 3} {
      lappend shown $word "([llength $objects] objects)"
    } else {
      lappend shown $word {*}[lmap object $objects {get_full_name $object}]
    }
  }
  set shown [join $shown " "]
  set from_ends [ends_of $from]
  set to_ends [ends_of $to]
  set through_pins [lmap through $throughs {pins_of $through}]
  set touches 0
  foreach family $families {
    lassign $family starts cone finishes
    if {![matches $starts $from_ends] || ![matches $finishes $to_ends]} continue
    set crossed 1
    foreach pins $through_pins {
      set crossed 0
      foreach name [dict keys $pins] {
        if {[dict exists $cone $name]} {
          set crossed 1
          break
        }
      }
      if {!$crossed} break
    }
    if {$crossed} {
      set touches 1
      break
    }
  }
  if {$touches} {
    lappend exception_lines "touches the tracker: $shown"
    lappend failures "exception touches the tracker: $shown"
  } else {
    lappend exception_lines "clear: $shown"
  }
}

# Report
set file [open $reports/${check}_$corner.rpt w]
puts $file "Tracker register paths, $check at the $corner corner"
puts $file "Database $build/6_final.odb, parasitics $build/6_final_$corner.spef, constraints $sdc"
if {$corner ne "slow"} {
  puts $file "ASAP7 has one extraction rule set, so this SPEF is the slow corner's extraction under another name."
}
puts $file ""
lassign [lindex $rows 0] worst_slack worst_end worst_start
puts $file [format "Worst %s slack %.1f ps at %s from %s" $check $worst_slack $worst_end $worst_start]
lassign [lindex [lsearch -all -inline -index 1 -glob $rows ${prefix}ratio*/D] 0] ratio_slack ratio_end ratio_start
puts $file [format "Worst %s slack at the ratio register %.1f ps at %s from %s" $check $ratio_slack $ratio_end $ratio_start]
puts $file [format "Endpoints timed %d, held constant by case analysis %d, failing %d" \
  [llength $rows] [llength $constant] $failing_endpoints]
puts $file ""
puts $file "Vt of the cells, as counts of cells by flavour (R for RVT, L for LVT, SL for SLVT)"
puts $file "  all cells under $prefix ([llength $tracker_cells]): [vt_counts $tracker_cells]"
puts $file "  cells on the paths below that lie outside the tracker ([llength $outside]): [vt_counts [get_cells $outside]]"
puts $file ""
puts $file "Worst $check path at each endpoint, with the Vt of the cells on it (both registers included)"
puts $file ""
puts $file [format "%8s %3s %3s %3s  %-60s %s" slack_ps R L SL endpoint startpoint]
foreach row $rows {
  lassign $row slack name start vts note
  puts $file [format "%8.1f %3d %3d %3d  %-60s %s%s" $slack [dict get $vts R] [dict get $vts L] [dict get $vts SL] \
    $name $start [expr {$note eq "" ? "" : "  ($note)"}]]
}
if {[llength $constant] > 0} {
  puts $file ""
  puts $file "Held constant by case analysis: [llength $constant] pins ([lsort -unique [lmap name $constant {file tail $name}]])"
}
puts $file ""
puts $file "Exceptions read from $sdc: [llength $exceptions]"
foreach line $exception_lines {
  puts $file "  $line"
}
foreach failure $failures {
  puts $file "FAIL $failure"
}

# Worst paths in full
puts $file ""
puts $file "Worst $check path"
close $file
report_checks -path_delay $delay -to [get_pins $worst_end] -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $reports/${check}_$corner.rpt

set file [open $reports/${check}_$corner.rpt a]
puts $file "Worst $check path at the ratio register"
close $file
report_checks -path_delay $delay -to [get_pins ${prefix}ratio*/D] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $reports/${check}_$corner.rpt

puts [format "tracker %s %s worst_slack_ps %.1f ratio_slack_ps %.1f endpoints %d constant %d exceptions %d failures %d" \
  $check $corner $worst_slack $ratio_slack [llength $rows] [llength $constant] [llength $exceptions] [llength $failures]]
puts "tracker cells [llength $tracker_cells] [vt_counts $tracker_cells]"
foreach failure $failures {
  puts "tracker FAIL $failure"
}
if {[llength $failures] > 0} {
  error "tracker: [llength $failures] failures"
}
