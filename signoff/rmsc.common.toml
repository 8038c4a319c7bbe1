# Sign-off settings by mode, macro, port and crossing, with the power goals and fault tests

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Scan is stitched in layout, so the synthesized netlist and the RTL have no chains.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement"

[power]
workload = "test=workload"

# Ports that the specification's budgets leave out. The scan ports carry no
# functional data in func, where the top level ties them next to the block,
# so they get a short external delay. The functional ports keep their func
# budgets in shift, where the tester holds them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bay_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks and asynchronous resets: the driver alone, since resets are bounded
# by set_max_delay and clocks have no port delay.
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*reset*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_R"

# Outputs that the interface fixes: bursts are 512-byte aligned and 32 beats
# long, so the low address bits and ARLEN are constants.
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]", "axi_arlen"]
reason = "ARADDR[8:0] is zero and ARLEN is 31 for every burst (interface, AXI pins)"

[[allow]]
what = "constant_output"
names = ["bay_data[22]", "bay_data[23]"]
reason = "the two top tag bits of a Bayer word are zero (specification, Infill and remosaic)"

# Inputs that carry nothing the engine needs
[[allow]]
what = "unread_input"
names = ["axi_rlast", "ahb_htrans"]
reason = "beats are counted, so RLAST is not needed; NONSEQ and SEQ both start a transfer, so only HTRANS[1] is decoded"

# Crossings between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.acknowledge_reg", "u_cdc_config.request_reg", "u_cdc_status.acknowledge_reg", "u_cdc_status.request_reg", "u_cdc_vector.acknowledge_reg", "u_cdc_vector.core_reset_reg", "u_cdc_vector.request_reg"]
reason = "four-phase request and acknowledge levels of the three handshakes, and the core reset state for vector reads, each through a two-flop rmsc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.transfer_reg"]
to = ["u_cdc_config.live_config", "u_cdc_config.live_enable_reg"]
reason = "configuration bundle, held from the request until the acknowledge returns; captured only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.transfer_reg"]
to = ["u_cdc_status.status"]
reason = "status bundle, held from the request until the acknowledge returns; captured only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_vector.transfer_address_reg"]
to = ["u_cdc_vector.read_address"]
reason = "vector read address, held from the request until the acknowledge returns; taken only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_vector.vector_data"]
to = ["u_ahb_regs.ahb_hrdata"]
reason = "vector read data, held in the response register from before the acknowledge rises until the request falls; taken only on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage_reg"]
modes = ["func"]
reason = "asynchronous core reset, synchronized for assertion and release"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_axi_reset.stage_reg"]
modes = ["func"]
reason = "asynchronous AXI reset, synchronized for assertion and release"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_reset.stage_reg"]
modes = ["func"]
reason = "asynchronous AHB reset, synchronized for assertion and release"

# Power of release 1.1 on the workload at the typical corner. The macros
# are left out, since the fakeram views charge every clock edge whatever
# the enable.
[[goal]]
figure = "clock_power_mw"
max = 6.0

[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 23.0

# The project's own checks, each seen to fail on a planted fault
[[fault]]
name = "ahb_error_reset"
patch = "tests/faults/ahb_error_reset.patch"
command = "bash tests/xprop/run.sh"
says = "XPROP FAIL"
