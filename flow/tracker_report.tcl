# Tracker register-to-register paths on the final database at the slow corner

set input 6_final.odb
source flow/open.tcl
source flow/settings.tcl

set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_spef -corner slow $build/6_final_slow.spef

set tracker [get_cells {u_pix_in/u_tracker/*} -filter "ref_name =~ SDFH*"]
set pins [get_pins -of_objects $tracker -filter "direction == input"]
report_checks -path_delay max -from $tracker -to $pins -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/tracker_paths.rpt

# Worst path and the Vt of its cells
set path [lindex [find_timing_paths -path_delay max -from $tracker -to $pins] 0]
set vts [dict create]
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] eq "output"} {
    regexp {_ASAP7_75t_([A-Z]+)$} [get_property [get_cells -of_objects $pin] ref_name] -> vt
    dict incr vts $vt
  }
}
puts [format "tracker_wns_ps %.1f  %s -> %s  Vt of its cells: %s" [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $vts]
