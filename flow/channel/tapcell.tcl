# Taps and end caps
# Alternate rows carry taps offset by half the distance, so every well sees
# a tap at least every 25 um, inside the kit's 30 um rule.
source $::env(FLOORPLAN_NUMBERS)

tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
