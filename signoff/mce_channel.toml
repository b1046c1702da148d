include = "signoff/mce_channel.limits.toml"
design = "designs/mce_channel.json"

[files]
synth = "build/channel/results/asap7/mce_channel/base/1_synth.v"
odb = "build/channel/results/asap7/mce_channel/base/6_final.odb"
gds = "build/channel/results/asap7/mce_channel/base/6_final.gds"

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
