# Before global routing
# Detailed routing of the first routed partition spent most of its time on
# M2 and M3 (eolKeepOut and spacing), while M6 carried almost nothing. Less
# global-route capacity on the two lower layers moves long nets up.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M6 0.20

# Slew margin of the repair at global route
# In run r23 the scan_enable tree's last branch (49 pins over about 50 um)
# passed this repair with the flow's 15% slew margin and came out of routing
# at 0.329 ns at three clock-gate SE pins at SS, over the 0.32 ns limit. The
# repair on global-route parasitics works to 25% below the limit; placement
# keeps the 15% of SLEW_MARGIN. At 30% (runs r24 to r26) the worst SE pin
# read 0.2795 ns routed, 222.7 ps at global route; 30% also cost 110
# buffers (15.3 um2) at global route, which took the routed partition over
# its utilization window (64.1%, run r26). At 25% on the tree of run r27 the
# worst SE pin reads 229.3 ps at global route and 78 buffers are added; at
# the routed-to-estimate ratio of run r25 (1.25) that is about 0.29 ns.
set ::env(SLEW_MARGIN) 25
