# Timing of the final database in one mode, at the slow and fast corners

set corners {slow fast}
set input 6_final.odb
source flow/open.tcl
source flow/settings.tcl
source flow/stage_report.tcl

set mode $::env(MODE)
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
foreach corner $corners {
  read_spef -corner $corner $build/6_final_$corner.spef
}
check_constraints

report_stage "final $mode"

set reports $build/timing_$mode
file mkdir $reports
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/hold_$corner.rpt
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$corner.rpt
}
report_clock_skew > $reports/skew.rpt

# Worst paths by clock
# Ten setup paths of each clock at the slow corner and ten hold paths at the
# fast corner, in full and as one line each.
set summary [open $reports/summary.txt w]
foreach {check corner delay} {setup slow max hold fast min} {
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    report_checks -path_delay $delay -corner $corner -path_group $clock -group_path_count 10 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${check}_${corner}_$clock.rpt
    set ends [find_timing_paths -path_delay $delay -corner $corner -path_group $clock -group_path_count 10]
    if {[llength $ends] == 0} {
      error "no $check path of $clock at the $corner corner"
    }
    foreach end $ends {
      puts $summary [format "%s %s %s %-8s %8.1f  %s -> %s" $mode $check $corner $clock [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
}
close $summary
