# Routing capacity, before global routing
#
# The platform holds back a quarter of every layer for pin access. M4 to
# M7 see few pins in the top, and carry its long straight runs: the command
# buses through the channel (some 600 nets at the mouth in 10.8 um) and,
# in the spine, the load-return bus and the crossbar's inputs on M5 and M7.
# Those layers keep a smaller margin. Region adjustments would serve the
# channel and the spine alone, but the router turns them into capacities
# many times the layer's tracks.
foreach {layer adjustment} {M4 0.10 M5 0.10 M6 0.10 M7 0.10} {
    set_global_routing_layer_adjustment $layer $adjustment
}
