# Holds the final layout to the Vt and outline targets. Prints one line a
# check and exits non-zero on any miss.

source flow/settings.tcl
set build $::env(BUILD)
read_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/6_final.odb"}]

set block [ord::get_db_block]
set misses 0

proc check {name ok detail} {
  global misses
  puts [format "%-4s %-24s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
  if {!$ok} {
    incr misses
  }
}

proc area_of {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Cells by Vt
# Taps, fill and the spare cells are left out, since they carry no logic.
# The spares still count in the cell area.
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set macro_area 0.0
set spare_cells 0
set spare_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_cell_area [expr {$spare_cell_area + [area_of $master]}]
    set cell_area [expr {$cell_area + [area_of $master]}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set share [expr {100.0 * [dict get $counts SL] / $cells}]
check slvt_share [expr {$share <= 35.0}] \
  [format "%.1f%% of %d cells (RVT %d, LVT %d, SLVT %d), limit 35%%" $share $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
puts [format "info spare_cells              %d cells of %.1f um2, out of the Vt counts, in the cell area" \
  $spare_cells $spare_cell_area]

# Outline
# The core keeps the floorplan's size and aspect, and the final utilization
# is reported against it.
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]
set floorplan [dict create]
set file [open $build/floorplan.txt r]
while {[gets $file line] >= 0} {
  dict set floorplan {*}$line
}
close $file
check core_outline [expr {abs($width - [dict get $floorplan core_width_um]) < 0.001 &&
    abs($height - [dict get $floorplan core_height_um]) < 0.001}] \
  [format "%.3f x %.3f um, floorplan %.3f x %.3f um" $width $height \
    [dict get $floorplan core_width_um] [dict get $floorplan core_height_um]]
check core_aspect [expr {abs($width / $height - $aspect_ratio) < 0.001}] [format "%.3f" [expr {$width / $height}]]
check start_utilization [expr {[dict get $floorplan utilization] <= $utilization + 0.005}] \
  [format "%.1f%% at the floorplan, target %.0f%%" [expr {100 * [dict get $floorplan utilization]}] [expr {100 * $utilization}]]
puts [format "info final_utilization        %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / ($width * $height)}] $cell_area $macro_area [expr {$width * $height}]]

# Spare cells
source scripts/check_spares.tcl

if {$misses} {
  puts "check_layout: $misses misses"
  exit 1
}
puts "check_layout: all met"
