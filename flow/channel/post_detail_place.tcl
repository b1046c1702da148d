# After detailed placement
# Port buffers and repair_design cells come without supply connections.
global_connect
