include = "signoff/mce_channel.limits.toml"
design = "designs/mce_channel.json"

# The partition's build folder; a trial build in another folder is judged
# with -D channel_work=FOLDER.
[vars]
channel_work = "build/channel"

[files]
synth = "$channel_work/results/asap7/mce_channel/base/1_2_yosys.v"
odb = "$channel_work/results/asap7/mce_channel/base/6_final.odb"
gds = "$channel_work/results/asap7/mce_channel/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/channel/mce_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/channel/mce_channel.shift.sdc"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement, so the synthesized netlist has the scan ports unconnected"

# Partition port budgets. The inner ports split the core cycle between the top
# and the partition, half each; q_rd_data comes straight from the SRAM pins and
# gets what the derated SRAM read and the wire leave. The command outputs carry
# the block's budgets plus 40 ps for the top's wire from the partition pin to
# the block port.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["col_cmd*", "col_tag*"]
modes = ["func"]
output_ns = [0.0, 1.04]

[[timing.port]]
name = ["row_cmd*"]
modes = ["func"]
output_ns = [0.0, 2.04]

# Scan shift: every port is timed against clk_shift at 10 ns, half the period
# on each side of the partition edge.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Bits that the interface fixes
[[allow]]
what = "constant_output"
names = ["row_cmd[20]", "col_cmd[13]", "q_pop_bank[5]"]
reason = "the bank fields are 6 bits wide for up to 48 banks; at BANKS = 24 their top bit is always 0 (doc/interface.rst, command formats and the SRAM entry)"

[[allow]]
what = "unread_input"
names = ["q_rd_data[0]", "q_rd_data[49]", "q_rd_data[50]", "q_rd_data[51]", "q_rd_data[52]", "q_rd_data[53]", "q_rd_data[54]", "q_rd_data[55]", "q_rd_data[56]", "q_rd_data[57]", "q_rd_data[58]", "q_rd_data[59]", "q_rd_data[60]", "q_rd_data[61]", "q_rd_data[62]", "q_rd_data[63]"]
reason = "an SRAM entry uses bits 48:1 (48:44 the arrival epoch); bit 0 is written as 1 and 63:49 as 0, and the partition knows which entries are valid from its push and pop counts (doc/interface.rst, the SRAM entry)"

[[allow]]
what = "unread_input"
names = ["cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "no configuration field is wider than 13 bits (doc/interface.rst, configuration packet)"
