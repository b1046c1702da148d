# ASAP7 settings shared by the partition and the top

# Libraries and corners
# The first Vt named gives the flops and the clock buffers.
export PLATFORM      = asap7
export ASAP7_USE_VT  = LVT RVT SLVT
export CORNER        = WC
export CORNERS       = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)
# Typical is read only to write a partition's typical view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_TYPICAL_LIBS)

# Synthesis
# Adders are left to ABC's delay script, because the stock full-adder map is
# slow at 800 MHz at this size.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 0

# Floorplan and placement
export MIN_ROUTING_LAYER = M2
export PLACE_SITE        = asap7sc7p5t
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20

# Repair margins
# Hold is repaired with 15 ps to spare, because flat timing across the levels
# reads a block's hold a few ps worse than the block's own run.
export HOLD_SLACK_MARGIN = 15

# Scan
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
