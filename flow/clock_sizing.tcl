# Tree buffer sizes by load

# The tree builder uses its one buffer, BUFx12, at every level, and a leaf
# of ten registers needs a third of that drive. Each tree buffer takes the
# smallest size whose load pins stay within the slew target, from the
# deepest level up, so that a parent is sized against its children's new
# input capacitance. A buffer that drives a macro or a port keeps its size.
# A swap drops the placement parasitics of the buffer's nets once the
# resizer has run in the session, and the slews then leave out the wire, so
# both nets are estimated again after every swap.
proc size_tree_buffers {roots sizes leaf_target_ps upper_target_ps} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Tree buffers by depth
  set depth_of [dict create]
  set front [lmap root $roots {list $root 1}]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net depth
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|ICG)} $master]} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            if {[string match BUF* $master]} {
              dict set depth_of [$inst getName] $depth
            }
            lappend next [list [$iterm getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
    set front $next
  }

  set resized [dict create]
  set order [lsort -integer -decreasing -index 0 [lmap {name depth} $depth_of {list $depth $name}]]
  foreach item $order {
    set name [lindex $item 1]
    set inst [$block findInst $name]
    set output [[$inst findITerm Y] getNet]
    set fixed 0
    set leaf 1
    set loads {}
    foreach load [$output getITerms] {
      if {![$load isInputSignal]} continue
      set load_master [[$load getInst] getMaster]
      if {[$load_master isBlock]} {
        set fixed 1
      }
      if {[regexp {^(BUF|INV|ICG)} [$load_master getName]]} {
        set leaf 0
      }
      lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
    if {$fixed || [llength [$output getBTerms]] || ![llength $loads]} continue

    set target_ps [expr {$leaf ? $leaf_target_ps : $upper_target_ps}]
    set original [$inst getMaster]
    set chosen ""
    set nets [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]]]]
    foreach size $sizes {
      $inst swapMaster [$db findMaster ${size}_ASAP7_75t_L]
      foreach net $nets {
        est::estimate_parasitic_net $net
      }
      set worst 0.0
      foreach pin $loads {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $target_ps} {
        set chosen $size
        break
      }
    }
    if {$chosen eq ""} {
      $inst swapMaster $original
      foreach net $nets {
        est::estimate_parasitic_net $net
      }
      set chosen [regsub {_ASAP7_75t_L$} [$original getName] {}]
    }
    dict incr resized $chosen
  }
  return $resized
}
