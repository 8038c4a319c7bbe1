name,figure,value
rmsc,bench_cycles,8804
rmsc,bench_sites_per_kcycle,1000
rmsc,cell_area_um2,14261.6
rmsc,core_area_um2,36785.3
rmsc,die_area_um2,37807.1
rmsc,excepted_endpoints,734
rmsc,exceptions,26
rmsc,hold_slack_ns,0.008514
rmsc,max_delays_ns,4.479
rmsc,period_ns,0.889
rmsc,power_mw,70.8373
rmsc,setup_slack_ns,0.032541
rmsc,standard_cell_power_mw,22.7136
rmsc,synth_cells,79721
rmsc,timed_endpoints,89133
rmsc,wire_length_um,451138
rmsc-eco,bench_cycles,8804
rmsc-eco,bench_sites_per_kcycle,1000
rmsc-eco,cell_area_um2,14331.9
rmsc-eco,core_area_um2,36785.3
rmsc-eco,die_area_um2,37807.1
rmsc-eco,excepted_endpoints,728
rmsc-eco,exceptions,24
rmsc-eco,hold_slack_ns,0.00844
rmsc-eco,max_delays_ns,3.689
rmsc-eco,period_ns,0.889
rmsc-eco,power_mw,70.856
rmsc-eco,setup_slack_ns,0.031707
rmsc-eco,standard_cell_power_mw,22.732
rmsc-eco,synth_cells,79921
rmsc-eco,timed_endpoints,89133
rmsc-eco,wire_length_um,450345
