# vrf_slice global routing capacity by layer
#
# M5 and M6 keep nearly all their tracks, because they are the only free
# layers over the register-file columns and the gated clock branches cross
# there. With less, the trunks detour around whole columns. M2 and M3 keep
# more room for pin access.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.05
