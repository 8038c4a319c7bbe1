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

# Spares
# Groups of spare cells for a metal-only ECO stand on a grid of 12 columns
# by 9 rows over the core, each group in three rows of cells. A grid point
# inside a macro, halo, blockage or the band along the core edge moves to the
# nearest free place within half a pitch, or has no group. Two more groups
# stand at the centres of the AHB registers and of the crossings.
set spare_columns 12
set spare_rows 9
set spare_group_rows 3
set spare_edge_band 4.0
set spare_reach_limit 20.0

# About 2% of release 1.1's standard-cell area of 13,987 um2
set spare_area_range {250.0 310.0}
set spare_mix {
  SDFHx1_ASAP7_75t_L 2 ICGx1_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 INVx1_ASAP7_75t_L 3 BUFx2_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1
}

# Every spare input is tied low, by tie cells of the group that drive at most
# eight pins each. They are of a Vt flavour that synthesis doesn't use for
# ties, so the tree stage's one-tie-per-load repair never reaches them.
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 8
