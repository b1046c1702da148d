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
