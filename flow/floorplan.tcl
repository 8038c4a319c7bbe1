# Floorplan: outline from the synthesized area, macros, pins, blockages, taps

set input netlist
source flow/open.tcl
source flow/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area after synthesis with scan
# Every flop becomes the scan flop of the same drive and Vt, so the core is
# sized for the larger cells now.
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFFHQNx[123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> flop vt]} {
    set scan_master [$db findMaster [dict get $scan_growth $flop]_ASAP7_75t_$vt]
    set scan_cell [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $scan_cell - $area}]
    incr flops
  }
}

# Core and die
set synthesized_utilization [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
if {abs($synthesized_utilization - $utilization) > 0.01} {
  error [format "floorplan: the netlist fills %.1f%% of the frozen core, not %.0f%%" \
    [expr {100 * $synthesized_utilization}] [expr {100 * $utilization}]]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

set report [open $build/floorplan.txt w]
foreach {name value} [list \
    standard_cells_um2 $cell_area scan_growth_um2 $scan_area flops $flops \
    macros_um2 $macro_area core_um2 [expr {$core_width * $core_height}] \
    core_width_um $core_width core_height_um $core_height \
    die_width_um $die_width die_height_um $die_height \
    utilization $synthesized_utilization] {
  puts $report [format "%-20s %.3f" $name $value]
  puts [format "floorplan %-20s %.3f" $name $value]
}
close $report

# Macros by role
proc macros_named {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set long_macros [macros_named *long* fakeram_256x64]
set short_macros [macros_named *short* fakeram_256x64]
set tile_macros [macros_named *tile* fakeram_256x64]
set vector_macros [macros_named * fakeram7_256x32]
foreach {role list count} [list long $long_macros 2 short $short_macros 2 tile $tile_macros 2 vector $vector_macros 1] {
  if {[llength $list] != $count} {
    error "floorplan: found [llength $list] $role macros, expected $count"
  }
}

# A macro's x is kept on the site grid, so the rows cut beside it stay on
# sites, and its y on the M4 pitch inside the core, which puts its pins on M4
# tracks.
proc place_at {inst x y orient} {
  global core_x0 core_y0 site_width
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {round(0.048 * $dbu)}]
  set ix [expr {round(($core_x0 + $site_width * round(($x - $core_x0) / $site_width)) * $dbu)}]
  set steps [expr {round($y * $dbu) / double($pitch)}]
  set iy [expr {$pitch * int($y <= $core_y0 ? ceil($steps) : floor($steps))}]
  $inst setOrient $orient
  $inst setLocation $ix $iy
  $inst setPlacementStatus FIRM
}

set macro_width 16.72
set macro_height 42.0

# Stripe macros
# Two columns against the west edge with their pins facing east: long
# against the edge, short beside it, and the pixel writer in the channel.
# The two macros of a column stand a small gap apart, since abutting ones
# broke M4 spacing at the upper macro's lowest pin.
set short_x [expr {$core_x0 + $macro_width + $stripe_channel}]
set stripe_y {}
foreach index {1 2} {
  lappend stripe_y [expr {$core_y1 - $index * $macro_height - ($index - 1) * $stripe_gap}]
}
foreach inst $long_macros y $stripe_y {
  place_at $inst $core_x0 $y MY
}
foreach inst $short_macros y $stripe_y {
  place_at $inst $short_x $y MY
}

# Tile macros
# On the north edge above the infill, pins facing each other across the
# channel of the AXI write path.
set tile_center [expr {$core_x0 + 0.70 * $core_width}]
set tile_west [expr {$tile_center - $tile_channel / 2 - $macro_width}]
set tile_east [expr {$tile_center + $tile_channel / 2}]
place_at [lindex $tile_macros 0] $tile_west [expr {$core_y1 - $macro_height}] MY
place_at [lindex $tile_macros 1] $tile_east [expr {$core_y1 - $macro_height}] R0

# Vector macro
# On the south edge below best select, pins facing west toward the AHB side.
set vector_x [expr {$core_x0 + 0.55 * $core_width}]
place_at [lindex $vector_macros 0] $vector_x $core_y0 R0

# Narrow channels
# A gap under the channel limit between two macros, or between a macro and
# the core edge, gets a hard blockage: cells there would block the macro
# pins' access and could not be reached by taps.
set boxes {}
foreach inst [concat $long_macros $short_macros $tile_macros $vector_macros] {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set blocked 0
foreach a $boxes {
  lassign $a ax0 ay0 ax1 ay1
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    set gap [expr {$bx0 - $ax1}]
    if {$gap > $row_height && $gap < $narrow_channel && $by0 < $ay1 && $ay0 < $by1} {
      create_blockage -region [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      incr blocked
    }
    set gap [expr {$by0 - $ay1}]
    if {$gap > $row_height && $gap < $narrow_channel && $bx0 < $ax1 && $ax0 < $bx1} {
      create_blockage -region [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
      incr blocked
    }
  }
  foreach {x0 y0 x1 y1 gap} [list \
      $core_x0 $ay0 $ax0 $ay1 [expr {$ax0 - $core_x0}] \
      $ax1 $ay0 $core_x1 $ay1 [expr {$core_x1 - $ax1}] \
      $ax0 $core_y0 $ax1 $ay0 [expr {$ay0 - $core_y0}] \
      $ax0 $ay1 $ax1 $core_y1 [expr {$core_y1 - $ay1}]] {
    if {$gap > $row_height && $gap < $narrow_channel} {
      create_blockage -region [list $x0 $y0 $x1 $y1]
      incr blocked
    }
  }
}
puts "floorplan narrow_channel_blockages $blocked"

# Pins
# Each interface keeps its edge. Pins go on M4 on the west and east edges and
# on M5 on the north and south edges, at a pitch of whole tracks.
proc place_edge {ports edge start pitch} {
  global die_width die_height
  set names [lsort -dictionary [lmap port $ports {get_full_name $port}]]
  set position $start
  foreach name $names {
    switch $edge {
      west  { set layer M4; set track [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]; set location [list 0 $track] }
      east  { set layer M4; set track [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]; set location [list $die_width $track] }
      north { set layer M5; set track [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]; set location [list $track $die_height] }
      south { set layer M5; set track [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]; set location [list $track 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    set position [expr {$position + $pitch}]
  }
}

suppress_message PPL 70

# Pixel input beside the writer channel, resets below it, AHB in the
# south-west corner
set channel_bottom [lindex $stripe_y 1]
place_edge [get_ports {pix_valid pix_ready pix_data[*]}] west [expr {$channel_bottom + 6.0}] 0.384
place_edge [get_ports {core_rst_n aresetn}] west [expr {$channel_bottom - 4.0}] 0.96
place_edge [get_ports {hclk hresetn}] west [expr {$core_y0 + 26.0}] 0.96
place_edge [get_ports {ahb_* irq}] west [expr {$core_y0 + 4.0}] 0.24

# Clock on the north edge just east of the stripe columns
place_edge [get_ports core_clk] north [expr {$short_x + $macro_width + 6.0}] 0

# AXI over the tile channel
set axi_ports [get_ports axi_*]
set axi_span [expr {[llength $axi_ports] * 0.144}]
place_edge $axi_ports north [expr {$tile_center - $axi_span / 2}] 0.144

# Bayer output in the middle of the east edge
set bay_ports [get_ports bay_*]
place_edge $bay_ports east [expr {$die_height / 2 - [llength $bay_ports] * 0.384 / 2}] 0.384

# Scan
# Chain i enters and leaves in the i-th sixteenth of the south edge, so a
# chain stitched over a vertical strip of the core starts and ends at its
# own pins. Chain 0 is the hclk chain, nearest the AHB corner.
place_edge [get_ports {scan_mode scan_en}] south [expr {$core_x0 + 1.0}] 0.96
set strip [expr {$core_width / $scan_chains}]
for {set i 0} {$i < $scan_chains} {incr i} {
  set center [expr {$core_x0 + ($i + 0.5) * $strip}]
  place_edge [get_ports "scan_in\[$i\]"] south [expr {$center - 0.48}] 0
  place_edge [get_ports "scan_out\[$i\]"] south [expr {$center + 0.48}] 0
}

# Taps
# Rows are cut around each macro by its halo.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

write_db $build/2_floorplan.odb
