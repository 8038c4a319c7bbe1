# Flow settings by stage, read by the stages and by the floorplan check

# Floorplan
# The outline is frozen with the RTL. It is the 1.5:1 core that gives 48%
# utilization for the synthesized cells with scan and the macros, and the
# floorplan stage stops if the netlist no longer fits it within a point.
set utilization 0.48
set aspect_ratio 1.5
set row_height 0.27
set site_width 0.054
set core_width 234.90
set core_height 156.60
set core_margin_y 1.08
set core_margin_x [expr {$core_margin_y * $aspect_ratio}]
set macro_halo_x 2.16
set macro_halo_y 1.08
set stripe_channel 12.96
set stripe_gap 1.08
set tile_channel 16.2
set narrow_channel 10.0
set scan_growth {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Reserved M7 tracks
# The top level runs its buses on one M7 track in three over the block, so
# every third track from the first is blocked over the whole die.
set reserved_layer M7
set reserved_every 3
set reserved_first 0

# Clock trees
# Port registers stay within this much of their clock's mean arrival, at
# every corner and in both modes.
set port_skew_limit_ps 30.0

# Register clock pins stay within this slew at the typical corner, 5 ps
# inside the sign-off limit.
set clock_pin_slew_limit_ps 55.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Scan
set scan_chains 16
set hclk_chain 0

# Placement
set place_density 0.60
