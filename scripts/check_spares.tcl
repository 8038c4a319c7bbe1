# Spare cell groups for the metal-only ECO, sourced by the layout checks
# after they have read the database and defined check

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

proc spare_kind {master} {
  if {![regexp {^([A-Z0-9]+)x[0-9]} $master -> prefix]} {
    return ""
  }
  return [string tolower $prefix]
}

# Names and numbering
set spares {}
set groups [dict create]
set indices [dict create]
set misnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  lappend spares $inst
  if {![regexp {^spare_([0-9]{3})_([a-z0-9]+)_(0|[1-9][0-9]*)$} $name -> group kind index] ||
      $kind ne [spare_kind [[$inst getMaster] getName]]} {
    lappend misnamed $name
    continue
  }
  dict lappend groups $group $inst
  dict lappend indices "$group $kind" $index
}
set numbers [lsort [dict keys $groups]]
set misnumbered {}
for {set g 0} {$g < [llength $numbers]} {incr g} {
  if {[scan [lindex $numbers $g] %d] != $g} {
    lappend misnumbered "group [lindex $numbers $g] at place $g"
    break
  }
}
dict for {key list} $indices {
  set list [lsort -integer $list]
  for {set k 0} {$k < [llength $list]} {incr k} {
    if {[lindex $list $k] != $k} {
      lappend misnumbered "[join $key _] index [lindex $list $k] at place $k"
      break
    }
  }
}
check spare_names [expr {[llength $spares] > 0 && [llength $misnamed] == 0 && [llength $misnumbered] == 0}] \
  "[llength $spares] spares in [dict size $groups] groups, misnamed: [lrange $misnamed 0 3], numbering: [lrange $misnumbered 0 2]"

# Mix per group
# The tie count follows from the signal inputs of the mix, which are 44
# for the current one.
set inputs 0
set expected [dict create]
foreach {master count} $spare_mix {
  set mterms [[[ord::get_db] findMaster $master] getMTerms]
  set pins [llength [lmap term $mterms {
    expr {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND} ? $term : [continue]}
  }]]
  incr inputs [expr {$pins * $count}]
  dict incr expected $master $count
}
set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
dict incr expected $spare_tie $ties
set expected [lsort -stride 2 $expected]
set wrong_mix {}
dict for {group members} $groups {
  set found [dict create]
  foreach inst $members {
    dict incr found [[$inst getMaster] getName]
  }
  if {[lsort -stride 2 $found] ne $expected} {
    lappend wrong_mix $group
  }
}
check spare_mix [expr {[dict size $groups] > 0 && [llength $wrong_mix] == 0}] \
  "[llength $wrong_mix] groups off the mix of [expr {[llength $spare_mix] / 2}] masters and $ties ties for $inputs inputs: [lrange $wrong_mix 0 5]"

# Tie cells and tied inputs
set tie_kind [spare_kind $spare_tie]
foreach term [[[ord::get_db] findMaster $spare_tie] getMTerms] {
  if {[$term getIoType] eq "OUTPUT"} {
    set tie_pin [$term getName]
  }
}
# Spares that an ECO has used, as its stage lists them, are held to their
# use instead: no input on a tie net and an output that drives.
set eco_used [dict create]
set eco_list [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/rmsc"}]/eco_spares.txt
if {[file exists $eco_list]} {
  set file [open $eco_list r]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "used"} {
      dict set eco_used [lindex $line 1] 1
    }
  }
  close $file
}
set eco_faults {}
dict for {name value} $eco_used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend eco_faults "$name lost"
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term getSigType] in {POWER GROUND}} continue
    if {$net eq "NULL" || [string match spare_*_tie_* [$net getName]]} {
      lappend eco_faults "[$inst getName]/[[$term getMTerm] getName]"
    } elseif {[$term isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      lappend eco_faults "[$inst getName]/[[$term getMTerm] getName] drives nothing"
    }
  }
}
if {[file exists $eco_list]} {
  check spare_eco_used [expr {[dict size $eco_used] > 0 && [llength $eco_faults] == 0}] \
    "[dict size $eco_used] spares used by the ECO in $eco_list, faults: [lrange $eco_faults 0 3]"
}

set tied 0
set largest_fanout 0
set untied {}
set tie_nets [dict create]
dict for {group members} $groups {
  foreach inst $members {
    set name [$inst getName]
    if {[dict exists $eco_used $name]} continue
    if {[string match "spare_${group}_${tie_kind}_*" $name]} {
      set net [[$inst findITerm $tie_pin] getNet]
      set k [lindex [split $name _] end]
      if {$net eq "NULL" || [$net getName] ne "spare_${group}_tie_$k"} {
        lappend untied "$name/$tie_pin"
      } else {
        dict set tie_nets [$net getName] $net
      }
      continue
    }
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL" || ![string match "spare_${group}_tie_*" [$net getName]]} {
        lappend untied "$name/[[$term getMTerm] getName]"
      } else {
        incr tied
        dict set tie_nets [$net getName] $net
      }
    }
  }
}
dict for {name net} $tie_nets {
  if {![regexp {^spare_([0-9]{3})_tie_(0|[1-9][0-9]*)$} $name -> group k]} {
    lappend untied $name
    continue
  }
  set drivers {}
  set loads 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal]} {
      lappend drivers "[$inst getName]/[[$term getMTerm] getName]"
    } elseif {[string match "spare_${group}_*" [$inst getName]] && ![string match "spare_${group}_${tie_kind}_*" [$inst getName]]} {
      incr loads
    } else {
      lappend untied "$name:[$inst getName]"
    }
  }
  if {$drivers ne [list "spare_${group}_${tie_kind}_$k/$tie_pin"] || [llength [$net getBTerms]] > 0 || $loads > $spare_tie_fanout} {
    lappend untied "$name:[llength $drivers]:$loads"
  }
  set largest_fanout [expr {max($largest_fanout, $loads)}]
}
check spare_ties [expr {$tied > 0 && [llength $untied] == 0}] \
  "$tied inputs on [dict size $tie_nets] tie nets, fanout up to $largest_fanout of $spare_tie_fanout, faults: [lrange $untied 0 3]"

# Open outputs and supplies
set outputs 0
set driving {}
set unsupplied {}
foreach inst $spares {
  set in_use [dict exists $eco_used [$inst getName]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    set type [$term getSigType]
    if {$type in {POWER GROUND}} {
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        lappend unsupplied "[$inst getName]/[[$term getMTerm] getName]"
      }
      continue
    }
    if {$in_use || ![$term isOutputSignal] || [[$inst getMaster] getName] eq $spare_tie} {
      continue
    }
    incr outputs
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend driving "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
check spare_open_outputs [expr {$outputs > 0 && [llength $driving] == 0}] \
  "$outputs outputs, [llength $driving] on a net with other pins: [lrange $driving 0 3]"
check spare_supplies [expr {[llength $spares] > 0 && [llength $unsupplied] == 0}] \
  "[llength $unsupplied] supply pins off VDD and VSS: [lrange $unsupplied 0 3]"

# Placement status
# The database calls the FIXED status of DEF FIRM.
set loose [lmap inst $spares {expr {[$inst getPlacementStatus] ne "FIRM" ? [$inst getName] : [continue]}}]
check spare_fixed [expr {[llength $spares] > 0 && [llength $loose] == 0}] \
  "[llength $loose] spares not FIXED: [lrange $loose 0 3]"

# Places
# Every spare keeps the place, orientation and master that the spare stage
# gave it, and no spare is added or lost.
set places_file [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/rmsc"}]/spare_places.txt
set moved {}
set listed 0
if {[file exists $places_file]} {
  set file [open $places_file r]
  while {[gets $file line] >= 0} {
    lassign $line name x y orient master
    incr listed
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend moved "$name lost"
    } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
      lappend moved $name
    }
  }
  close $file
}
check spare_places [expr {$listed > 0 && $listed == [llength $spares] && [llength $moved] == 0}] \
  "[llength $spares] spares, $listed listed in $places_file, [llength $moved] moved or changed: [lrange $moved 0 3]"

# Area
set masters [dict create]
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  dict incr masters [$master getName]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
lassign $spare_area_range area_min area_max
check spare_area [expr {$spare_area >= $area_min && $spare_area <= $area_max}] \
  [format "%.1f um2, range %.0f to %.0f um2" $spare_area $area_min $area_max]
puts [format "info %-24s %d" spare_groups [dict size $groups]]
puts [format "info %-24s %s" spare_masters [lsort -stride 2 $masters]]
puts [format "info %-24s %.1f um2" spare_area $spare_area]

# Group boxes
# Each group keeps to its rows, so its box is at most that many rows high.
set boxes [dict create]
set scattered {}
set widest 0
dict for {group members} $groups {
  set x0 $core_x1
  set y0 $core_y1
  set x1 $core_x0
  set y1 $core_y0
  set rows [dict create]
  foreach inst $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    dict set rows [$box yMin] 1
  }
  dict set boxes $group [list $x0 $y0 $x1 $y1]
  set widest [expr {max($widest, $x1 - $x0)}]
  if {[dict size $rows] > $spare_group_rows || $y1 - $y0 > round($spare_group_rows * $row_height * $dbu)} {
    lappend scattered $group
  }
}
check spare_group_rows [expr {[dict size $boxes] > 0 && [llength $scattered] == 0}] \
  [format "%d groups on more than %d rows %s, widest %.2f um" [llength $scattered] $spare_group_rows \
    [lrange $scattered 0 5] [expr {double($widest) / $dbu}]]

# Keep-outs
set keepouts {}
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set grown [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    lappend macros $grown
    lappend keepouts [$inst getName] $grown
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend keepouts blockage [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set band [expr {round($spare_edge_band * $dbu)}]
set blocked {}
dict for {group box} $boxes {
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_x0 + $band || $y0 < $core_y0 + $band || $x1 > $core_x1 - $band || $y1 > $core_y1 - $band} {
    lappend blocked "$group:edge"
  }
  foreach {name keepout} $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      lappend blocked "$group:$name"
    }
  }
}
check spare_keepouts [expr {[dict size $boxes] > 0 && [llength $blocked] == 0}] \
  "[llength $blocked] groups in a macro halo, hard blockage or the $spare_edge_band um edge band: [lrange $blocked 0 3]"

# Grid
# A grid point has a group within half a pitch in x and y, that is in its
# grid cell, unless the point is in a macro with its halo. Two further groups
# may stand anywhere.
set pitch_x [expr {double($core_x1 - $core_x0) / $spare_columns}]
set pitch_y [expr {double($core_y1 - $core_y0) / $spare_rows}]
puts [format "info %-24s %.3f x %.3f um" spare_pitch [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
set occupied [dict create]
dict for {group box} $boxes {
  lassign $box x0 y0 x1 y1
  set i [expr {min($spare_columns - 1, max(0, int(floor((($x0 + $x1) / 2.0 - $core_x0) / $pitch_x))))}]
  set j [expr {min($spare_rows - 1, max(0, int(floor((($y0 + $y1) / 2.0 - $core_y0) / $pitch_y))))}]
  dict lappend occupied "$i $j" $group
}
set empty {}
set covered 0
for {set i 0} {$i < $spare_columns} {incr i} {
  for {set j 0} {$j < $spare_rows} {incr j} {
    if {[dict exists $occupied "$i $j"]} {
      continue
    }
    set x [expr {$core_x0 + ($i + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($j + 0.5) * $pitch_y}]
    set inside 0
    foreach box $macros {
      lassign $box kx0 ky0 kx1 ky1
      if {$x >= $kx0 && $x <= $kx1 && $y >= $ky0 && $y <= $ky1} {
        set inside 1
      }
    }
    if {$inside} {
      incr covered
    } else {
      lappend empty "$i,$j"
    }
  }
}
set extra [expr {[dict size $boxes] - [dict size $occupied]}]
check spare_grid [expr {[dict size $boxes] > 0 && [llength $empty] == 0 && $extra <= 2}] \
  "[dict size $occupied] of [expr {$spare_columns * $spare_rows}] grid points with a group, $covered in macros, $extra extra groups, empty: [lrange $empty 0 5]"

# Reach
# Each grid cell keeps only the groups that can be nearest to some point in
# it: those no farther from the cell than the largest distance from the cell
# to the best single group.
set group_boxes [dict values $boxes]
for {set i 0} {$i < $spare_columns} {incr i} {
  for {set j 0} {$j < $spare_rows} {incr j} {
    set cx0 [expr {$core_x0 + $i * $pitch_x}]
    set cy0 [expr {$core_y0 + $j * $pitch_y}]
    set cx1 [expr {$cx0 + $pitch_x}]
    set cy1 [expr {$cy0 + $pitch_y}]
    set bound Inf
    foreach box $group_boxes {
      lassign $box x0 y0 x1 y1
      set far 0
      foreach {x y} [list $cx0 $cy0 $cx0 $cy1 $cx1 $cy0 $cx1 $cy1] {
        set far [expr {max($far, max($x0 - $x, $x - $x1, 0) ** 2 + max($y0 - $y, $y - $y1, 0) ** 2)}]
      }
      set bound [expr {min($bound, $far)}]
    }
    set candidates($i,$j) {}
    foreach box $group_boxes {
      lassign $box x0 y0 x1 y1
      if {max($x0 - $cx1, $cx0 - $x1, 0) ** 2 + max($y0 - $cy1, $cy0 - $y1, 0) ** 2 <= $bound} {
        lappend candidates($i,$j) {*}$box
      }
    }
  }
}
set reach 0
set farthest ""
set visited 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
      [string match spare_* [$inst getName]]} {
    continue
  }
  incr visited
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set i [expr {min($spare_columns - 1, max(0, int(($x - $core_x0) / $pitch_x)))}]
  set j [expr {min($spare_rows - 1, max(0, int(($y - $core_y0) / $pitch_y)))}]
  set nearest Inf
  foreach {x0 y0 x1 y1} $candidates($i,$j) {
    set nearest [expr {min($nearest, max($x0 - $x, $x - $x1, 0) ** 2 + max($y0 - $y, $y - $y1, 0) ** 2)}]
  }
  if {$nearest > $reach} {
    set reach $nearest
    set farthest [format "%s at %.2f, %.2f" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}
set reach [expr {sqrt($reach) / $dbu}]
check spare_reach [expr {$visited > 0 && [llength $group_boxes] > 0 && $reach <= $spare_reach_limit}] \
  [format "%.2f um from %s to the nearest group, over %d cells, limit %.0f um" $reach $farthest $visited $spare_reach_limit]
