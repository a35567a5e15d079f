# Routing capacity, before global routing

# Layer adjustments
#
# The platform holds back a quarter of each layer for pin access. The top
# has few pins above M3, and the command buses in the channel and the
# load-return bus and crossbar inputs up the spine need the tracks. M5 and
# M7 keep 0.15, because with less the detailed router is left with
# violations at the spine centre. Region adjustments are not used, because
# the router turns them into capacities many times the layer tracks.
foreach {layer adjustment} {M3 0.20 M4 0.10 M5 0.15 M6 0.10 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets route on M5 to M7, as the wire estimate of the tree assumes.
# Lower layers make the clock wires to the slice pins much slower than
# estimated and worsen hold at the slice inputs.
set_routing_layers -clock M5-M7

# Repair after global routing fixes setup only, with a hold margin far
# below zero. Hold repair here routes each buffer incrementally and would
# take hours over the slice inputs.
set ::env(HOLD_SLACK_MARGIN) -200
