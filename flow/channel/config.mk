# mce_channel, the channel partition
export DESIGN_NAME     = mce_channel
export DESIGN_NICKNAME = mce_channel

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
CHANNEL_FLOW := $(PROJECT_ROOT)/flow/channel
COMMON_FLOW  := $(PROJECT_ROOT)/flow/common

include $(COMMON_FLOW)/asap7.mk

# Synthesis
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/mce_pkg.sv \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/channel/*.sv))
export SDC_FILE               = $(CHANNEL_FLOW)/mce_channel.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Scan enable stays free in the flow's timing, so that the shift paths get
# hold repair. Sign-off holds it in each mode.
export SCAN_ENABLE_FREE = 1

# Floorplan
# Outline, pins and grid numbers come from flow/floorplan.py.
-include $(WORK_HOME)/floorplan/mce_channel.mk
export FOOTPRINT_TCL     = $(CHANNEL_FLOW)/pins.tcl
export MAX_ROUTING_LAYER = M6
export TAPCELL_TCL       = $(CHANNEL_FLOW)/tapcell.tcl
export PDN_TCL           = $(CHANNEL_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL  = $(CHANNEL_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(CHANNEL_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(CHANNEL_FLOW)/post_detail_place.tcl
export SCAN_CHAINS           = 4
export SCAN_FIRST_CHAIN      = 0


# Repair margins
# Every repair_design step aims 15% below Liberty's slew limit and 10% below
# its capacitance limit. Without a margin, 71 pins of run r07 read up to
# 349 ps at SS after extraction against 320, 9% over the global-route estimate.
export SLEW_MARGIN = 15
export CAP_MARGIN  = 10

# Clock tree and routing
include $(CHANNEL_FLOW)/backend.mk
