name,figure,value
rmsc,bench_cycles,8804
rmsc,bench_sites_per_kcycle,1000
rmsc,cell_area_um2,14367.9
rmsc,core_area_um2,36785.3
rmsc,die_area_um2,37807.1
rmsc,excepted_endpoints,724
rmsc,exceptions,24
rmsc,hold_slack_ns,0.007428
rmsc,max_delays_ns,3.689
rmsc,period_ns,0.889
rmsc,power_mw,71.0194
rmsc,setup_slack_ns,0.032611
rmsc,standard_cell_power_mw,22.895
rmsc,synth_cells,79905
rmsc,timed_endpoints,89113
rmsc,wire_length_um,449173
