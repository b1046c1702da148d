{"top": "mce_top",
 "files": ["rtl/mce_pkg.sv", "rtl/lib/clock_gate.sv", "rtl/lib/clock_mux.sv", "rtl/lib/sync_2ff.sv", "rtl/models/fakeregfile_128x64.sv", "rtl/channel/*.sv", "rtl/top/*.sv"],
 "inc": [],
 "clocks": [{"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25}, {"port": "clk_shift", "period_ns": 10, "target_ns": 10}],
 "reset": {"port": "rst_n", "active": "low", "sync": false},
 "bench": {"top": "mce_top_tb", "files": ["tb/mce_top_tb.sv"], "inc": [], "data": [], "seconds": 20, "timescale": "1ns/1ps",
           "plusargs": ["+test=workload +seed=1", "+test=random +seed=2", "+test=one_bank +seed=3", "+test=directed +seed=4", "+test=reset +seed=5", "+test=sync +seed=6", "+test=budget +seed=7", "+test=config +seed=8", "+test=stamp +seed=9", "+test=timing +seed=10", "+test=shift +seed=11", "+test=behind +seed=12"]},
 "spec": "doc/spec.rst", "model": "model/mce_model.py", "macros": ["fakeregfile_128x64", "mce_channel"], "platform": "asap7",
 "flow": {"config": "flow/top/config.mk", "sdc": ["flow/top/mce_top.func.sdc"]},
 "goal": null, "lineage": {"kind": "own", "documents": []}}
