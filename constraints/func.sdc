# Functional mode of rmsc, in ps and fF

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test mode off
set_case_analysis 0 [get_ports scan_mode]
# Chains not shifting
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so their delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Pixel input
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 445 [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core_outside -max 445 [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pix_ready]

# Bayer output
set_input_delay {*}$core_outside -max 355 [get_ports bay_ready]
set_input_delay {*}$core_outside -min 0 [get_ports bay_ready]
set_output_delay {*}$core_outside -max 355 [get_ports {bay_valid bay_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {bay_valid bay_data[*]}]

# AXI4 read
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_rready}]
set_input_delay {*}$core_outside -max 490 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 490 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# AHB-Lite and interrupt
set hclk_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$hclk_outside -max 1100 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1100 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Scan ports
# The chains carry nothing in this mode and the top level ties the scan
# ports next to the block, so each is timed at its pin with 100 ps outside,
# against its chain's clock, to keep every endpoint constrained. Chain 0
# holds the hclk registers.
set core_chains {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_scan_inputs [get_ports [lmap i $core_chains {format "scan_in\[%d\]" $i}]]
set core_scan_outputs [get_ports [lmap i $core_chains {format "scan_out\[%d\]" $i}]]
set_input_delay {*}$core_outside -max 100 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$hclk_outside -max 100 [get_ports scan_in[0]]
set_input_delay {*}$hclk_outside -min 0 [get_ports scan_in[0]]
set_output_delay {*}$hclk_outside -max 100 [get_ports scan_out[0]]
set_output_delay {*}$hclk_outside -min 0 [get_ports scan_out[0]]

# Reset inputs
# Each reset is asserted and released through a two-register synchronizer in
# its clock, so only the wire to the first stage is bounded, to a third of
# the core period so that most of the cycle is left for that stage to settle.
# The input delay of 0 gives the port an arrival for the bound to start from.
set_input_delay -clock core_clk 0 [get_ports {core_rst_n aresetn}]
# Wire from core_rst_n and aresetn to their first stages
set_max_delay 300 -ignore_clock_latency -from [get_ports {core_rst_n aresetn}]
# An asynchronous reset has no hold relation to the clock
set_false_path -hold -from [get_ports {core_rst_n aresetn}]
# aresetn also gates axi_arvalid at the pin, so that ARVALID falls with the
# reset. A maximum delay still subtracts the port's output delay of 490, so
# the bound of 790 leaves 300 for the wire and gate inside the block.
set_max_delay 790 -ignore_clock_latency -from [get_ports aresetn] -to [get_ports axi_arvalid]
set_input_delay -clock hclk 0 [get_ports hresetn]
# Wire from hresetn to its first stage
set_max_delay 300 -ignore_clock_latency -from [get_ports hresetn]
# An asynchronous reset has no hold relation to the clock
set_false_path -hold -from [get_ports hresetn]

# Synchronizers between hclk and core_clk
# A level signal enters the first stage of an rmsc_sync, whose wire gets the
# same bound of a third of the core period.
set first_stages [get_pins -of_objects [get_cells -hierarchical {*stage_reg[0]*}] -filter "name == D"]
# Levels from hclk into core_clk synchronizers
set_max_delay 300 -ignore_clock_latency -from [get_clocks hclk] -to $first_stages
# Levels from core_clk into hclk synchronizers
set_max_delay 300 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages

# Bundles between hclk and core_clk
# The configuration, status and vector words stay in their transfer
# registers from the request until the acknowledge has crossed back, at
# least four periods of the receiving clock, so one such period bounds them.
# Hold is not checked on a crossing, since the clocks have no fixed phase.
# Configuration bundle, one core_clk period
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# No hold check from hclk to core_clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Status and vector bundles, one hclk period
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# No hold check from core_clk to hclk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
