# Timing repair at the slow corner

set input 4_2_scan_chains.odb
source flow/open.tcl
source flow/settings.tcl

read_constraints constraints/func.sdc

# scan_en and scan_mode are left free here, so that they get port buffers
# and their nets are repaired like any other. Held by case analysis, the net
# of 22,000 scan enables is never buffered.
unset_case_analysis [get_ports {scan_en scan_mode}]

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

repair_design
report_worst_slack -max

repair_timing -setup -repair_tns 100
report_worst_slack -max

# Supplies of the new buffers
global_connect

write_db $build/4_3_repair.odb
