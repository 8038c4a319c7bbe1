# Port registers near the mean arrival, sourced by the clock tree stage

# The port delays of the SDC take each clock's mean arrival over all its
# registers as their reference, and the specification holds the registers on
# port paths within 30 ps of it. The tree balances all registers together,
# and a leaf at the edge of the core, where the port registers sit, can come
# out 45 ps late. The port registers of a leaf that are later than the
# margin below get a buffer of their own, fed from a higher level of the
# tree.

set balance_margin 20.0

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

proc offsets {pins mean} {
  set sum 0.0
  set worst 0.0
  foreach pin $pins {
    set offset [expr {[get_property [get_pins "[[$pin getInst] getName]/CLK"] arrival_max_rise] - $mean}]
    set sum [expr {$sum + $offset}]
    set worst [expr {abs($offset) > abs($worst) ? $offset : $worst}]
  }
  return [list [expr {$sum / [llength $pins]}] $worst]
}

# Late port registers by leaf
estimate_parasitics -placement
set clock_means [dict create]
foreach clock {core_clk hclk} {
  dict set clock_means $clock [mean_arrival [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"]]
}
set hclk_registers [dict create]
foreach cell [all_registers -clock hclk -edge_triggered] {
  dict set hclk_registers [sta::sta_to_db_inst $cell] 1
}
set late [dict create]
set worst 0.0
set worst_name ""
foreach inst [port_registers] {
  set mean [dict get $clock_means [expr {[dict exists $hclk_registers $inst] ? "hclk" : "core_clk"}]]
  set pin [$inst findITerm CLK]
  set offset [expr {[get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name [$inst getName]
  }
  if {$offset > $balance_margin} {
    dict lappend late [$pin getNet] $pin
  }
}
puts [format "cts port_balance before worst_offset_ps %+.1f at %s, late_leaves %d" $worst $worst_name [dict size $late]]

# Trials
# Each late group gets a buffer at its centre, which is tried on the nets
# one, two and three levels above its leaf. The level that brings the
# group's mean closest to the clock's mean is kept, and the buffer goes again
# if no level helps. The wire to a distant leaf makes its delay hard to
# predict, so each level is timed.
set port_buffers 0
dict for {net pins} $late {
  set mean [dict get $clock_means [expr {[dict exists $hclk_registers [[lindex $pins 0] getInst]] ? "hclk" : "core_clk"}]]
  lassign [offsets $pins $mean] before
  set levels {}
  set level $net
  foreach up {1 2 3} {
    set driver [$level getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set level [[[$driver getInst] findITerm A] getNet]
    lappend levels $level
  }
  if {![llength $levels]} continue

  set x 0
  set y 0
  foreach pin $pins {
    lassign [pin_center $pin] px py
    set x [expr {$x + $px / [llength $pins]}]
    set y [expr {$y + $py / [llength $pins]}]
  }
  # A BUFx4 is enough for a group of a few registers. A BUFx12 here slowed
  # the sized upper level that it hangs on, and with it the neighbouring
  # leaves, which then needed buffers of their own.
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
    -load_pins [lmap pin $pins {get_pins "[[$pin getInst] getName]/CLK"}] \
    -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
    -buffer_name clkbuf_port_$port_buffers -net_name clknet_port_$port_buffers
  set buffer [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
  set input [$buffer findITerm A]

  set best ""
  set best_mean $before
  foreach level $levels {
    $input disconnect
    $input connect $level
    estimate_parasitics -placement
    lassign [offsets $pins $mean] group_mean group_worst
    if {abs($group_mean) < abs($best_mean)} {
      set best $level
      set best_mean $group_mean
    }
  }
  if {$best eq ""} {
    set output [[$buffer findITerm Y] getNet]
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    puts [format "cts port_balance %d registers of %s at %+.1f ps, no level helps" [llength $pins] [$net getName] $before]
  } else {
    $input disconnect
    $input connect $best
    incr port_buffers
    puts [format "cts port_balance %d registers of %s from %+.1f to %+.1f ps on %s from %s" \
      [llength $pins] [$net getName] $before $best_mean [$buffer getName] [$best getName]]
  }
  estimate_parasitics -placement
}

set worst 0.0
set worst_name ""
foreach inst [port_registers] {
  set mean [dict get $clock_means [expr {[dict exists $hclk_registers $inst] ? "hclk" : "core_clk"}]]
  set offset [expr {[get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name [$inst getName]
  }
}
puts [format "cts port_balance after worst_offset_ps %+.1f at %s, buffers %d" $worst $worst_name $port_buffers]
