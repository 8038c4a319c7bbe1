# Clock insertion, port-register skew and clock-pin slew in one mode at one corner

set mode $::env(MODE)
set corners [list $::env(CORNER)]
set corner [lindex $corners 0]
set input [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "6_final.odb"}]
source flow/open.tcl
source flow/settings.tcl

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Parasitics
# The final database is read with its extraction, and any other database
# with the SPEF named in CLOCK_SPEF. A database from before routing gets
# placement estimates with the clock wires on M3, which the router uses for
# most of a leaf.
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[info exists ::env(CLOCK_ODB)]} {
  set_wire_rc -clock -layer M3
  estimate_parasitics -placement
} else {
  read_spef $build/6_final_$corner.spef
}

set limit [expr {[info exists ::env(PORT_SKEW_LIMIT_PS)] ? $::env(PORT_SKEW_LIMIT_PS) : $port_skew_limit_ps}]
set reports $build/clocks
file mkdir $reports
set report [open $reports/${mode}_$corner.txt w]
proc say {line} {
  puts $::report $line
  puts $line
}

proc clock_pin {cell} {
  return [get_pins -of_objects $cell -filter "direction == input && is_clock"]
}

# Port registers
# A register belongs to a port when a path starts at the port and ends at
# one of its data pins, or starts at its clock pin and ends at the port.
# One path is read for each endpoint from the inputs, and up to a thousand
# for each output, which no output's fan-in comes near.
set port_of [dict create]
proc add_register {pin port} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} return
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} return
  dict lappend ::port_of [get_full_name $cell] [get_full_name $port]
}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set inputs {}
foreach port [get_ports * -filter "direction == input"] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
  add_register [get_property $path endpoint] [get_property $path startpoint]
}
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  add_register [get_property $path startpoint] [get_property $path endpoint]
}

# Insertion and skew by clock
# Skew is read from the mean arrival over all of a clock's registers, which
# is the reference that the port delays of the SDC take.
set misses 0
foreach clock {core_clk hclk} {
  set registers [all_registers -clock $clock -edge_triggered]
  set sum 0.0
  set count 0
  foreach cell $registers {
    set sum [expr {$sum + [get_property [clock_pin $cell] arrival_max_rise]}]
    incr count
  }
  set mean [expr {$sum / $count}]

  set worst 0.0
  set worst_register ""
  set ports 0
  foreach cell $registers {
    set name [get_full_name $cell]
    if {![dict exists $port_of $name]} continue
    incr ports
    set offset [expr {[get_property [clock_pin $cell] arrival_max_rise] - $mean}]
    if {abs($offset) > abs($worst) || $worst_register eq ""} {
      set worst $offset
      set worst_register $name
    }
  }
  set over [expr {abs($worst) > $limit}]
  incr misses $over
  say [format "%s %s %s insertion_ps %.1f registers %d port_registers %d port_skew_ps %.1f limit_ps %.1f %s register %s port %s" \
    $mode $corner $clock $mean $count $ports $worst $limit [expr {$over ? "MISS" : "ok"}] \
    $worst_register [lindex [dict get $port_of $worst_register] 0]]
}

# Register clock-pin slew
set worst 0.0
set worst_pin ""
foreach cell [all_registers -edge_triggered] {
  set pin [clock_pin $cell]
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
# The slew limit is judged at the typical corner only.
set slew_limit [expr {[info exists ::env(CLOCK_PIN_SLEW_LIMIT_PS)] ? $::env(CLOCK_PIN_SLEW_LIMIT_PS) : $clock_pin_slew_limit_ps}]
set slew_over [expr {$corner eq "typ" && $worst > $slew_limit}]
say [format "%s %s clock_pin_slew_ps %.1f limit_ps %.1f %s pin %s" $mode $corner $worst $slew_limit \
  [expr {$corner ne "typ" ? "not judged" : ($slew_over ? "MISS" : "ok")}] $worst_pin]

# Tree cells by master
# Every buffer of a tree is meant to be of one flavour, so that the tree
# moves together across corners. The walk runs from the clock ports through
# buffers, inverters and clock gates.
set block [ord::get_db_block]
set masters [dict create]
set front [lmap name {core_clk hclk} {[$block findBTerm $name] getNet}]
set seen [dict create]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      if {![regexp {^(BUF|INV|ICG|HB)} [$master getName]] || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      dict incr masters [$master getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}
say "$mode $corner tree_cells [lsort -stride 2 $masters]"
close $report

if {$misses} {
  error "clock_report: port-register skew over $limit ps in $mode at $corner"
}
if {$slew_over} {
  error "clock_report: register clock-pin slew over $slew_limit ps in $mode at $corner"
}
