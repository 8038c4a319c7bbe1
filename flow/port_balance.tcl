# Port registers near the mean arrival, sourced by the clock tree stage

# The port delays of the SDC take each clock's mean arrival over all its
# registers as their reference, and the specification holds the registers on
# port paths within 30 ps of it. The tree balances all registers together,
# and a leaf at the edge of the core, where the port registers sit, can come
# out 45 ps late. A port register off the mean by more than the margin below
# moves to the leaf within reach whose registers are clocked closest to the
# mean, and late registers with no such leaf get a buffer of their own.

set balance_margin 20.0
set balance_reach 15.0
set leaf_stage_ps 45.0
set port_buffers 0

proc port_registers {} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set inputs {}
  foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
    dict set registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
  }
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
    dict set registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
  }
  set clocked {}
  foreach inst [dict keys $registers] {
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend clocked $inst
    }
  }
  return $clocked
}

proc net_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set sum [expr {$sum + [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $sum / $count : 1e9}]
}

set balance_moves 0
foreach round {1 2} {
  estimate_parasitics -placement
  set clock_means [dict create]
  foreach clock {core_clk hclk} {
    dict set clock_means $clock [mean_arrival [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"]]
  }
  set hclk_registers [dict create]
  foreach cell [all_registers -clock hclk -edge_triggered] {
    dict set hclk_registers [sta::sta_to_db_inst $cell] 1
  }

  set moves {}
  set late [dict create]
  set worst 0.0
  set worst_name ""
  set leaves_of [dict create]
  foreach inst [port_registers] {
    set clock [expr {[dict exists $hclk_registers $inst] ? "hclk" : "core_clk"}]
    set mean [dict get $clock_means $clock]
    set pin [$inst findITerm CLK]
    set offset [expr {[get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name [$inst getName]
    }
    if {abs($offset) <= $balance_margin} continue

    # Candidates within reach
    set net [$pin getNet]
    lassign [pin_center $pin] x y
    set candidates {}
    set root [tree_root $net]
    if {![dict exists $leaves_of $root]} {
      dict set leaves_of $root [register_leaves $root]
    }
    foreach leaf [dict get $leaves_of $root] {
      if {$leaf eq $net} continue
      lassign [[[$leaf getFirstOutput] getInst] getLocation] lx ly
      if {[ord::dbu_to_microns [expr {abs($lx - $x) + abs($ly - $y)}]] > $balance_reach} continue
      lappend candidates $leaf [net_arrival $leaf]
    }

    set best ""
    set best_offset $offset
    foreach {candidate arrival} $candidates {
      if {abs($arrival - $mean) + 5.0 < abs($best_offset)} {
        set best $candidate
        set best_offset [expr {$arrival - $mean}]
      }
    }
    if {$best ne ""} {
      lappend moves $pin $best
      puts [format "cts port_balance %s %+.1f ps to %s, expected %+.1f ps" [$inst getName] $offset [$best getName] $best_offset]
    } elseif {$offset > 0} {
      dict lappend late $net $pin
    }
  }

  # Late groups
  # Late port registers with no leaf in reach, such as a leaf far from its
  # parent at the core's edge, get a buffer of their own at their centre,
  # fed from the level of the tree whose arrival plus one leaf stage comes
  # closest to the mean.
  dict for {net pins} $late {
    set mean [dict get $clock_means [expr {[dict exists $hclk_registers [[lindex $pins 0] getInst]] ? "hclk" : "core_clk"}]]
    set best ""
    set best_offset 1e9
    set level $net
    foreach up {1 2 3} {
      set driver [$level getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set level [[[$driver getInst] findITerm A] getNet]
      set upper [$level getFirstOutput]
      if {$upper eq "NULL"} break
      set expected [expr {[get_property [get_pins "[[$upper getInst] getName]/[[$upper getMTerm] getName]"] arrival_max_rise] + $leaf_stage_ps - $mean}]
      if {abs($expected) < abs($best_offset)} {
        set best $level
        set best_offset $expected
      }
    }
    if {$best eq "" || $best_offset > $balance_margin + 10.0} continue
    set x 0
    set y 0
    foreach pin $pins {
      lassign [pin_center $pin] px py
      set x [expr {$x + $px / [llength $pins]}]
      set y [expr {$y + $py / [llength $pins]}]
    }
    set name clkbuf_port_$port_buffers
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
      -load_pins [lmap pin $pins {get_pins "[[$pin getInst] getName]/CLK"}] \
      -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
      -buffer_name $name -net_name clknet_port_$port_buffers
    set buffer [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $best
    puts [format "cts port_balance %d registers of %s on %s from %s, expected %+.1f ps" \
      [llength $pins] [$net getName] [$buffer getName] [$best getName] $best_offset]
    incr port_buffers
    lappend moves {} {}
  }
  puts [format "cts port_balance round %d worst_offset_ps %+.1f at %s, moves %d" $round $worst $worst_name [expr {[llength $moves] / 2}]]
  foreach {pin net} $moves {
    if {$pin eq ""} continue
    $pin disconnect
    $pin connect $net
  }
  incr balance_moves [expr {[llength $moves] / 2}]
  if {![llength $moves]} break
}
estimate_parasitics -placement
