# Clock wires
# The platform estimates clock wires at the M2/M3 resistance. The tree is
# routed on the upper layers, so it is estimated on M5.
set_wire_rc -clock -layer M5
