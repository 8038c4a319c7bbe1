# Timing ECO on the routed database, by Vt swaps only

# Vt flavours differ only in their implant layers, so a swap keeps every
# wire. The swaps are chosen in a timing session and then applied to a fresh
# copy of 5_route.odb, since in the timing session the global router drops
# the wires of swapped cells' nets. The stage writes 5_route.odb through
# unchanged when nothing fails.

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

# Masters before the round
set db [ord::get_db]
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# A swap marks the cell's nets dirty for the global router, which crashes
# unless its routes are loaded, so the round opens an incremental global
# route.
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

# Swap list
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "eco: the round added $name"
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters_before $name]} {
    lappend swaps $name $master
  }
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  error "eco: the round removed cells"
}
set list_file [open $build/eco_swaps.txt w]
foreach {name master} $swaps {
  puts $list_file "$name [dict get $masters_before $name] $master"
}
close $list_file
puts "eco swaps [expr {[llength $swaps] / 2}]"

# Swaps on a fresh copy
# A database of its own has no global router attached, so its wires stay.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/$input
set routed_block [[$routed getChip] getBlock]
foreach {name master} $swaps {
  set inst [$routed_block findInst $name]
  set new_master [$routed findMaster $master]
  if {$inst eq "NULL" || $new_master eq "NULL"} {
    error "eco: cannot swap $name to $master"
  }
  $inst swapMaster $new_master
}

# Nets that lost their wires
set open_nets 0
foreach net [$routed_block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  }
}
if {$open_nets} {
  error "eco: $open_nets nets lost their wires"
}
odb::write_db $routed $build/5_3_eco.odb
