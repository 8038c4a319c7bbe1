# Spare cell groups for a metal-only ECO, fixed on a grid after global placement

set input 4_1_global_place.odb
source flow/open.tcl
source flow/settings.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# Rows
# Each row keeps its free spans. Taps, macros grown by their halos, hard
# blockages and the band along the core edge are cut out of them.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set band [to_dbu $spare_edge_band]
set site [to_dbu $site_width]
set height [to_dbu $row_height]

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]

set blocked [dict create]
proc block_box {x0 y0 x1 y1} {
  foreach y $::row_ys {
    if {$y + $::height > $y0 && $y < $y1} {
      dict lappend ::blocked $y [list $x0 $x1]
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    block_box [expr {[$box xMin] - [to_dbu $macro_halo_x]}] [expr {[$box yMin] - [to_dbu $macro_halo_y]}] \
      [expr {[$box xMax] + [to_dbu $macro_halo_x]}] [expr {[$box yMax] + [to_dbu $macro_halo_y]}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
block_box $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $band}]
block_box $core_x0 [expr {$core_y1 - $band}] $core_x1 $core_y1
block_box $core_x0 $core_y0 [expr {$core_x0 + $band}] $core_y1
block_box [expr {$core_x1 - $band}] $core_y0 $core_x1 $core_y1

# Is the span [x0, x1) on row y inside a row and clear of every cut
proc span_free {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $::rows $y] {
    lassign $segment s0 s1
    if {$x0 >= $s0 && $x1 <= $s1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::blocked $y]} {
    foreach cut [dict get $::blocked $y] {
      lassign $cut c0 c1
      if {$x0 < $c1 && $x1 > $c0} {
        return 0
      }
    }
  }
  return 1
}

# Group layout
# The mix and its ties are dealt into the group's rows, widest cell first,
# each to the row that is narrowest so far.
set tie_master [$db findMaster $spare_tie]
set members {}
set inputs 0
foreach {name count} $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend members $master
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      incr inputs $count
    }
  }
}
set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set k 0} {$k < $ties} {incr k} {
  lappend members $tie_master
}

set layout [lrepeat $spare_group_rows {}]
set widths [lrepeat $spare_group_rows 0]
foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $members] {
  set row 0
  for {set r 1} {$r < $spare_group_rows} {incr r} {
    if {[lindex $widths $r] < [lindex $widths $row]} {
      set row $r
    }
  }
  lset layout $row [concat [lindex $layout $row] [list $master]]
  lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$widths]
set group_height [expr {$spare_group_rows * $height}]

# Nearest free place
# Candidates are searched outward from the target, in whole rows and in
# steps of four sites, up to the given reach in each direction.
proc free_place {x y reach_x reach_y} {
  global row_ys height site group_width spare_group_rows core_x0
  set base [expr {$core_x0 + $site * round(double($x - $group_width / 2 - $core_x0) / $site)}]
  set best {}
  set best_distance 1e30
  foreach y0 $row_ys {
    set dy [expr {abs($y0 + $spare_group_rows * $height / 2 - $y)}]
    if {$dy > $reach_y || $dy >= $best_distance} continue
    for {set step 0} {$step * 4 * $site <= $reach_x} {incr step} {
      set dx [expr {$step * 4 * $site}]
      if {hypot($dx, $dy) >= $best_distance} break
      foreach x0 [list [expr {$base - $dx}] [expr {$base + $dx}]] {
        set free 1
        for {set r 0} {$r < $spare_group_rows} {incr r} {
          if {![span_free [expr {$y0 + $r * $height}] $x0 [expr {$x0 + $group_width}]]} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $x0 $y0]
          set best_distance [expr {hypot($dx, $dy)}]
          break
        }
      }
    }
  }
  return $best
}

# Group
# Every input is tied low by the group's ties, eight pins to a tie, and the
# outputs stay open. The spare flops' clock pins are tied too, so they add
# no load and no power to the trees. The cells are fixed and, apart from the
# flops, don't-touch, since the tree builder stops on a don't-touch flop.
set spare_cells 0
set spare_area 0.0
set untouchable {}
set kinds [dict create]
proc add_group {group x0 y0} {
  global block layout height site spare_tie_fanout spare_group_rows
  set tag [format %03d $group]
  set counts [dict create]
  set loads {}
  set tie_cells {}
  set untouchable {}
  for {set r 0} {$r < $spare_group_rows} {incr r} {
    set y [expr {$y0 + $r * $height}]
    set orient [lindex [lindex [dict get $::rows $y] 0] 2]
    set x $x0
    foreach master [lindex $layout $r] {
      if {![regexp {^([A-Z0-9]+?)x[0-9p]+_} [$master getName] -> kind]} {
        error "spares: no kind in [$master getName]"
      }
      set kind [string tolower $kind]
      set k [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$k + 1}]
      set inst [odb::dbInst_create $block $master spare_${tag}_${kind}_$k]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      if {$kind eq "tielo"} {
        lappend tie_cells $inst
        continue
      }
      if {$kind ne "sdfh"} {
        lappend untouchable $inst
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          lappend loads $iterm
        }
      }
      dict incr ::kinds [$master getName]
      incr ::spare_cells
      set ::spare_area [expr {$::spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  foreach tie [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tie_cells] {
    regexp {_([0-9]+)$} [$tie getName] -> k
    set net [odb::dbNet_create $block spare_${tag}_tie_$k]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $loads [expr {$k * $spare_tie_fanout}] [expr {($k + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend untouchable $tie
    dict incr ::kinds [[$tie getMaster] getName]
    incr ::spare_cells
    set ::spare_area [expr {$::spare_area + [ord::dbu_to_microns [[$tie getMaster] getWidth]] * [ord::dbu_to_microns [[$tie getMaster] getHeight]]}]
  }
  if {[llength $loads] > [llength $tie_cells] * $spare_tie_fanout} {
    error "spares: group $tag has [llength $loads] inputs for [llength $tie_cells] ties"
  }
  lappend ::untouchable {*}$untouchable
  for {set r 0} {$r < $spare_group_rows} {incr r} {
    dict lappend ::blocked [expr {$y0 + $r * $height}] [list $x0 [expr {$x0 + $::group_width}]]
  }
}

# Grid
# A point inside a macro or its halo has no free place within half a pitch
# and so no group.
set pitch_x [expr {($core_x1 - $core_x0) / double($spare_columns)}]
set pitch_y [expr {($core_y1 - $core_y0) / double($spare_rows)}]
set group 0
set empty 0
for {set j 0} {$j < $spare_rows} {incr j} {
  for {set i 0} {$i < $spare_columns} {incr i} {
    set x [expr {$core_x0 + ($i + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($j + 0.5) * $pitch_y}]
    set place [free_place $x $y [expr {$pitch_x / 2}] [expr {$pitch_y / 2}]]
    if {![llength $place]} {
      puts [format "spares grid point %d %d at %.1f %.1f um has no free place" $i $j \
        [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
      incr empty
      continue
    }
    add_group $group {*}$place
    incr group
  }
}
set grid_groups $group

# AHB registers and crossings
# Each set of registers gets one more group as near its centre as is free.
read_constraints constraints/func.sdc
proc centre_of {cells} {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}
set ahb [get_cells -quiet {u_ahb_regs/*} -filter "ref_name =~ SDFH*"]
set crossings [get_cells -quiet {u_cdc_config/* u_cdc_status/* u_cdc_vector/*} -filter "ref_name =~ SDFH*"]
foreach {name cells} [list ahb $ahb crossings $crossings] {
  if {![llength $cells]} {
    error "spares: no $name registers"
  }
  set place [free_place {*}[centre_of $cells] $pitch_x $pitch_y]
  if {![llength $place]} {
    error "spares: no free place near the $name registers"
  }
  puts [format "spares %s group %03d beside %d registers" $name $group [llength $cells]]
  add_group $group {*}$place
  incr group
}

# Supplies
# global_connect skips don't-touch cells, so it comes first.
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}

# Report
set report [open $build/spares.txt w]
foreach {name value} [list groups $group grid_groups $grid_groups empty_grid_points $empty \
    cells $spare_cells area_um2 [format %.3f $spare_area] \
    pitch_x_um [format %.3f [ord::dbu_to_microns [expr {round($pitch_x)}]]] \
    pitch_y_um [format %.3f [ord::dbu_to_microns [expr {round($pitch_y)}]]] \
    group_width_um [format %.3f [ord::dbu_to_microns $group_width]]] {
  puts $report "$name $value"
  puts "spares $name $value"
}
foreach name [lsort [dict keys $kinds]] {
  puts $report "cells_$name [dict get $kinds $name]"
  puts "spares cells_$name [dict get $kinds $name]"
}
close $report

# Places
# The layout check compares the final places with these.
set places [open $build/spare_places.txt w]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts $places "[$inst getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
  }
}
close $places

lassign $spare_area_range low high
if {$spare_area < $low || $spare_area > $high} {
  error [format "spares: %.1f um2 of spares, outside %.0f to %.0f" $spare_area $low $high]
}

write_db $build/4_1_spares.odb
