# Boxes of the final placement by unit, for the floorplan picture

# The ECO picture reads the ECO stage's own database. The final stage adds
# only supply connections to it, so its cells and wires are the final ones.
set input 6_final.odb
if {[info exists ::env(ECO_NETS)]} {
  set input 5_3_eco.odb
}
read_db $::env(BUILD)/$input
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box} {
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

# Units by instance name
# Synthesis is flat and each cell keeps the hierarchical prefix of its unit.
# The operand registers in the window's matcher loop count with the matchers.
set units {
  {^u_pix_in/}                    pixel_input
  {^u_stripe_buf/}                stripe_buffers
  {^u_window/matcher\\?\[}        matchers
  {^u_window/u_best/}             best_select
  {^u_window/}                    window
  {^u_vec_mem/}                   vector_memory
  {^u_merge/}                     merge
  {^u_infill/}                    infill
  {^u_remosaic/}                  remosaic
  {^u_axi_rd/}                    axi_port
  {^u_ahb_regs/}                  ahb_registers
  {^u_(cdc_[a-z]+|[a-z]+_reset)/} crossings
}

# Cells added by the flow
# Buffers that placement repair, hold repair and the clock tree add inside a
# unit keep the unit's prefix, so they are told apart by their leaf names.
set flow_leaf {/(hold|place|wire|load_slew|input|output|split|rebuffer|clone|clkload)[0-9]+$|/(clkbuf|delaybuf)_}

proc unit_of {inst} {
  if {[[$inst getMaster] getType] ne "CORE"} {
    return flow
  }
  set name [$inst getName]
  if {[string match spare_* $name]} {
    return spares
  }
  if {[regexp $::flow_leaf $name]} {
    return flow
  }
  foreach {pattern unit} $::units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return flow
}

# Die, macros and standard cells
set boxes [open $::env(BUILD)/floorplan_boxes.txt w]
puts $boxes "die rmsc [microns [$block getDieArea]]"
set counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $boxes "macro [$inst getName] [microns [$inst getBBox]]"
    dict incr counts macro
    continue
  }
  set unit [unit_of $inst]
  puts $boxes "$unit [$inst getName] [microns [$inst getBBox]]"
  dict incr counts $unit
}
close $boxes

# Cells by unit
# A unit without cells means that the names no longer match the hierarchy,
# and the picture would draw that unit as added by the flow.
foreach {pattern unit} $units {
  if {![dict exists $counts $unit]} {
    error "no cells of unit $unit, named $pattern"
  }
  puts [format "picture %-16s %7d" $unit [dict get $counts $unit]]
}
puts [format "picture %-16s %7d" flow [dict get $counts flow]]
puts [format "picture %-16s %7d" spares [expr {[dict exists $counts spares] ? [dict get $counts spares] : 0}]]
puts [format "picture %-16s %7d" macro [dict get $counts macro]]

# ECO nets
if {[info exists ::env(ECO_NETS)]} {
  source flow/eco_image.tcl
}
