# Placement reports: timing by clock and unit, the tracker, congestion, area

set input 4_4_detail_place.odb
source flow/open.tcl
source flow/settings.tcl

read_constraints constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set report [open $build/place_summary.txt w]
proc note {line} {
  puts $::report $line
  puts $line
}

# Unit of an instance
# The first level of the hierarchical name; registers of the top are "top".
proc unit_of {name} {
  set parts [split $name "/"]
  if {[llength $parts] == 1} {
    return top
  }
  return [lindex $parts 0]
}

# Worst setup slack by clock
# Path ends are read at once, since the next search frees them.
foreach clock {core_clk hclk} {
  set path [lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0]
  note [format "setup_wns_ps %-8s %8.1f  %s -> %s" $clock [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
note [format "setup_tns_ps %-8s %8.1f" all [total_negative_slack -max]]
note [format "hold_wns_ps  %-8s %8.1f  (ideal clocks)" all [worst_slack -min]]

# Worst paths by unit
# The 2,000 worst endpoints within 100 ps of failing, grouped by the units of
# their start and end registers.
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 100 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[unit_of $start] -> [unit_of $end]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack $start $end]
  }
  lassign [dict get $groups $key] count worst
  dict set groups $key [lreplace [dict get $groups $key] 0 0 [incr count]]
}
note "endpoints within 100 ps by unit (count, worst slack ps, worst start and end)"
foreach key [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::groups $a] 1] < [lindex [dict get $::groups $b] 1] ? -1 : 1}}}} [dict keys $groups]] {
  lassign [dict get $groups $key] count worst start end
  note [format "  %-40s %5d %8.1f  %s -> %s" $key $count $worst $start $end]
}

# Tracker
# Its register-to-register paths, with the Vt of every cell on the worst.
set tracker [get_cells -quiet {u_pix_in/u_tracker/*} -filter "ref_name =~ SDFH*"]
if {[llength $tracker]} {
  set pins [get_pins -of_objects $tracker -filter "direction == input"]
  report_checks -path_delay max -from $tracker -to $pins -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/tracker_paths.rpt
  set path [lindex [find_timing_paths -path_delay max -from $tracker -to $pins] 0]
  set vts [dict create]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      regexp {_ASAP7_75t_([A-Z]+)$} [get_property [get_cells -of_objects $pin] ref_name] -> vt
      dict incr vts $vt
    }
  }
  note [format "tracker_wns_ps %8.1f  %s -> %s  Vt of its cells: %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $vts]
} else {
  note "tracker_wns_ps no registers found under u_pix_in/u_tracker"
}

# Area and Vt mix
report_design_area
set vts [dict create]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt] && ![string match TAPCELL* $master]} {
    dict incr vts $vt
    incr cells
  }
}
dict for {vt count} $vts {
  note [format "cells_%s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]]
}
report_cell_usage -verbose -file $build/cell_usage.rpt

# Cells, area and registers by unit
set units [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict update units $unit counts {
    lassign [expr {[info exists counts] ? $counts : {0 0.0 0}}] cells total flops
    set counts [list [incr cells] [expr {$total + $area}] [expr {$flops + [string match SDFH* [$master getName]]}]]
  }
}
note "cells by unit (cells, area um2, registers)"
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] cells total flops
  note [format "  %-16s %7d %9.1f %6d" $unit $cells $total $flops]
}

# Congestion
# A global route gives the overflow estimate; the routes themselves are not
# kept. The clock nets, still unbuffered before the tree, are left out.
global_route -allow_congestion -skip_large_fanout_nets 500 -congestion_iterations 10 -verbose \
  -congestion_report_file $build/congestion.rpt

close $report

# Picture
set boxes [open $build/placement_boxes.txt w]
set block [ord::get_db_block]
proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
puts $boxes "die die [microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $boxes "macro [$inst getName] [microns [$inst getBBox]]"
  } elseif {[$master getType] eq "CORE"} {
    puts $boxes "[unit_of [$inst getName]] [$inst getName] [microns [$inst getBBox]]"
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $boxes "pin [$term getName] [microns $box]"
    }
  }
}
close $boxes
exec $::env(PYTHON_EXE) scripts/layout_image.py $build/placement_boxes.txt $build/placement.png
