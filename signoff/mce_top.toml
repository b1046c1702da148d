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

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement, so the synthesized netlist has the scan ports unconnected"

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
