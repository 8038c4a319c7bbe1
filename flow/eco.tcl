# Timing ECO on the routed database: one corner and one mode a session

# These sessions only choose. The first, at SS in the functional mode,
# extracts the routed parasitics, puts faster flavours on paths below the
# setup target and lists the endpoints with too little setup slack for a hold
# buffer. Each later session applies the changes so far and adds hold
# buffers where its own corner and mode still fall short. With several
# corners loaded, the fast corner's clock latency through the clock gates
# takes slow delays and hides hold misses at the ports, so each corner is
# timed alone, as sign-off times it. flow/eco_route.tcl then applies the
# list to a fresh copy of 5_route.odb and routes it, since extraction drops
# the router's patches from the wires in memory.

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set corners [list $corner]
set input 5_route.odb
source flow/open.tcl
source flow/settings.tcl
source flow/stage_report.tcl
source flow/eco_changes.tcl

set ::clock_tree_built 1
read_constraints constraints/$mode.sdc

set first [expr {![file exists $build/eco_tight.txt]}]
if {$first && ($corner ne "slow" || $mode ne "func")} {
  error "eco: the first session is the slow functional one"
}

# Routed parasitics
if {$first} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco.spef
  file delete -force rmsc.totCap
  file delete -force $build/eco_changes.txt
}
read_spef $build/eco.spef

# A swap or a buffer marks nets dirty for the global router, which crashes
# unless its routes are loaded.
global_route -start_incremental

# Changes of the earlier sessions
# Their new nets have no parasitics here, so the slack after a buffer is
# read a little high.
set changes [read_eco_changes $build/eco_changes.txt]
lassign [apply_eco_changes $changes eco_earlier] swaps buffers
puts "eco $corner $mode earlier_swaps $swaps earlier_hold_buffers $buffers"
report_stage "eco $corner $mode before"

set db [ord::get_db]
set block [ord::get_db_block]

# Setup
# Faster flavours of the cells on paths below the setup target, in the
# first session. A swap keeps the cell's footprint, so the routing stays.
# The target keeps the 29 ps of setup slack at SS that release 1.0 had,
# with 2 ps for the difference between this extraction and sign-off's.
if {$first} {
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  set setup_target 31.0
  if {[worst_slack -max] < $setup_target} {
    repair_timing -setup -sequence vt_swap -setup_margin $setup_target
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

  # Endpoints whose setup slack at SS could not absorb a hold buffer
  set setup_guard 60.0
  set file [open $build/eco_tight.txt w]
  foreach path [find_timing_paths -path_delay max -slack_max $setup_guard \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    puts $file [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $file
}
set setup_floor [expr {min(0.0, [worst_slack -max])}]

set tight [dict create]
set file [open $build/eco_tight.txt r]
foreach line [split [string trim [read $file]] \n] {
  if {$line ne ""} {
    dict set tight {*}$line
  }
}
close $file

# Hold target
# Flat timing at the top level reads a block's internal hold paths a few ps
# worse than the block alone does, so every endpoint keeps this much hold
# slack at SS and FF, in both modes, with the routed parasitics. The target
# stands 0.5 ps above the 8 ps bar, since sign-off's own extraction read one
# scan path 0.08 ps lower than this one did.
# Paths from an input port aim higher. In run 22 sign-off read the path from
# pix_data[29] at FF at 7.43 ps, 2.1 ps below this session's 9.5 ps.
set hold_target 8.5
set port_hold_target 11.0
set hold_ends [dict create]
set hold_pins [dict create]
set hold_targets [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $port_hold_target \
                -group_path_count 100000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set target $hold_target
  if {[string first / [get_full_name [get_property $path startpoint]]] < 0} {
    set target $port_hold_target
  }
  if {$slack >= $target} continue
  set pin [get_property $path endpoint]
  dict set hold_ends [get_full_name $pin] $slack
  dict set hold_pins [get_full_name $pin] $pin
  dict set hold_targets [get_full_name $pin] $target
}
puts "eco $corner $mode hold_endpoints_below_target [dict size $hold_ends]"

# Hold buffers
# One buffer goes in front of each endpoint below the target, and a second
# one if the first leaves it short. An output port, or an endpoint whose
# setup slack at SS could not absorb a buffer, is left as it is and listed.
set added 0
dict for {name slack} $hold_ends {
  set pin [dict get $hold_pins $name]
  if {[string first / $name] < 0} {
    puts [format "eco hold_skipped %s hold_ps %.1f output port" $name $slack]
    continue
  }
  if {[dict exists $tight $name]} {
    puts [format "eco hold_skipped %s hold_ps %.1f setup_ps %.1f" $name $slack [dict get $tight $name]]
    continue
  }
  set count 0
  while {$count < 2 && [get_property $pin slack_min] < [dict get $hold_targets $name]} {
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
      -buffer_name eco_hold_probe_$added -net_name eco_hold_probe_net_$added
    incr count
    incr added
  }
  puts [format "eco hold_buffered %s hold_ps %.1f buffers %d" $name $slack $count]
  lappend changes [list buffer $name $count]
}
puts "eco $corner $mode hold_buffers $added"
if {$corner eq "slow" && [worst_slack -max] < $setup_floor} {
  error "eco: hold buffers took setup from $setup_floor to [worst_slack -max] ps"
}

write_eco_changes $build/eco_changes.txt $changes
puts "eco $corner $mode changes [llength $changes]"
