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
(run r07), so the final stage report reads the routed top against the new
views, without extraction of the top (global-route parasitics)::

   setup: worst slack 180.9 ps, TNS 0.0 ps, at u_stream_port_0.in_high_q[14]$_DFFE_PP_/D
   hold: worst slack -91.7 ps, TNS -6629.0 ps, at u_queue_sram_0.u_ram/raddr_in[3]
   partition view: clk_core latency 182.7 ps, its own earliest flop at 37.1 ps (mce_channel_slow.lib)
   top flops: 3907, arrival 448.0 to 473.6 ps, mean 459.0
   partition flops: 8, arrival 348.6 to 358.5 ps, mean 351.6
   clk_core insertion 516.3 ps (late, u_queue_sram_4.u_ram/rclk), skew 135.5 ps over flops, SRAM pins and partition flops

At FF: hold -80.8 ps, insertion 305.6 ps, skew 80.0 ps. The top's tree was
balanced to the estimated view's 290.6 ps of partition latency; the routed
view gives 182.7 ps, so the partitions' leaves now arrive about 100 ps ahead
of the top's and the top misses hold. The top has to be built again from its
clock tree with the routed partition's views.

The picture ``runs/mce_top_route.png`` shows the routed top.

Not run on the top: extraction, the sign-off run, flat timing and the clock
report on routed data, and the scan flush through its chains.
