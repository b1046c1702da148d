include = "signoff/mce_top.limits.toml"
design = "designs/mce_top.json"

[files]
synth = "build/top/results/asap7/mce_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/mce_top/base/6_final.odb"
gds = "build/top/results/asap7/mce_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/top/mce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/mce_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
lef = "build/top/sram/fakeregfile_128x64.lef"

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement, so the synthesized netlist has the scan ports unconnected"

[[allow]]
what = "unread_input"
names = ["req0_data[32]", "req0_data[33]", "req0_data[34]", "req0_data[35]", "req0_data[36]", "req0_data[37]", "req0_data[38]", "req0_data[39]", "req0_data[40]", "req0_data[41]", "req0_data[42]", "req0_data[43]", "req0_data[44]", "req0_data[45]", "req0_data[46]", "req0_data[47]", "req1_data[32]", "req1_data[33]", "req1_data[34]", "req1_data[35]", "req1_data[36]", "req1_data[37]", "req1_data[38]", "req1_data[39]", "req1_data[40]", "req1_data[41]", "req1_data[42]", "req1_data[43]", "req1_data[44]", "req1_data[45]", "req1_data[46]", "req1_data[47]"]
reason = "bits 47:32 of a stream packet are ignored in both request and configuration packets (doc/interface.rst, request streams)"

# The partition's command outputs leave registers on clk_col and clk_row,
# which are generated inside the partition. Its Liberty view carries arcs only
# from clock ports, so these outputs look unclocked at the top, which wires
# them straight to its ports beside the forwarded clocks. Flat timing across
# both levels (scripts/flat_timing.py) times them against clk_col_N and
# clk_row_N.
[[crossing]]
scheme = "other"
from = ["u_channel_*.row_cmd", "u_channel_*.col_cmd", "u_channel_*.col_tag"]
to = ["row_cmd_*", "col_cmd_*", "col_tag_*"]
reason = "source-synchronous command outputs, launched inside each partition by the divided clock that is forwarded beside them (doc/interface.rst, command ports); the partition view has no clock arc to them"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset input is asserted asynchronously and synchronized by two flip-flops on clk_core"

[[macro]]
name = "mce_channel"
lef = "build/channel/abstract/mce_channel.lef"
gds = "build/channel/results/asap7/mce_channel/base/6_final.gds"
lib = { slow = "build/channel/abstract/mce_channel_slow.lib", typical = "build/channel/abstract/mce_channel_typical.lib", fast = "build/channel/abstract/mce_channel_fast.lib" }

# Drivers and loads: the streams come from NoC flops through a buffer of
# about BUFx2 strength, and every output sees one flop or buffer pin and a
# short wire, about 3 fF.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# div_sync and the scan ports in functional mode take the request streams'
# budgets, as they come from the same clock domain of the NoC.
[[timing.port]]
name = ["div_sync", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# Scan shift: the tester drives and samples every port against clk_shift at
# 10 ns, with 4 ns on each side.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
