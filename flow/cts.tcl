# Clock trees, post-tree timing repair and legalization

set corners {slow fast}
set input 4_4_detail_place.odb
source flow/open.tcl
source flow/settings.tcl
source flow/stage_report.tcl

read_constraints constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire estimate is 51 ohm/um. The routed leaves of run 6
# ran mostly on M2 and M3, and their register pins read up to 60 ps of slew
# where the M5 estimate gave 40, so the tree is built and timed with M3's
# values.
set_wire_rc -clock -layer M3
estimate_parasitics -placement

# Tie cells
# repair_design leaves constant nets alone, and one TIELO in the window
# drives 100 pins with 1 ns of slew. Each load gets a tie cell of its own
# beside it, legalized with the tree buffers below.
set block [ord::get_db_block]
set tie_masters {}
foreach inst [$block getInsts] {
  # Spare groups' tie cells must never be split or moved. They are RVT, a
  # flavour that synthesis does not use, so their master is never repaired.
  if {[string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master] && $master ni $tie_masters} {
    lappend tie_masters $master
  }
}
foreach master $tie_masters {
  repair_tie_fanout -separation 0.5 $master/[expr {[string match TIEHI* $master] ? "H" : "L"}]
}

# Macro clock pins off the tree
# The tree builder would give the seven macros a tree of their own, clocked
# well before the registers. They come off core_clk here and are hung on the
# register tree below.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    $pin disconnect
  }
}

# Trees
# A leaf of at most 12 registers within 20 um keeps its routed wire short
# enough for 60 ps at the typical corner. Run 6's leaves of 20 registers
# within 40 um reached 60.6 ps there.
configure_cts_characterization -max_slew 60
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 20 \
  -apply_ndr none \
  -repair_clock_nets

# Leaf nets of the ungated core_clk tree
# Walk down from the port through tree buffers only, so a net behind a clock
# gate is never chosen. A leaf net is one that reaches a register clock pin.
# The tree builder's dummy loads are buffers with no output net.
set leaves {}
set front [list [[$block findBTerm core_clk] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set leaf 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[[$load getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      } elseif {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  set front $next
}
puts "cts ungated_leaf_nets [llength $leaves]"

proc driver_input_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return ""
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Macro clock pins onto the register tree
# Each macro gets a buffer of its own two levels above its nearest leaf, so
# its 25 fF clock pin loads no leaf, and its clock arrives about one leaf
# buffer ahead of the registers that feed it. The fakerams need 50 ps of
# hold, which that earlier clock covers on most of their inputs.
set index 0
foreach pin $macro_pins {
  lassign [pin_center $pin] px py
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] ne "CLK"} continue
      lassign [pin_center $load] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  set tap [driver_input_net [driver_input_net $best]]
  set macro [[$pin getInst] getName]
  $pin connect $tap
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $macro/clk] \
    -location [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]] \
    -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
  incr index
  puts [format "cts macro %s on %s, leaf %.1f um away" $macro [$tap getName] [ord::dbu_to_microns $best_distance]]
}

# Tree buffer sizes
# The builder's dummy loads only balance the BUFx12 leaves' loads, and they
# go before the buffers are sized to their loads. Leaves are held to 42 ps
# of slew at the slow corner, 3 ps inside the stray sinks' bound below, and
# the upper levels to 25 ps. On run 15's routed database 25 ps in place of
# 20 ps took 0.13 mW more from the clock network for 4 ps of insertion.
foreach inst [$block getInsts] {
  if {[string match clkload* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
source flow/clock_sizing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set roots [lmap port {core_clk hclk} {[$block findBTerm $port] getNet}]
set sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
puts "cts tree_buffer_sizes [size_tree_buffers $roots $sizes 42 25]"

# Ungated registers against the gated ones
# The tree builder puts a chain of delay buffers ahead of the ungated
# registers, which can leave them clocked after the registers behind the
# clock gates. Buffers come off the chain while the ungated mean is more than
# half a buffer late.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ungated {}
foreach net $leaves {
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK"} {
      lappend ungated [get_pins "[[$load getInst] getName]/CLK"]
    }
  }
}
set registers [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "name == CLK"]
set chain {}
set net [lindex $leaves 0]
while {$net ne ""} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match delaybuf* [[$iterm getInst] getName]]} {
      lappend chain [$iterm getInst]
    }
  }
  set net [driver_input_net $net]
}
foreach buffer $chain {
  set offset [expr {[mean_arrival $ungated] - [mean_arrival $registers]}]
  set step [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] - \
    [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
  puts [format "cts ungated_offset_ps %.1f delay_buffer_ps %.1f" $offset $step]
  if {$offset < $step / 2} {
    break
  }
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach load [$output_net getITerms] {
    if {[$load getInst] ne $buffer} {
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement
}

# Stray sinks
# A few registers end up on a long wire, some from a high level of their
# tree, with up to 135 ps of slew at the slow corner against the 60 ps
# allowed at typical. Clock pins over 45 ps at the slow corner are mended
# net by net. One to three of them move to a leaf net of their own tree
# within 15 um, and a larger or more distant group gets a buffer of its own
# at its centre.
proc tree_root {net} {
  while {![llength [$net getBTerms]]} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc register_leaves {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set registers 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          set output [[[$load getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
          incr registers
        }
      }
      if {$registers > 1} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

estimate_parasitics -placement
set slow_pins [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock"] {
  if {[get_property $pin slew_max] > 45} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_pins [$iterm getNet] $iterm
  }
}
set moves {}
set groups {}
dict for {net iterms} $slow_pins {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_center $iterm] px py
    set x [expr {$x + $px / [llength $iterms]}]
    set y [expr {$y + $py / [llength $iterms]}]
  }
  set best ""
  set best_distance 1e18
  foreach leaf [register_leaves [tree_root $net]] {
    if {$leaf eq $net} continue
    lassign [[[$leaf getFirstOutput] getInst] getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best ne "" && [ord::dbu_to_microns $best_distance] < 15 && [llength $iterms] < 4} {
    foreach iterm $iterms {
      lappend moves $iterm $best
    }
  } else {
    lappend groups [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/CLK"}] \
      [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
  }
}

# Buffers go in while the parasitics match the netlist, and the moves after.
set buffered 0
foreach {pins location} $groups {
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location $location \
    -buffer_name clkbuf_far_$buffered -net_name clknet_far_$buffered
  incr buffered
}
foreach {iterm net} $moves {
  $iterm disconnect
  $iterm connect $net
}
puts "cts stray_sinks_moved [expr {[llength $moves] / 2}] far_groups_buffered $buffered"

# The new buffers and the leaves that took stray sinks are sized again.
estimate_parasitics -placement
puts "cts tree_buffer_sizes_after_strays [size_tree_buffers $roots $sizes 42 25]"

estimate_parasitics -placement
set macro_clocks [lmap pin $macro_pins {get_pins "[[$pin getInst] getName]/clk"}]
puts [format "cts macro_offset_ps %.1f" [expr {[mean_arrival $macro_clocks] - [mean_arrival $registers]}]]

# Tree cells in one flavour
# The clock gates come from synthesis in RVT. They move to LVT, the
# buffers' flavour, so that the whole tree moves together across corners.
set db [ord::get_db]
set flavour_swaps 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match ICG* $name]} continue
  if {![regexp {^(.*_ASAP7_75t_)(R|SL)$} $name -> stem vt]} continue
  $inst swapMaster [$db findMaster ${stem}L]
  incr flavour_swaps
}
puts "cts tree_cells_moved_to_lvt $flavour_swaps"
estimate_parasitics -placement

# Best select's result gate
# The cost compare from the matchers' best-cost registers into best select's
# winner registers is the block's worst setup path, and the result gate's
# registers are clocked about 70 ps before the launching ones. A buffer goes
# ahead of the result gate, delaying its whole tree, while the paths into
# its registers miss setup by more than half the buffer's delay and have
# less slack than the paths out of them by more than twice that delay. A
# trial that went on until the two sides were even took four buffers, and
# the hold buffers that the later capture needed on the short paths from
# the matchers then cost more setup than the skew had returned.
# The buffers go in before the scan chains are restitched and the port
# registers balanced, since both pick registers by their clock arrival, and
# a winner register chosen as a chain end before the buffers came out up to
# 49 ps after the mean arrival at SS.
proc gated_registers {gate} {
  set pins {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[[$load getMTerm] getName] eq "CLK"} {
          lappend pins [get_pins "[$inst getName]/CLK"]
        }
      }
    }
    set front $next
  }
  return $pins
}

proc worst_setup {args} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 {*}$args] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

set result_gate [[[$block findNet u_window/u_best/result_clock] getFirstOutput] getInst]
set result_clocks [gated_registers $result_gate]
set result_cells [get_cells -of_objects $result_clocks]
set result_data [get_pins -of_objects $result_cells -filter "direction == input && !is_clock"]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
for {set added 0} {$added < 4} {incr added} {
  set into [worst_setup -to $result_data]
  set out [worst_setup -from $result_cells]
  set location [[$result_gate findITerm CLK] getBBox]
  set gate_pin [get_pins "[$result_gate getName]/CLK"]
  set before [get_property $gate_pin arrival_max_rise]
  puts [format "cts result_gate setup_into_ps %.1f setup_out_ps %.1f" $into $out]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $gate_pin \
    -location [list [ord::dbu_to_microns [$location xMin]] [ord::dbu_to_microns [$location yMin]]] \
    -buffer_name clkbuf_result_$added -net_name clknet_result_$added
  estimate_parasitics -placement
  set step [expr {[get_property $gate_pin arrival_max_rise] - $before}]
  if {$into > -$step / 2 || $out - $into < 2 * $step} {
    set buffer [[[[$result_gate findITerm CLK] getNet] getFirstOutput] getInst]
    set output_net [[$buffer findITerm Y] getNet]
    set input_net [[$buffer findITerm A] getNet]
    [$result_gate findITerm CLK] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    [$result_gate findITerm CLK] connect $input_net
    estimate_parasitics -placement
    break
  }
}
puts "cts result_gate_buffers $added"

# Scan chains in leaf order
source flow/scan_reorder.tcl

# Port registers
source flow/port_balance.tcl

# Constraints against the built tree
# The port delays now take the register nearest the mean arrival as their
# reference.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
report_stage "cts before repair"

# Repair at the slow and fast corners
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 30

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "cts"
report_clock_skew
report_cts

# Supplies of the tree and repair buffers
global_connect

write_db $build/4_5_cts.odb
