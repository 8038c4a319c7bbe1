# Register clock-pin slew at the typical corner, read by the ECO stage

# A pin's slew property is the worst over the loaded corners, so this runs
# in a session of its own with the typical views alone. It reads them
# itself, since the stages' common set-up knows the slow and fast corners
# only.
set platform /opt/orfs/flow/platforms/asap7
set build $::env(BUILD)
set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef

foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_TT_nldm] $group]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_db $build/5_route.odb
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build/eco.spef

# Drivers of the leaves over the margin
set limit $::env(CLOCK_SLEW_LIMIT)
set drivers {}
set worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $limit} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set name [get_full_name [get_cells -of_objects $driver]]
  if {$name ni $drivers} {
    lappend drivers $name
  }
}
puts "clock_slew worst_ps [format %.1f $worst] drivers [llength $drivers]"

set list_file [open $build/clock_slew_drivers.txt w]
foreach name $drivers {
  puts $list_file $name
}
close $list_file
