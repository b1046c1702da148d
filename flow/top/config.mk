# mce_top with the channel partitions and queue SRAMs as macros
export DESIGN_NAME     = mce_top
export DESIGN_NICKNAME = mce_top

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW     := $(PROJECT_ROOT)/flow/top
COMMON_FLOW  := $(PROJECT_ROOT)/flow/common

include $(COMMON_FLOW)/asap7.mk

# Macro views
# The partition comes as its abstract, one Liberty view per corner. The SRAM has a
# typical view only, which serves both corners and is derated in the SDC.
CHANNEL_VIEWS ?= $(PROJECT_ROOT)/build/channel/abstract
# The SRAM's LEF is a run-time copy made by sram_lef.py, whose rails leave room to reach its
# first pin once the SRAM is turned.
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(CHANNEL_VIEWS)/mce_channel.lef $(WORK_HOME)/sram/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(CHANNEL_VIEWS)/mce_channel_slow.lib $(SRAM_LIB)
export ADDITIONAL_SLOW_LIBS = $(CHANNEL_VIEWS)/mce_channel_slow.lib $(SRAM_LIB)
export ADDITIONAL_FAST_LIBS = $(CHANNEL_VIEWS)/mce_channel_fast.lib $(SRAM_LIB)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/mce_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE               = $(TOP_FLOW)/mce_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Scan enable stays free in the flow's timing, so that the shift paths get
# hold repair. Sign-off holds it in each mode.
export SCAN_ENABLE_FREE = 1

# Floorplan
# Die, core and keep-outs come from floorplan_top.py, run before this stage.
-include $(WORK_HOME)/floorplan/floorplan.mk
export TOP_FLOORPLAN_TCL   = $(WORK_HOME)/floorplan/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
# Ports are placed once the power grid is built, clear of its M5 straps.
export POST_PDN_TCL        = $(TOP_FLOW)/pin_place.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_swap.tcl
export MAX_ROUTING_LAYER   = M7

# Placement
# The top's two chains take scan_in[33:32] and scan_out[33:32].
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS           = 2
export SCAN_FIRST_CHAIN      = 32

# Clock tree, routing and final
include $(TOP_FLOW)/route.mk
