# Functional mode with a two-cycle ratio loop, which the tracker report must refuse

source constraints/func.sdc

# Ratio update loop
# Two cycles for the ratio update, the exception that the tracker report
# must find.
set_multicycle_path 2 -setup -from [get_cells {u_pix_in/u_tracker/ratio*}] -to [get_cells {u_pix_in/u_tracker/ratio*}]
# Hold kept at the launch edge
set_multicycle_path 1 -hold -from [get_cells {u_pix_in/u_tracker/ratio*}] -to [get_cells {u_pix_in/u_tracker/ratio*}]
