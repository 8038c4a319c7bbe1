# Scan chains again in clock-leaf order, sourced by the clock tree stage

# Stitched by location before the tree, neighbours in a chain sit on
# different leaves, and each scan-in pin then needs hold buffers for the
# skew between the two leaves. Each chain keeps its registers but is walked
# leaf by leaf, so that most neighbours share a leaf. Its first and last
# registers are port registers, so they are chosen near the chain's pins
# from those clocked closest to their clock's mean arrival.

set block [ord::get_db_block]

# Chain walk
# Placement repair may have put buffers on the scan nets and on the scan
# ports, so the walk passes through buffers. A buffer on a scan net that
# feeds nothing else once the chain is restitched is removed.
proc next_scan_input {net} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    if {[[$load getMTerm] getName] eq "SI"} {
      return $load
    }
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      set found [next_scan_input [[[$load getInst] findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_members {chain} {
  set members {}
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set input [next_scan_input $net]
    if {$input eq ""} break
    lappend members [$input getInst]
    set net [[[$input getInst] findITerm QN] getNet]
  }
  return $members
}

# The load that the last register drives toward scan_out: the port itself,
# or the input of the port's output buffer.
proc scan_out_sink {chain} {
  set port [$::block findBTerm "scan_out\[$chain\]"]
  set driver [[$port getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $port
}

proc remove_dangling_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      if {[llength [$output getBTerms]] || [llength [$output getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
  return $removed
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

proc pin_distance {inst port} {
  lassign [inst_center $inst] x y
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  return [ord::dbu_to_microns [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]]
}

# End registers
# Among the members within reach of the pin, the one closest to the mean
# arrival. A synchronizer's first stage never drives scan_out.
proc end_register {members port mean} {
  set best ""
  set best_cost 1e18
  foreach reach {25 50 100 1000} {
    foreach inst $members {
      if {[pin_distance $inst $port] > $reach} continue
      if {[string match scan_out* $port] && [regexp {stage_reg\\?\[0\\?\]} [$inst getName]]} continue
      set cost [expr {abs([clock_arrival $inst] - $mean)}]
      if {$cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
    if {$best ne "" && $best_cost < 5.0} break
  }
  return $best
}

# Leaf order
# Leaves run north up the west half of the chain's strip and back south
# down the east half, as the first stitching did, and the registers of a
# leaf in the same direction.
proc leaf_order {members} {
  set leaves [dict create]
  foreach inst $members {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set centers {}
  dict for {net insts} $leaves {
    set x 0.0
    set y 0.0
    foreach inst $insts {
      lassign [inst_center $inst] ix iy
      set x [expr {$x + double($ix) / [llength $insts]}]
      set y [expr {$y + double($iy) / [llength $insts]}]
    }
    lappend centers [list $x $y $net]
  }
  set centers [lsort -real -index 0 $centers]
  set half [expr {[llength $centers] / 2}]
  set west [lsort -real -index 1 [lrange $centers 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 1 [lrange $centers $half end]]
  set order {}
  foreach center $west {
    set insts [lmap inst [dict get $leaves [lindex $center 2]] {list {*}[inst_center $inst] $inst}]
    lappend order {*}[lmap entry [lsort -integer -index 1 $insts] {lindex $entry 2}]
  }
  foreach center $east {
    set insts [lmap inst [dict get $leaves [lindex $center 2]] {list {*}[inst_center $inst] $inst}]
    lappend order {*}[lmap entry [lsort -integer -decreasing -index 1 $insts] {lindex $entry 2}]
  }
  return $order
}

# Clock means
set clock_mean [dict create]
foreach clock {core_clk hclk} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  dict set clock_mean $clock [expr {$sum / $count}]
}

# Restitching
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [chain_members $chain]
  set clock [expr {$chain == $hclk_chain ? "hclk" : "core_clk"}]
  set mean [dict get $clock_mean $clock]

  set head [end_register $members "scan_in\[$chain\]" $mean]
  set rest [lsearch -all -inline -not -exact $members $head]
  set tail [end_register $rest "scan_out\[$chain\]" $mean]
  set rest [lsearch -all -inline -not -exact $rest $tail]
  set order [concat [list $head] [leaf_order $rest] [list $tail]]
  if {[llength $order] != [llength $members]} {
    error "scan_reorder: chain $chain has [llength $order] registers after ordering, [llength $members] before"
  }

  set breaks 0
  set previous [[[lindex $members 0] findITerm SI] getNet]
  set sink [scan_out_sink $chain]
  set previous_leaf ""
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $previous_leaf} {
      incr breaks
    }
    set previous_leaf $leaf
  }
  $sink disconnect
  $sink connect $previous

  puts [format "scan_reorder chain %d registers %d leaf_changes %d head %s %+.1f ps tail %s %+.1f ps" \
    $chain [llength $order] $breaks [$head getName] [expr {[clock_arrival $head] - $mean}] \
    [$tail getName] [expr {[clock_arrival $tail] - $mean}]]
}
puts "scan_reorder buffers_removed [remove_dangling_buffers]"
