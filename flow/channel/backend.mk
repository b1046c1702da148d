# mce_channel from the clock tree to GDS

# Clock tree
# The tree is repaired after the SDC is read again with the tree built, so
# that the port budgets count from the mean register clock arrival.
export PRE_CTS_TCL            = $(CHANNEL_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CHANNEL_FLOW)/post_cts.tcl
export FLOW_SDC               = $(CHANNEL_FLOW)/mce_channel.func.sdc
export CTS_BUF_LIST           = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The tree builder's arguments, the flow's own two (sink clustering, clock
# net repair) and two more. Behind the 132 clock gates of release 1.1 the
# tree builder hung 273 dummy loads (25.9 um2, 0.46 points of utilization)
# on its H-tree levels, and the routed partition of run r26 stood at 64.1%
# utilization against the 62 +/- 2% window. Judged at global route on run
# r25's placement (run r27): without dummy loads and with BUFx4f as the
# sink-cluster buffer, utilization 63.19% in place of 63.84%, register clock
# latency at SS mean 387.1 ps (391.5), latest 438.5 ps (446.1), clk_core
# setup skew 30.8 ps (30.9), worst clock-pin slew 50.5 ps (52.0). Smaller
# H-tree buffers as well (-tree_buf BUFx4f) cost 18 ps of mean latency,
# which the top's insertion limit cannot spare, and are not used.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_buffer BUFx4f_ASAP7_75t_L -dont_use_dummy_load
# The tree builder chooses its own leaf clusters (10 sinks within 50 um on
# the placement of run r14). With 12 sinks within 20 um, set from run r07's
# clock-pin slew, run r14 came out of routing with the q_rd_data capture
# registers 40 to 50 ps behind the mean port register at SS, over sign-off's
# port skew limit. Judged at global route on that placement, the tree
# builder's own clusters give +12.3 ps in place of +60.7 ps there, and the
# worst register clock-pin slew at SS falls from 83.3 to 61.5 ps.

# Routing
export SKIP_REPORT_METRICS = 1

# Hold margin
# Most hold repairs here are scan paths between neighbouring flops. Flat
# timing reads a block's hold 4 to 6 ps worse than its own run, and 8 ps
# covers that without a buffer on every chain link. With the clock gates,
# paths between registers behind two different gates can read 2 to 18 ps
# short at sign-off where the flow's estimate read them met (runs r23 and
# r24); 12 ps here (r24) did not prevent that and cost 200 hold buffers, so
# the margin stays at 8 ps and the hold round on the routed partition
# (flow/common/eco_hold.tcl) repairs what the estimate misses.
export HOLD_SLACK_MARGIN = 8

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(CHANNEL_FLOW)/pre_global_route.tcl
