# Before global routing
# Detailed routing of the first routed partition spent most of its time on
# M2 and M3 (eolKeepOut and spacing), while M6 carried almost nothing. Less
# global-route capacity on the two lower layers moves long nets up.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M6 0.20
