# mce_channel from the clock tree to GDS

# Clock tree
# The tree is repaired after the SDC is read again with the tree built, so
# that the port budgets count from the mean register clock arrival.
export PRE_CTS_TCL            = $(CHANNEL_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CHANNEL_FLOW)/post_cts.tcl
export FLOW_SDC               = $(CHANNEL_FLOW)/mce_channel.func.sdc
export CTS_BUF_LIST           = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Leaf clusters of at most 12 sinks within 20 um. Clustered by the buffers'
# capacitance alone, the gated trees of u_bank_head left register clock pins
# up to 65 um from their leaf buffer, at 80.5 ps of slew at TT (run r07)
# against 60.
export CTS_CLUSTER_SIZE       = 12
export CTS_CLUSTER_DIAMETER   = 20

# Routing
export SKIP_REPORT_METRICS = 1

# Hold margin
# Most hold repairs here are scan paths between neighbouring flops. Flat
# timing reads a block's hold 4 to 6 ps worse than its own run, and 8 ps
# covers that without a buffer on every chain link.
export HOLD_SLACK_MARGIN = 8

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(CHANNEL_FLOW)/pre_global_route.tcl
