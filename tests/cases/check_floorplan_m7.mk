# Bad input for scripts/check_floorplan.py: the partition's settings with signal routing up to M7
include $(dir $(DESIGN_CONFIG))../../flow/channel/config.mk
export MAX_ROUTING_LAYER = M7
