# Register clock-pin slew at the typical corner, read by the ECO stage

# A pin's slew property is the worst over the loaded corners, so this runs
# in a session of its own with the typical corner alone.
set corners {typical}
set input 5_route.odb
source flow/open.tcl

set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_spef $build/eco.spef

# Drivers of the leaves over the margin
set limit $::env(CLOCK_SLEW_LIMIT)
set drivers {}
set worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $limit} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set name [get_full_name [get_cells -of_objects $driver]]
  if {$name ni $drivers} {
    lappend drivers $name
  }
}
puts "clock_slew worst_ps [format %.1f $worst] drivers [llength $drivers]"

set list_file [open $build/clock_slew_drivers.txt w]
foreach name $drivers {
  puts $list_file $name
}
close $list_file
