# mce_top settings from the clock tree to the GDS

# Clock tree
# Timing repair after the tree runs in the hook, once the SDC has been read again with the
# tree in place, because the port budgets follow the mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder sizes its buffers from three strengths. With BUFx12 alone
# (run r28) the tree drew 3.38 mW of the top's own 5.35 mW on the workload,
# and the drop peaked at 2.48% of VSS over a cluster of delay buffers; on
# r28's placement the three sizes cut the tree's power by 23% at global
# route for 8.5 ps more latency to the latest register (run r29, trial b).
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx8_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
export PRE_CTS_TCL  = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
# SDC_FILE is cleared before the tree stage, so the hook takes the SDC under this name.
export TOP_SDC_FILE = $(TOP_FLOW)/mce_top.func.sdc

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl
# Slew is repaired 15% inside Liberty's limit. With no margin, 12 pins of run r08 read up to
# 354 ps at SS against 320 after extraction, 10.6% over the global-route estimate.
export SLEW_MARGIN = 15

# Final
# The partition's GDS is merged in when it exists. Without it the merge stops, unless
# GDS_WITHOUT_CHANNEL = 1 is given, which leaves the eight partition cells empty.
CHANNEL_GDS ?= $(PROJECT_ROOT)/build/channel/results/asap7/mce_channel/base/6_final.gds
ifneq ($(wildcard $(CHANNEL_GDS)),)
export ADDITIONAL_GDS = $(CHANNEL_GDS)
else ifeq ($(GDS_WITHOUT_CHANNEL),1)
export GDS_ALLOW_EMPTY = fake.*|mce_channel
endif
