# Timing ECO on the routed database
# Always starts from 5_route.odb, so a rerun repeats the same round. Without
# violations the database passes through unchanged.

set corners {slow fast}
set input 5_route.odb
source flow/open.tcl
source flow/settings.tcl
source flow/stage_report.tcl

set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
file delete -force rmsc.totCap
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}
report_stage "eco before"

set clean 1
foreach corner $corners {
  if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
    set clean 0
  }
}
if {$clean} {
  write_db $build/5_3_eco.odb
  puts "eco no violations, database unchanged"
  exit
}

# Cells before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# Legalization
# Only new and resized cells may move, so every other cell is locked.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell are rerouted.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco rerouted_nets [dict size $touched]"
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt

detailed_route -output_drc $build/5_3_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -droute_end_iter 64 -verbose 1

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db $build/5_3_eco.odb
puts "eco done"
