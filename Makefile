# Brocket-MCE build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 10
PYTHON    ?= python3
OPENROAD  ?= openroad

# The platform sets DONT_USE_CELLS itself, so ours goes on make's command
# line. DFFHQx4 is barred because it has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: all model
all: place-channel

# The Murphi models and the reference model's self-test, outside CI (needs rumur)
model:
	sh model/run_models.sh

# Channel partition
CHANNEL_RTL     ?= rtl/mce_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/channel/*.sv))
CHANNEL_CONFIG  := $(CURDIR)/flow/channel/config.mk
CHANNEL_WORK    ?= $(CURDIR)/build/channel
CHANNEL_RESULTS := $(CHANNEL_WORK)/results/asap7/mce_channel/base
CHANNEL_REPORTS := $(CHANNEL_WORK)/reports/asap7/mce_channel/base
CHANNEL_STAMPS  := $(CHANNEL_WORK)/stamps
CHANNEL_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(CHANNEL_CONFIG) WORK_HOME=$(CHANNEL_WORK) \
                   NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
                   VERILOG_FILES='$(abspath $(CHANNEL_RTL))'

CHANNEL_SETTINGS = flow/channel/config.mk flow/common/asap7.mk
CHANNEL_SYNTH_INPUTS = $(CHANNEL_RTL) flow/channel/mce_channel.func.sdc $(CHANNEL_SETTINGS)
CHANNEL_FLOORPLAN_INPUTS = $(CHANNEL_RESULTS)/1_2_yosys.v $(CHANNEL_RESULTS)/1_synth.sdc \
                           flow/floorplan.py flow/channel/pins.tcl flow/channel/tapcell.tcl \
                           flow/channel/pdn.tcl flow/common/scan_swap.tcl $(CHANNEL_SETTINGS)
CHANNEL_PLACE_INPUTS = $(CHANNEL_STAMPS)/floorplan flow/common/scan_stitch.tcl \
                       flow/channel/pre_global_place.tcl flow/channel/post_global_place.tcl \
                       flow/channel/post_detail_place.tcl \
                       $(CHANNEL_SETTINGS)

# A stage is redone when the content of its inputs changes. Each stamp holds
# a hash of them and is rewritten only when that hash moves, so its date
# changes only then.
define write_stamp
	@mkdir -p $(dir $@)
	@(echo '$(DONT_USE_CELLS)'; cat $(filter-out FORCE,$^)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(CHANNEL_STAMPS)/synth: $(CHANNEL_SYNTH_INPUTS) FORCE
	$(write_stamp)

$(CHANNEL_STAMPS)/floorplan: $(CHANNEL_FLOORPLAN_INPUTS) FORCE
	$(write_stamp)

$(CHANNEL_STAMPS)/place: $(CHANNEL_PLACE_INPUTS) FORCE
	$(write_stamp)

.PHONY: synth-channel floorplan-channel place-channel abstract-channel check-floorplan-channel

synth-channel: $(CHANNEL_RESULTS)/1_synth.odb

$(CHANNEL_RESULTS)/1_synth.odb $(CHANNEL_RESULTS)/1_2_yosys.v $(CHANNEL_RESULTS)/1_synth.sdc &: $(CHANNEL_STAMPS)/synth
	$(CHANNEL_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) flow/floorplan.py channel --report-only \
	  --stat $(CHANNEL_REPORTS)/synth_stat.txt --netlist $(CHANNEL_RESULTS)/1_2_yosys.v

floorplan-channel: $(CHANNEL_RESULTS)/2_floorplan.odb

$(CHANNEL_RESULTS)/2_floorplan.odb: $(CHANNEL_STAMPS)/floorplan
	$(PYTHON) flow/floorplan.py channel --stat $(CHANNEL_REPORTS)/synth_stat.txt \
	  --netlist $(CHANNEL_RESULTS)/1_2_yosys.v --out $(CHANNEL_WORK)/floorplan
	$(CHANNEL_ORFS) do-floorplan

place-channel: $(CHANNEL_RESULTS)/3_place.odb

$(CHANNEL_RESULTS)/3_place.odb: $(CHANNEL_STAMPS)/place $(CHANNEL_RESULTS)/2_floorplan.odb
	$(CHANNEL_ORFS) do-place
	$(foreach stage,3_4_place_resized 3_place,$(CHANNEL_ORFS) run REPORT_STAGE=$(stage) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=$(stage)_report &&) true

# Clock tree, routing and GDS
CHANNEL_BACKEND = flow/channel/backend.mk $(CHANNEL_SETTINGS)
CHANNEL_CTS_INPUTS = $(CHANNEL_STAMPS)/place flow/channel/pre_cts.tcl flow/channel/post_cts.tcl flow/common/post_cts.tcl \
                     flow/common/scan_restitch.tcl \
                     flow/common/clock_wires.tcl flow/channel/mce_channel.func.sdc $(CHANNEL_BACKEND)
CHANNEL_ROUTE_INPUTS = $(CHANNEL_STAMPS)/cts flow/channel/pre_global_route.tcl $(CHANNEL_BACKEND)

$(CHANNEL_STAMPS)/cts: $(CHANNEL_CTS_INPUTS) FORCE
	$(write_stamp)

$(CHANNEL_STAMPS)/route: $(CHANNEL_ROUTE_INPUTS) FORCE
	$(write_stamp)

.PHONY: cts-channel grt-channel route-channel final-channel

cts-channel: $(CHANNEL_RESULTS)/4_cts.odb

$(CHANNEL_RESULTS)/4_cts.odb: $(CHANNEL_STAMPS)/cts $(CHANNEL_RESULTS)/3_place.odb
	$(CHANNEL_ORFS) do-cts

grt-channel: $(CHANNEL_RESULTS)/5_1_grt.odb

$(CHANNEL_RESULTS)/5_1_grt.odb: $(CHANNEL_STAMPS)/route $(CHANNEL_RESULTS)/4_cts.odb
	$(CHANNEL_ORFS) do-5_1_grt

route-channel: $(CHANNEL_RESULTS)/5_route.odb

$(CHANNEL_RESULTS)/5_route.odb: $(CHANNEL_RESULTS)/5_1_grt.odb
	$(CHANNEL_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-channel: $(CHANNEL_RESULTS)/6_final.gds

# The ECO round (flow/common/eco.tcl) runs with CHANNEL_ECO = 1, as the hook
# after density fill, with the typical corner loaded as well for its reports.
# It writes 6_1_fill.odb; the final report and the GDS follow from that.
# CHANNEL_ECO = clock runs the clock-leaf round (flow/channel/eco_clock.tcl)
# at the typical corner, which gives slow clock sinks a leaf buffer of their
# own and routes the nets it touched again. Its first run (r16) stopped in
# detailed routing with DRT-1231, so it is not part of the default flow.
# CHANNEL_ECO = hold, the default, runs the hold round (flow/common/eco_hold.tcl)
# on the routed partition with its own extraction, and routes the nets it
# touched again.
CHANNEL_ECO ?= hold
ifeq ($(CHANNEL_ECO),hold)
CHANNEL_FINAL_INPUTS = $(CHANNEL_STAMPS)/route flow/common/eco_hold.tcl flow/common/via_rc.tcl \
  flow/common/clock_wires.tcl
CHANNEL_FILL_SETTINGS = CORNERS='slow fast' KEEP_VARS=1 POST_DENSITY_FILL_TCL=$(CURDIR)/flow/common/eco_hold.tcl \
  ECO_SDC=$(CURDIR)/flow/channel/mce_channel.func.sdc ECO_GRT_TCL=$(CURDIR)/flow/channel/pre_global_route.tcl
else ifeq ($(CHANNEL_ECO),1)
CHANNEL_FINAL_INPUTS = $(CHANNEL_STAMPS)/route flow/common/eco.tcl flow/common/via_rc.tcl
CHANNEL_FILL_SETTINGS = CORNERS='slow typical fast' KEEP_VARS=1 POST_DENSITY_FILL_TCL=$(CURDIR)/flow/common/eco.tcl \
  ECO_SDC=$(CURDIR)/flow/channel/mce_channel.func.sdc ECO_GRT_TCL=$(CURDIR)/flow/channel/pre_global_route.tcl
else ifeq ($(CHANNEL_ECO),clock)
CHANNEL_FINAL_INPUTS = $(CHANNEL_STAMPS)/route flow/channel/eco_clock.tcl flow/channel/eco_extract_after.tcl \
  flow/top/eco_extract.tcl flow/common/via_rc.tcl flow/common/clock_wires.tcl
CHANNEL_FILL_SETTINGS = CORNERS=typical KEEP_VARS=1 POST_DENSITY_FILL_TCL=$(CURDIR)/flow/channel/eco_clock.tcl \
  ECO_SDC=$(CURDIR)/flow/channel/mce_channel.func.sdc
else
CHANNEL_FINAL_INPUTS = $(CHANNEL_STAMPS)/route
endif

$(CHANNEL_STAMPS)/final: $(CHANNEL_FINAL_INPUTS) FORCE
	$(write_stamp)

$(CHANNEL_RESULTS)/6_final.gds: $(CHANNEL_RESULTS)/5_route.odb $(CHANNEL_STAMPS)/final
	$(CHANNEL_ORFS) $(CHANNEL_FILL_SETTINGS) do-6_1_fill do-6_1_fill.sdc
	$(CHANNEL_ORFS) do-6_final.sdc do-6_report elapsed do-gds

# Each corner's view is written in a session of its own, because with two
# corners loaded the fast view takes the slow clock-to-output. The views come
# from the routed partition; CI takes them from placement (estimates).
CHANNEL_ABSTRACT := $(CHANNEL_WORK)/abstract
CHANNEL_ABSTRACT_SOURCE ?= 6_final
CHANNEL_ABSTRACT_INPUT = $(if $(filter 3_place 4_cts,$(CHANNEL_ABSTRACT_SOURCE)),$(CHANNEL_RESULTS)/$(CHANNEL_ABSTRACT_SOURCE).odb,$(CHANNEL_RESULTS)/6_final.gds)

abstract-channel: $(CHANNEL_ABSTRACT)/mce_channel.lef

$(CHANNEL_ABSTRACT)/source: FORCE
	@mkdir -p $(dir $@)
	@echo $(CHANNEL_ABSTRACT_SOURCE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHANNEL_ABSTRACT)/mce_channel.lef: $(CHANNEL_ABSTRACT_INPUT) $(CHANNEL_ABSTRACT)/source \
                                     flow/channel/abstract.tcl flow/common/via_rc.tcl flow/channel/mce_channel.func.sdc
	$(foreach corner,slow typical fast,$(CHANNEL_ORFS) run CORNERS=$(corner) \
	  RUN_SCRIPT=$(CURDIR)/flow/channel/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(corner) \
	  ABSTRACT_SOURCE=$(CHANNEL_ABSTRACT_SOURCE) \
	  ABSTRACT_SDC=$(CURDIR)/flow/channel/mce_channel.func.sdc ABSTRACT_DIR=$(CHANNEL_ABSTRACT) &&) true

check-floorplan-channel: $(CHANNEL_RESULTS)/3_place.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py --level channel \
	  --odb $(CHANNEL_RESULTS)/3_place.odb --config $(CHANNEL_CONFIG) --work $(CHANNEL_WORK)

.PHONY: FORCE
FORCE:

include flow/top/top.mk

# Landing checks, as CI runs them
.PHONY: ci
ci:
	bash scripts/ci.sh

# Four-state reset check, first with the dividers left unaligned, which must fail
.PHONY: xcheck
xcheck:
	@mkdir -p build/bench
	@if sh scripts/xcheck.sh +no_sync > build/bench/xcheck_no_sync.log 2>&1; then \
	  echo "XCHECK with +no_sync passed, and must fail"; exit 1; fi
	@grep -q '^XCHECK FAIL' build/bench/xcheck_no_sync.log || \
	  { echo "XCHECK with +no_sync stopped without its FAIL line"; tail -n 5 build/bench/xcheck_no_sync.log; exit 1; }
	@echo "with +no_sync, as required: $$(grep '^XCHECK [0-9]' build/bench/xcheck_no_sync.log)"
	sh scripts/xcheck.sh

# Scan shift simulation through every chain, on the routed netlists
SCAN_WORK  := $(CURDIR)/build/scan
SCAN_SHIFT  = --set test_mode=1 --set scan_enable=1 --set rst_n=1

.PHONY: scan-flush scan-flush-channel scan-flush-top
scan-flush: scan-flush-channel scan-flush-top

scan-flush-channel: $(CHANNEL_RESULTS)/6_final.gds
	$(PYTHON) scripts/scan_flush.py --netlist $(CHANNEL_RESULTS)/6_final.v --top mce_channel \
	  --clock clk_core $(SCAN_SHIFT) --out $(SCAN_WORK)/channel

scan-flush-top: $(TOP_STAMPS)/final.done $(CHANNEL_RESULTS)/6_final.gds
	$(PYTHON) scripts/scan_flush.py --netlist $(TOP_RESULTS)/6_final.v \
	  --netlist $(CHANNEL_RESULTS)/6_final.v --top mce_top --clock clk_shift $(SCAN_SHIFT) \
	  --out $(SCAN_WORK)/top

# Divider phase: the sixteen forwarded clocks against the bond-side dividers,
# on RTL and on the final netlists of both levels, then once with a fault
# that must be caught. CI runs the RTL part (divider-phase-rtl).
DIVIDER_TOP_NETLIST     ?= $(TOP_RESULTS)/6_final.v
DIVIDER_CHANNEL_NETLIST ?= $(CHANNEL_RESULTS)/6_final.v
DIVIDER_WORK            ?= build/divider_phase
DIVIDER_RECORD          ?= runs/divider_phase.txt
DIVIDER_FAULT           ?= drop-sync

.PHONY: divider-phase divider-phase-rtl
divider-phase:
	$(PYTHON) scripts/divider_phase.py --level rtl --level netlist --top-netlist $(DIVIDER_TOP_NETLIST) \
	  --channel-netlist $(DIVIDER_CHANNEL_NETLIST) --out $(DIVIDER_WORK) --record $(DIVIDER_RECORD)
	$(PYTHON) scripts/divider_phase.py --level rtl --fault $(DIVIDER_FAULT) --expect-fail \
	  --out $(DIVIDER_WORK) --record $(DIVIDER_RECORD) --append

divider-phase-rtl:
	$(PYTHON) scripts/divider_phase.py --level rtl --out $(DIVIDER_WORK)
	$(PYTHON) scripts/divider_phase.py --level rtl --fault $(DIVIDER_FAULT) --expect-fail --out $(DIVIDER_WORK)

# Flat timing, clock report and layout figures, on a finished sign-off run
SIGNOFF_TOP     ?= build/signoff/mce_top
SIGNOFF_CHANNEL ?= build/signoff/mce_channel
FLAT_INPUTS = --top-netlist $(SIGNOFF_TOP)/layout/final.v --channel-netlist $(SIGNOFF_CHANNEL)/layout/final.v \
  --top-spef '$(SIGNOFF_TOP)/parasitics/{kit}.spef' --channel-spef '$(SIGNOFF_CHANNEL)/parasitics/{kit}.spef'

.PHONY: flat-timing clock-report measure
flat-timing:
	$(PYTHON) scripts/flat_timing.py timing $(FLAT_INPUTS) --out build/measure/flat_timing --jobs 2

clock-report:
	$(PYTHON) scripts/flat_timing.py clocks $(FLAT_INPUTS) --out build/measure/clock_report --jobs 2

measure:
	$(OPENROAD) -python -exit scripts/measure_layout.py --channel-odb $(CHANNEL_RESULTS)/6_final.odb \
	  --top-odb $(TOP_RESULTS)/6_final.odb

# The top's unconstrained endpoints in a sign-off report, held to the ports that the 'tool:'
# rows of signoff/pending waive. CI gives it the early report. The excerpts in tests/cases run
# first, and each bad one must fail on its own line.
TOP_ENDPOINT_CASES := tests/cases/top_endpoints
ENDPOINT_REPORT ?= $(SIGNOFF_TOP)

.PHONY: top-endpoints top-endpoints-cases
top-endpoints-cases:
	@mkdir -p build/measure
	$(PYTHON) scripts/top_endpoints.py $(TOP_ENDPOINT_CASES)/good
	@for bad in bad_extra bad_missing; do \
	  if $(PYTHON) scripts/top_endpoints.py $(TOP_ENDPOINT_CASES)/$$bad > build/measure/top_endpoints_$$bad.log 2>&1; then \
	    echo "top_endpoints passed $$bad, and must fail"; exit 1; fi; \
	  grep -qxF -f $(TOP_ENDPOINT_CASES)/$$bad/expected.txt build/measure/top_endpoints_$$bad.log || \
	    { echo "$$bad failed without its line:"; cat build/measure/top_endpoints_$$bad.log; exit 1; }; \
	  echo "$$bad fails, as required:$$(cat $(TOP_ENDPOINT_CASES)/$$bad/expected.txt)"; \
	done

top-endpoints:
	$(PYTHON) scripts/top_endpoints.py $(ENDPOINT_REPORT)

# Sign-off: both levels to GDS, the signoff command, then the project's own checks
RECORD ?= 0
.PHONY: signoff
signoff:
	NUM_CORES=$(NUM_CORES) RECORD=$(RECORD) bash scripts/signoff.sh

# Hand-off views, gathered from a finished sign-off run
# The top's own views are written here, one corner a session. The partition's
# are the ones the top was built and signed off with.
HANDOFF := build/handoff
TOP_VIEWS := $(HANDOFF)/mce_top

.PHONY: handoff
handoff: $(CHANNEL_RESULTS)/6_final.gds $(TOP_STAMPS)/final.done $(CHANNEL_ABSTRACT)/mce_channel.lef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/mce_top $(HANDOFF)/mce_channel
	$(foreach corner,slow typical fast,$(TOP_ORFS) run CORNERS=$(corner) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/block_views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
	  VIEW_SDC=$(CURDIR)/flow/top/mce_top.func.sdc VIEW_DIR=$(abspath $(TOP_VIEWS)) &&) true
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/mce_top/mce_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/mce_top/mce_top.v
	cp $(TOP_RESULTS)/1_2_yosys.v $(HANDOFF)/mce_top/mce_top_synth.v
	cp flow/top/mce_top.func.sdc flow/top/mce_top.shift.sdc $(HANDOFF)/mce_top/
	cp $(CHANNEL_RESULTS)/6_final.gds $(HANDOFF)/mce_channel/mce_channel.gds
	cp $(CHANNEL_RESULTS)/6_final.v $(HANDOFF)/mce_channel/mce_channel.v
	cp $(CHANNEL_RESULTS)/1_2_yosys.v $(HANDOFF)/mce_channel/mce_channel_synth.v
	cp $(CHANNEL_ABSTRACT)/mce_channel.lef $(CHANNEL_ABSTRACT)/mce_channel_slow.lib \
	  $(CHANNEL_ABSTRACT)/mce_channel_typical.lib $(CHANNEL_ABSTRACT)/mce_channel_fast.lib $(HANDOFF)/mce_channel/
	cp flow/channel/mce_channel.func.sdc flow/channel/mce_channel.shift.sdc $(HANDOFF)/mce_channel/
	mkdir -p $(HANDOFF)/flat
	cp flow/flat/mce_block.func.sdc flow/flat/mce_block.shift.sdc $(HANDOFF)/flat/
	for level in mce_channel mce_top; do \
	  for spef in build/signoff/$$level/parasitics/*.spef; do \
	    test -f $$spef || { echo "no SPEF from the sign-off run of $$level"; exit 1; }; \
	    cp $$spef $(HANDOFF)/$$level/$${level}_$$(basename $$spef); \
	  done; \
	done
	ls -R $(HANDOFF)

# Share of flops behind a clock gate in each unit, on the final netlists. The
# handmade cases go first, and each bad one must fail.
GATE_SHARE_CASES := tests/cases/gate_share
NETLIST ?= $(CHANNEL_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v

.PHONY: gate-share unit-power
gate-share:
	@mkdir -p build/measure
	@$(PYTHON) scripts/gate_share.py $(GATE_SHARE_CASES)/good.v | diff -u $(GATE_SHARE_CASES)/good.rst -
	@for bad in undriven statement; do \
	  if $(PYTHON) scripts/gate_share.py $(GATE_SHARE_CASES)/bad_$$bad.v > /dev/null 2> build/measure/gate_share_bad.log; then \
	    echo "gate_share passed bad_$$bad.v, and must fail"; exit 1; fi; \
	  echo "bad_$$bad.v fails, as required: $$(cat build/measure/gate_share_bad.log)"; \
	done
	@for netlist in $(NETLIST); do \
	  test -f $$netlist || { echo "$$netlist not found"; exit 1; }; \
	  echo; $(PYTHON) scripts/gate_share.py $$netlist || exit 1; \
	done

# Power of each unit by class of cell, from the instance table of each level's
# sign-off run
UNIT_POWER_CASES := tests/cases/unit_power

unit-power:
	@mkdir -p build/measure
	@$(PYTHON) scripts/unit_power.py $(UNIT_POWER_CASES)/good.tsv --clock-log $(UNIT_POWER_CASES)/good.clocks.log \
	  --report $(UNIT_POWER_CASES)/good.report.json | diff -u $(UNIT_POWER_CASES)/good.rst -
	@if $(PYTHON) scripts/unit_power.py $(UNIT_POWER_CASES)/bad_header.tsv > /dev/null 2> build/measure/unit_power_bad.log; then \
	  echo "unit_power passed bad_header.tsv, and must fail"; exit 1; fi
	@echo "bad_header.tsv fails, as required: $$(head -n 1 build/measure/unit_power_bad.log)"
	@for level in $(SIGNOFF_CHANNEL) $(SIGNOFF_TOP); do \
	  for input in power/instances.tsv report.json; do \
	    test -f $$level/$$input || { echo "$$level/$$input not found; run signoff on that level first"; exit 1; }; \
	  done; \
	  echo; $(PYTHON) scripts/unit_power.py $$level/power/instances.tsv --report $$level/report.json || exit 1; \
	done

# Layout pictures of both levels, over 1,000 pixels on the long side: cells by
# kind, and each gate's flops in a colour of their own with the gates in black
PICTURES := build/pictures

.PHONY: pictures
pictures: $(CHANNEL_RESULTS)/6_final.odb $(TOP_STAMPS)/final.done
	@mkdir -p $(PICTURES)
	$(OPENROAD) -python -exit scripts/placement_picture.py $(CHANNEL_RESULTS)/6_final.odb $(PICTURES)/mce_channel_route.png 7.5
	$(OPENROAD) -python -exit scripts/placement_picture.py $(CHANNEL_RESULTS)/6_final.odb $(PICTURES)/mce_channel_gates.png 7.5 --gates
	$(OPENROAD) -python -exit scripts/placement_picture.py $(TOP_RESULTS)/6_final.odb $(PICTURES)/mce_top_route.png 3.2
	$(OPENROAD) -python -exit scripts/placement_picture.py $(TOP_RESULTS)/6_final.odb $(PICTURES)/mce_top_gates.png 3.2 --gates
