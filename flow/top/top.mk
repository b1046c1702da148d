# mce_top through placement, a stage rerun only when the content of its inputs changes

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/top
TOP_WORK ?= $(TOP_ROOT)/build/top
TOP_CHANNEL_VIEWS ?= $(TOP_ROOT)/build/channel/abstract
TOP_RESULTS = $(TOP_WORK)/results/asap7/mce_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/mce_top/base
TOP_STAMPS = $(TOP_WORK)/stamps

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has
# no scan twin.
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  WORK_HOME=$(TOP_WORK) CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) NUM_CORES=4 'DONT_USE_CELLS=$(DONT_USE_CELLS)'

TOP_SYNTH_INPUTS = $(TOP_ROOT)/rtl/mce_pkg.sv $(sort $(wildcard $(TOP_ROOT)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv)) $(TOP_FLOW)/config.mk $(TOP_ROOT)/flow/common/asap7.mk \
  $(TOP_FLOW)/mce_top.func.sdc \
  $(TOP_CHANNEL_VIEWS)/mce_channel_slow.lib $(TOP_CHANNEL_VIEWS)/mce_channel_fast.lib
TOP_FLOORPLAN_INPUTS = $(TOP_FLOW)/floorplan_top.py $(TOP_FLOW)/macro_place.tcl $(TOP_FLOW)/pin_place.tcl \
  $(TOP_FLOW)/pdn.tcl $(TOP_ROOT)/flow/common/scan_swap.tcl $(TOP_CHANNEL_VIEWS)/mce_channel.lef
TOP_PLACE_INPUTS = $(TOP_ROOT)/flow/common/scan_stitch.tcl $(TOP_FLOW)/place_report.tcl

.PHONY: synth-top floorplan-top place-top top-stamps-force
synth-top: $(TOP_STAMPS)/synth.done
floorplan-top: $(TOP_STAMPS)/floorplan.done
place-top: $(TOP_STAMPS)/place.done

# Content stamps
# A stamp is rewritten only when the names or contents of its inputs change, so its date
# moves only then.
define top-stamp
$(TOP_STAMPS)/$(1).hash: top-stamps-force
	@mkdir -p $$(@D)
	@(echo '$(DONT_USE_CELLS)' $(2); cat $(2)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call top-stamp,synth,$(TOP_SYNTH_INPUTS)))
$(eval $(call top-stamp,floorplan,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call top-stamp,place,$(TOP_PLACE_INPUTS)))

# Synthesis
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# Floorplan
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/synth.done $(TOP_STAMPS)/floorplan.hash
	mkdir -p $(TOP_WORK)/floorplan
	$(PYTHON) $(TOP_FLOW)/floorplan_top.py --channel-lef $(TOP_CHANNEL_VIEWS)/mce_channel.lef \
	  --sram-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  --synth-stat $(TOP_REPORTS)/synth_stat.txt \
	  --tcl $(TOP_WORK)/floorplan/floorplan.tcl --mk $(TOP_WORK)/floorplan/floorplan.mk
	$(TOP_ORFS) do-floorplan
	touch $@

# Placement
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/floorplan.done $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) do-place
	$(TOP_ORFS) TOP_STAGE=3_3_place_gp RUN_SCRIPT=$(TOP_FLOW)/place_report.tcl \
	  RUN_LOG_NAME_STEM=place_report_gp run
	$(TOP_ORFS) TOP_STAGE=3_5_place_dp RUN_SCRIPT=$(TOP_FLOW)/place_report.tcl \
	  RUN_LOG_NAME_STEM=place_report_dp run
	touch $@
