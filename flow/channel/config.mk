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
# Timing-driven global placement is off, because its rebuffering stops OpenSTA
# on this design with an out-of-range index in RequiredCmp::requiredsSave, at
# either reweight point. Placement then weighs wire length and routing only.
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL  = $(CHANNEL_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(CHANNEL_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(CHANNEL_FLOW)/post_detail_place.tcl
export SCAN_CHAINS           = 4
export SCAN_FIRST_CHAIN      = 0


# Clock tree and routing
include $(CHANNEL_FLOW)/backend.mk
