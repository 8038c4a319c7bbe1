# Holds the stitched placement and the flow's settings to the floorplan and
# scan targets. Prints one line a check and exits non-zero on any miss.

source flow/settings.tcl
set build $::env(BUILD)
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/4_2_scan_chains.odb"}]
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set misses 0

proc check {name ok detail} {
  global misses
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
  if {!$ok} {
    incr misses
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set frozen_width $core_width
set frozen_height $core_height
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Outline
check core_frozen [expr {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001}] \
  [format "%.2f x %.2f um against %.2f x %.2f um" $core_width $core_height $frozen_width $frozen_height]
check core_aspect [expr {abs($core_width / $core_height - $aspect_ratio) < 0.001}] \
  [format "%.2f x %.2f um" $core_width $core_height]
check die_aspect [expr {abs($die_width / $die_height - $aspect_ratio) < 0.001}] \
  [format "%.2f x %.2f um" $die_width $die_height]

# Utilization of cells and macros with scan
# Taken from the database after the flop swap and before placement, since
# timing-driven placement already resizes cells. Taps and endcaps are left
# out, as at the floorplan.
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $build/3_scan.odb
set area 0.0
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set measured [expr {$area / ($core_width * $core_height)}]
check utilization [expr {abs($measured - $utilization) <= 0.01}] \
  [format "%.1f%% against %.0f%%" [expr {100 * $measured}] [expr {100 * $utilization}]]

# Macros
# Role, name pattern, master, edge that it is flush with, orientation
set roles {
  long   *long*  fakeram_256x64  west  MY
  short  *short* fakeram_256x64  {}    MY
  tile   *tile*  fakeram_256x64  north {MY R0}
  vector *       fakeram7_256x32 south R0
}
set grid 0.001
foreach {role pattern master edge orients} $roles {
  set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst $macros {expr {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $master ? $inst : [continue]}}]]
  set index 0
  foreach inst $found {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    set orient [lindex $orients [expr {min($index, [llength $orients] - 1)}]]
    set flush [switch $edge {
      west  {expr {abs($x0 - $core_x0) < 0.05}}
      north {expr {abs($y1 - $core_y1) < 0.05}}
      south {expr {abs($y0 - $core_y0) < 0.05}}
      default {expr 1}
    }]
    check "macro_$role$index" [expr {[$inst getOrient] eq $orient && $flush && [$inst isFixed]}] \
      "[$inst getName] [$inst getOrient] at [format %.3f,%.3f $x0 $y0]"
    incr index
  }
}
set inside 1
set overlaps 0
set close 0
set gap [expr {[ord::microns_to_dbu $stripe_gap] - 1}]
foreach a $macros {
  set box [$a getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    set inside 0
  }
  foreach b $macros {
    set other [$b getBBox]
    if {$a ne $b && [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      incr overlaps
    }
    if {$a ne $b && [$box xMin] < [$other xMax] + $gap && [$other xMin] < [$box xMax] + $gap &&
        [$box yMin] < [$other yMax] + $gap && [$other yMin] < [$box yMax] + $gap} {
      incr close
    }
  }
}
check macros_legal [expr {$inside && $overlaps == 0 && [llength $macros] == 7}] \
  "[llength $macros] macros, all inside the die: $inside, overlaps: [expr {$overlaps / 2}]"
check macros_apart [expr {$close == 0}] "[expr {$close / 2}] pairs of macros closer than $stripe_gap um"

# Keep-outs
# No row may reach into a macro's halo, and every narrow channel is blocked.
set intruding 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - [ord::microns_to_dbu $macro_halo_x]}]
  set y0 [expr {[$box yMin] - [ord::microns_to_dbu $macro_halo_y]}]
  set x1 [expr {[$box xMax] + [ord::microns_to_dbu $macro_halo_x]}]
  set y1 [expr {[$box yMax] + [ord::microns_to_dbu $macro_halo_y]}]
  foreach row [$block getRows] {
    set rect [$row getBBox]
    if {[$rect xMin] < $x1 && $x0 < [$rect xMax] && [$rect yMin] < $y1 && $y0 < [$rect yMax]} {
      incr intruding
    }
  }
}
check macro_halos [expr {$intruding == 0}] "$intruding rows inside a halo of $macro_halo_x x $macro_halo_y um"

# Pins by interface
set sides {
  west  {pix_* ahb_* irq core_rst_n aresetn hclk hresetn}
  east  {bay_*}
  north {axi_* core_clk}
  south {scan_*}
}
set wrong {}
set signal_pins 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$term getName]
  set box [$term getBBox]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                  [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
  set expected ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$side ne $expected} {
    lappend wrong "$name:$side"
  }
}
check pin_sides [expr {[llength $wrong] == 0}] "$signal_pins signal pins, misplaced: [lrange $wrong 0 5]"
set clock_box [[$block findBTerm core_clk] getBBox]
check clock_pin [expr {[microns [$clock_box xMin]] < $die_width / 2}] "core_clk in the north-west half"

# Routing layers
set top [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set power [expr {[$term getSigType] in {POWER GROUND}}]
      if {(!$power && $level > $top) || ($power && [[$box getTechLayer] getName] ne "M9")} {
        lappend high [$term getName]
      }
    }
  }
}
check routing_layers [expr {[lindex [split $signal_layers -] 1] eq $top_signal_layer && $top_signal_layer eq "M7" && [llength $high] == 0}] \
  "signals $signal_layers, clock $clock_layers, pins off their layers: [lrange $high 0 3]"

# Reserved M7 tracks
set layer [$tech findLayer $reserved_layer]
set track_xs [[$block findTrackGrid $layer] getGridX]
set reserved [lmap i [lsearch -all [lrepeat [llength $track_xs] x] x] {
  expr {$i % $reserved_every == $reserved_first ? [lindex $track_xs $i] : [continue]}
}]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set open 0
foreach x $reserved {
  if {![dict exists $blocked $x]} {
    incr open
  }
}
set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set crossing 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set shapes {}
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        lassign [$box getViaXY] vx vy
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] eq $reserved_layer} {
            lappend shapes [expr {$vx + [$shape xMin]}] [expr {$vx + [$shape xMax]}]
          }
        }
      } elseif {[[$box getTechLayer] getName] eq $reserved_layer} {
        lappend shapes [$box xMin] [$box xMax]
      }
      foreach {x0 x1} $shapes {
        foreach x $reserved {
          if {$x1 > $x - $keep && $x0 < $x + $keep} {
            incr crossing
          }
        }
      }
    }
  }
}
check reserved_tracks [expr {$open == 0 && $crossing == 0 && [llength $reserved] > 0}] \
  "[llength $reserved] of [llength $track_xs] $reserved_layer tracks blocked, $open open, $crossing supply shapes on them"

# Scan chains
# Each chain is followed from its scan_in through SI and QN to its scan_out.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    if {[$cell findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$cell findITerm $input] getNet]
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

# Spare flops are scan flops on no chain, so they are left out.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
set plain_flops [llength [lmap inst [$block getInsts] {
  expr {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
set chained 0
set bad {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set next ""
    foreach term [$net getITerms] {
      if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI"} {
        set next [$term getInst]
      }
    }
    if {$next eq "" || $length > $scan_flops} {
      break
    }
    if {[string match spare_* [$next getName]]} {
      lappend bad "$chain:[$next getName]"
    }
    dict set clocks [clock_root $next] 1
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set ends_at_port [expr {$net ne "NULL" && [lsearch -exact [lmap term [$net getBTerms] {$term getName}] "scan_out\[$chain\]"] >= 0}]
  set expected [expr {$chain == $hclk_chain ? "hclk" : "core_clk"}]
  set ok [expr {$ends_at_port && [dict keys $clocks] eq $expected && $last ne "" && ![regexp {stage_reg\\?\[0\\?\]} [$last getName]]}]
  if {!$ok} {
    lappend bad "$chain:[dict keys $clocks]:$length:$ends_at_port"
  }
  incr chained $length
}
check scan_chains [expr {[llength $bad] == 0 && $chained == $scan_flops && $plain_flops == 0}] \
  "$scan_chains chains, $chained of $scan_flops scan flops, $plain_flops plain flops, failing: [lrange $bad 0 3]"

# Supply pins
set floating 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr floating
    }
  }
}
check supply_pins [expr {$floating == 0}] "$floating supply pins on no net"

# Spare cells
source scripts/check_spares.tcl

puts "floorplan check: $misses misses"
exit [expr {$misses > 0}]
