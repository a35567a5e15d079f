# vrf_slice global routing capacity by layer
#
# Over the register-file columns only M5 and M6 are free, and the gated
# branches of the clock cross the columns. With the platform's flat 25%
# reduction the router sent some of those trunks around whole columns, at
# up to four times their length, which put 100 ps between flops of one
# register. M5 and M6 keep nearly all their tracks here, and M2 and M3 keep
# a little more room for the detailed router's pin access.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.05
