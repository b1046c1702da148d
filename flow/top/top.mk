# mce_top from synthesis to GDS, a stage rerun only when the content of its inputs changes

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
OPENROAD ?= openroad
# Runs repeat exactly only at a fixed thread count.
TOP_CORES ?= 12
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  WORK_HOME=$(TOP_WORK) CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) NUM_CORES=$(TOP_CORES) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'

TOP_SYNTH_INPUTS = $(TOP_ROOT)/rtl/mce_pkg.sv $(sort $(wildcard $(TOP_ROOT)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv)) $(TOP_FLOW)/config.mk $(TOP_ROOT)/flow/common/asap7.mk \
  $(TOP_FLOW)/mce_top.func.sdc $(TOP_FLOW)/sram_lef.py \
  $(TOP_CHANNEL_VIEWS)/mce_channel_slow.lib $(TOP_CHANNEL_VIEWS)/mce_channel_fast.lib
TOP_FLOORPLAN_INPUTS = $(TOP_FLOW)/floorplan_top.py $(TOP_FLOW)/macro_place.tcl $(TOP_FLOW)/pin_place.tcl \
  $(TOP_ROOT)/scripts/check_port_tracks.py \
  $(TOP_FLOW)/pdn.tcl $(TOP_ROOT)/flow/common/scan_swap.tcl $(TOP_CHANNEL_VIEWS)/mce_channel.lef
TOP_PLACE_INPUTS = $(TOP_ROOT)/flow/common/scan_stitch.tcl $(TOP_FLOW)/place_report.tcl
TOP_CTS_INPUTS = $(TOP_FLOW)/route.mk $(TOP_FLOW)/cts_pre.tcl $(TOP_FLOW)/cts_post.tcl $(TOP_FLOW)/layout_report.tcl \
                 $(TOP_ROOT)/flow/common/scan_restitch.tcl
TOP_GRT_INPUTS = $(TOP_FLOW)/grt_pre.tcl
TOP_FINAL_INPUTS = $(TOP_FLOW)/eco_vt.tcl $(TOP_FLOW)/eco_extract.tcl $(TOP_FLOW)/eco_clock_balance.tcl \
  $(wildcard $(TOP_ROOT)/build/channel/results/asap7/mce_channel/base/6_final.gds)

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top final-top top-stamps-force
synth-top: $(TOP_STAMPS)/synth.done
floorplan-top: $(TOP_STAMPS)/floorplan.done
place-top: $(TOP_STAMPS)/place.done
cts-top: $(TOP_STAMPS)/cts.done
grt-top: $(TOP_STAMPS)/grt.done
route-top: $(TOP_STAMPS)/route.done
final-top: $(TOP_STAMPS)/final.done

# Content stamps
# A stamp is rewritten only when the names or contents of its inputs change, so its date
# moves only then.
define top-stamp
$(TOP_STAMPS)/$(1).hash: top-stamps-force
	@mkdir -p $$(@D)
	@(echo '$(DONT_USE_CELLS)' $(2); cat $(2) /dev/null) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call top-stamp,synth,$(TOP_SYNTH_INPUTS)))
$(eval $(call top-stamp,floorplan,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call top-stamp,place,$(TOP_PLACE_INPUTS)))
$(eval $(call top-stamp,cts,$(TOP_CTS_INPUTS)))
$(eval $(call top-stamp,grt,$(TOP_GRT_INPUTS)))
$(eval $(call top-stamp,final,$(TOP_FINAL_INPUTS)))

# SRAM abstract
TOP_SRAM_LEF = $(TOP_WORK)/sram/fakeregfile_128x64.lef
$(TOP_SRAM_LEF): $(TOP_FLOW)/sram_lef.py
	mkdir -p $(@D)
	$(PYTHON) $(TOP_FLOW)/sram_lef.py --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --out $@

# Synthesis
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash | $(TOP_SRAM_LEF)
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
	$(OPENROAD) -python -exit $(TOP_ROOT)/scripts/check_port_tracks.py $(TOP_RESULTS)/2_floorplan.odb
	touch $@

# Command ports clear of the M5 straps: the check on the floorplan, and on a copy with one port
# moved beside a strap, on which it must fail
.PHONY: check-port-tracks check-port-tracks-cases
check-port-tracks: $(TOP_STAMPS)/floorplan.done
	$(OPENROAD) -python -exit $(TOP_ROOT)/scripts/check_port_tracks.py $(TOP_RESULTS)/2_floorplan.odb

check-port-tracks-cases: $(TOP_STAMPS)/floorplan.done
	mkdir -p $(TOP_WORK)/cases
	$(OPENROAD) -python -exit $(TOP_ROOT)/tests/cases/port_tracks/bad_col_tag.py \
	  $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/cases/port_tracks_bad.odb
	@if $(OPENROAD) -python -exit $(TOP_ROOT)/scripts/check_port_tracks.py $(TOP_WORK)/cases/port_tracks_bad.odb \
	    > $(TOP_WORK)/cases/port_tracks_bad.log 2>&1; then \
	  echo "check_port_tracks passed the bad copy, and must fail"; exit 1; fi
	@grep -qF -f $(TOP_ROOT)/tests/cases/port_tracks/expected.txt $(TOP_WORK)/cases/port_tracks_bad.log || \
	  { echo "check_port_tracks failed without its line:"; cat $(TOP_WORK)/cases/port_tracks_bad.log; exit 1; }
	@echo "bad copy fails, as required: $$(grep '^FAIL' $(TOP_WORK)/cases/port_tracks_bad.log)"

# Placement
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/floorplan.done $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) do-place
	$(TOP_ORFS) TOP_STAGE=3_3_place_gp RUN_SCRIPT=$(TOP_FLOW)/place_report.tcl \
	  RUN_LOG_NAME_STEM=place_report_gp run
	$(TOP_ORFS) TOP_STAGE=3_5_place_dp RUN_SCRIPT=$(TOP_FLOW)/place_report.tcl \
	  RUN_LOG_NAME_STEM=place_report_dp run
	touch $@

# Slack, clocks and routing of a stage, one session a corner
TOP_REPORT = $(foreach corner,slow fast,$(TOP_ORFS) TOP_STAGE=$(1) CORNERS=$(corner) \
  RUN_SCRIPT=$(TOP_FLOW)/layout_report.tcl RUN_LOG_NAME_STEM=$(1)_$(corner)_report run &&) true

# Clock tree
$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/place.done $(TOP_STAMPS)/cts.hash
	$(TOP_ORFS) do-cts
	$(call TOP_REPORT,4_cts)
	touch $@

# Global route, judged before detailed routing
$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/cts.done $(TOP_STAMPS)/grt.hash
	$(TOP_ORFS) do-5_1_grt
	$(call TOP_REPORT,5_1_grt)
	touch $@

# Detailed route and filler cells
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/grt.done
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final database, netlist, SPEF and GDS
# The GDS comes last, so that the figures are written even where the partition's GDS is missing.
# Drivers within 5% of Liberty's slew limit on the final extraction take the SLVT cell of the
# same footprint (eco_vt.tcl): one pin of run r13 read 323 ps at SS against 320. The same
# session then balances the partitions' clock pins against the top's flops on that extraction
# (eco_clock_balance.tcl): in run r18 the partitions' latest leaves came 35.5 ps late.
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/route.done $(TOP_STAMPS)/final.hash
	$(TOP_ORFS) POST_DENSITY_FILL_TCL=$(TOP_FLOW)/eco_vt.tcl do-finish
	$(call TOP_REPORT,6_final)
	$(OPENROAD) -python -exit $(TOP_ROOT)/scripts/placement_picture.py $(TOP_RESULTS)/6_final.odb \
	  $(TOP_WORK)/mce_top_route.png
	$(TOP_ORFS) do-gds
	touch $@
