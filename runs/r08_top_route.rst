r08: the top from synthesis to GDS
==================================

``make final-top`` (flow/top of commit 42434a6, NUM_CORES 4) with the
partition views written from the partition's clock-tree database of the r06
flow (``ABSTRACT_SOURCE`` 4_cts, placement parasitics, so every figure here
is an estimate). Those views come from the netlist before the assertion
guard; the LEF, and so the floorplan and the pins, are the same as the routed
partition's, and the Liberty differs in its clock latency and arc delays.

The tree runs from the root mux, fixed beside the ``clk_core`` port, through
one BUFx24 along the spine. The queue SRAMs' clock gates are taken off the
clock before the tree and hung on the register tree after it, and raised to
ICGx4, so the SRAM clock pins land with the top's flops. The top's own stage
reports (``flow/top/layout_report.tcl``, one session a corner) at global
route::

   setup: worst slack 165.2 ps, TNS 0.0 ps, at u_stream_port_0.in_high_q[11]$_DFFE_PP_/D
   hold: worst slack 23.2 ps, TNS 0.0 ps, at u_power_arbiter.request_q[7]$_DFF_P_/D
   partition view: clk_core latency 290.6 ps, its own earliest flop at 101.9 ps (mce_channel_slow.lib)
   top flops: 3907, arrival 472.1 to 499.2 ps, mean 483.9
   SRAM clock pins: 16, arrival 483.4 to 508.1 ps, mean 501.3
   clk_core insertion 541.7 ps (late, u_queue_sram_4.u_ram/rclk), skew 51.6 ps over flops, SRAM pins and partition flops
   global route overflow: 0
   cells: 26385 (taps and fill left out), 3538.3 um2; die 193.21 x 326.70 um; core utilization 89.8% with macros

At FF the same report gives hold +13.5 ps and 66.6 ps of skew. Arrival at
the partitions' flops is the partition pin's arrival plus the view's
latency.

Detailed routing with 4 threads went from 13,400 violations after iteration
0 to 0, and the final stage wrote the database and the GDS with the routed
partition's GDS merged in (``[INFO] No orphan cells in the final layout``).

By then the partition views had been rewritten from the routed partition
(run r07), so the final stage report of that run read the top against the new
views. The report extracts the top with OpenRCX (``6_final.spef``, one RC set
for both corners)::

   setup: worst slack 180.9 ps, TNS 0.0 ps, at u_stream_port_0.in_high_q[14]$_DFFE_PP_/D
   hold: worst slack -91.7 ps, TNS -6629.0 ps, at u_queue_sram_0.u_ram/raddr_in[3]
   partition view: clk_core latency 182.7 ps, its own earliest flop at 37.1 ps (mce_channel_slow.lib)
   clk_core insertion 516.3 ps (late, u_queue_sram_4.u_ram/rclk), skew 135.5 ps over flops, SRAM pins and partition flops

The tree had been balanced to the estimated view's 290.6 ps of partition
latency. The top was then built again from synthesis with the routed
partition's views and the same committed flow (``make final-top``, 130
minutes at 4 threads, 1 h 43 of it in detailed routing). Its final stage
report, with the top extracted::

   setup: worst slack 174.5 ps, TNS 0.0 ps, at u_stream_port_1.req_ready$_SDFF_PN0_/D
   hold: worst slack 39.0 ps, TNS 0.0 ps (SS)
   hold: worst slack 12.5 ps, TNS 0.0 ps (FF)
   clk_core insertion 378.5 ps (late, u_queue_sram_4.u_ram/rclk), skew 37.7 ps over flops, SRAM pins and partition flops

At FF the insertion is 223.3 ps and the skew 24.4 ps. Detailed routing ended
with no violations, global routing had no overflow, and the GDS holds the
routed partition's GDS. The report lists 12 pins over the 0.32 ns slew limit
at SS (worst 354 ps at ``place3804/A``), which global-route estimates did not
show. About 1,950 hold buffers (7% of cells) sit mostly on scan paths, FIFO
shifts and SRAM write pins. The picture ``runs/mce_top_route.png`` shows the
routed top.

These are the flow's own figures. Not run on the top: the sign-off run, flat
timing and the clock report on sign-off's extraction, shift-mode timing, and
the scan flush through its chains. Sign-off's SRAM macro entry does not yet
name the run-time SRAM LEF copy that the flow uses
(``build/top/sram/fakeregfile_128x64.lef``).

Sign-off run on r08
-------------------

``signoff run signoff/mce_top.toml -j 8 --record`` on the r08 top (with the
SRAM entry naming the flow's LEF copy) ended ``SIGNOFF FAIL``: 18 checks
pass, among them slack (setup +176.8 ps, hold +12.5 ps), clocks, drc (3 of
3 items, 1,926 s), lvs, routing, macros, grid, placement, sdc, exceptions,
bench, coverage and mutants. Eight checks could not read the netlist::

   ERROR: Cannot add cell `\test_mode_column_0' because a signal with the same
   name was already created at .../layout/final.v:8154.7-8154.25!

``flow/top/cts_pre.tcl`` had given the four test_mode column buffers and
their output nets the same names, which Verilog does not allow in one
module; OpenROAD's own netlist reader took it, Yosys did not (rtl,
structure, crossings, equiv, gatesim, power, ir). Extraction then left the
four nets without parasitics (the parasitics check). The buffers are now
named ``test_mode_column_N_buffer``, and the top is built again from its
clock tree (run r10). Electrical failed on the 12 slew pins at SS, which the
next run repairs with a 15% slew margin in the top's flow; constrained on
the command ports (the 'tool:' rows); levels because the partition's own
run is not a pass.
