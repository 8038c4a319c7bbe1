# Timing ECO on the routed database: the changes, chosen with routed parasitics

# This session only chooses. Faster flavours go on failing setup paths, and
# buffers in front of every endpoint whose hold slack is below the target.
# The changes are written to eco_changes.txt, and flow/eco_route.tcl applies
# them to a fresh copy of 5_route.odb and routes them, since the extraction
# here drops the router's patches from the wires in memory.

set corners {slow fast}
set input 5_route.odb
source flow/open.tcl
source flow/settings.tcl
source flow/stage_report.tcl

set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
file delete -force rmsc.totCap
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}
report_stage "eco before"

proc worst {side} {
  set slack 1e9
  foreach corner $::corners {
    set slack [expr {min($slack, [worst_slack -$side -corner $corner])}]
  }
  return $slack
}

set db [ord::get_db]
set block [ord::get_db_block]
set changes {}

# A swap or a buffer marks nets dirty for the global router, which crashes
# unless its routes are loaded.
global_route -start_incremental

# Setup
# Faster flavours of the cells on failing paths.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
if {[worst max] < 0} {
  repair_timing -setup -sequence vt_swap -setup_margin 2
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "eco: the setup round added $name"
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters_before $name]} {
    lappend changes [list swap $name $master]
  }
}
puts "eco setup_vt_swaps [llength $changes]"
set setup_floor [expr {min(0.0, [worst max])}]

# Hold target
# Flat timing at the top level reads a block's internal hold paths a few ps
# worse than the block alone does, so every endpoint keeps this much hold
# slack at SS and FF with the routed parasitics.
set hold_target 8.0
set hold_buffer BUFx2_ASAP7_75t_R

set hold_ends [dict create]
set hold_pins [dict create]
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $hold_ends $name] || $slack < [dict get $hold_ends $name]} {
      dict set hold_ends $name $slack
      dict set hold_pins $name $pin
    }
  }
}
puts "eco hold_endpoints_below_target [dict size $hold_ends]"

# Hold buffers
# One buffer goes in front of each endpoint below the target, and a second
# one if the first leaves it short. An output port, or an endpoint whose
# setup slack could not absorb a buffer at SS, is left as it is and listed.
# New nets have no parasitics here, so the slack after a buffer is read a
# little high.
set setup_guard 60.0
set hold_buffers 0
dict for {name slack} $hold_ends {
  set pin [dict get $hold_pins $name]
  if {[string first / $name] < 0} {
    puts [format "eco hold_skipped %s hold_ps %.1f output port" $name $slack]
    continue
  }
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < $setup_guard} {
    puts [format "eco hold_skipped %s hold_ps %.1f setup_ps %.1f" $name $slack $setup_slack]
    continue
  }
  set count 0
  while {$count < 2 && [get_property $pin slack_min] < $hold_target} {
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
      -buffer_name eco_hold_probe_$hold_buffers -net_name eco_hold_probe_net_$hold_buffers
    incr count
    incr hold_buffers
  }
  lappend changes [list buffer $name $count]
}
puts "eco hold_buffers $hold_buffers"
if {[worst max] < $setup_floor} {
  error "eco: hold buffers took setup from $setup_floor to [worst max] ps"
}

set file [open $build/eco_changes.txt w]
foreach change $changes {
  puts $file $change
}
close $file
puts "eco changes [llength $changes]"
