# Timing ECO on the routed database, by Vt swaps only

# A round with new buffers and a detailed route crashed in the router
# (checkConnectivity break). Vt flavours differ only in their implant
# layers, so a swap keeps every wire. The stage always starts from
# 5_route.odb and writes it through unchanged when nothing fails.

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

if {[worst max] >= 0 && [worst min] >= 0} {
  write_db $build/5_3_eco.odb
  puts "eco no violations, database unchanged"
  exit
}

# A swap marks the cell's nets dirty for the global router, which crashes
# unless its routes are loaded, so the round opens an incremental global
# route. That still drops the wires of some swapped cells' nets (20 in run
# 5), so the stage fails below rather than hand on an open database.
global_route -start_incremental

# Setup
# Faster flavours of the cells on failing paths.
if {[worst max] < 0} {
  repair_timing -setup -sequence vt_swap -setup_margin 2
}

# Hold
# A cell on a failing hold path, the launching register included, moves to
# the next slower flavour (SLVT to LVT to RVT) if that leaves setup no worse
# than before, and the swap is undone otherwise.
set slower {SL L L R}
set db [ord::get_db]
set setup_floor [expr {min(0.0, [worst max])}]

# The candidates of every failing path are read before the first swap,
# since a swap frees the paths that the search returned.
set candidates {}
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {[string match *clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} continue
      lappend cells $inst
    }
    lappend candidates $cells
  }
}

set swapped 0
foreach cells $candidates {
  foreach inst $cells {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem vt]} continue
    set slow_master [$db findMaster $stem[dict get $slower $vt]]
    if {$slow_master eq "NULL"} continue
    set hold_before [worst min]
    $inst swapMaster $slow_master
    if {[worst max] < $setup_floor || [worst min] < $hold_before} {
      $inst swapMaster $master
    } else {
      incr swapped
      break
    }
  }
}
puts "eco hold_vt_swaps $swapped"

report_stage "eco after"

# Nets that lost their wires
set open_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  }
}
if {$open_nets} {
  error "eco: $open_nets nets lost their wires"
}
write_db $build/5_3_eco.odb
