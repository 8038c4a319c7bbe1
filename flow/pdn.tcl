# Power grid: M1/M2 rails, M5/M6 straps, M8/M9 mesh with block pins on M9

set input 2_floorplan.odb
source flow/open.tcl
source flow/settings.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M9 straps are centred on the track after a reserved one, and the pair and
# the pitch are whole groups of three tracks. The stacks from M6 use the
# kit's single-cut vias, whose M7 landing is one track wide, so each lands on
# a free M7 track. pdngen's generated stacks here have M7 landings 0.288 um
# wide, which would cover a reserved track.
set group [expr {0.064 * $reserved_every}]
set m9_width 1.6
set m9_spacing [expr {$group * ceil($m9_width / $group) - $m9_width}]
set m9_pitch [expr {$group * round(21.6 / $group)}]
set track_x [expr {0.016 + 0.064 * ($reserved_first + 1)}]
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m9_offset [expr {fmod($track_x - $core_x, $group) + 8 * $group}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -max_columns 1 -fixed_vias {VIA67 VIA78 VIA89} -cut_pitch 0.114

# M8 straps
# They sit between the M6 pairs, so no M8 strap meets the M8 landing of a
# stack of the other supply. They are a grid of their own because pdngen
# takes M6 straps under M8 ones in the same grid for a channel to repair.
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer M8 -width 1.6 -spacing 3.8 -pitch 21.6 -offset 3.405
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The macros' supplies are M4 rails across their width, met by the M5 straps
# that run over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Reserved M7 tracks
# Blocked after pdngen, which drops any via stack beside an obstruction even
# where the spacing is kept.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer $reserved_layer]
set track_xs [[$block findTrackGrid $layer] getGridX]
set half [expr {[$layer getWidth] / 2}]
set die_top [[$block getDieArea] yMax]
set reserved 0
for {set i $reserved_first} {$i < [llength $track_xs]} {incr i $reserved_every} {
  set x [lindex $track_xs $i]
  odb::dbObstruction_create $block $layer [expr {$x - $half}] 0 [expr {$x + $half}] $die_top
  incr reserved
}
puts "pdn reserved_m7_tracks $reserved of [llength $track_xs]"

# Checks
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
