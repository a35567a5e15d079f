# Routing capacity, before global routing
#
# The platform holds back a quarter of every layer for pin access. The top
# has few pins above M3, and its long straight runs need the tracks: the
# command buses through the channel (some 600 nets at the mouth in 10.8 um)
# and, up the spine, the load-return bus and the crossbar's inputs, which
# take every vertical layer. Those layers keep a smaller margin, the
# vertical ones least. Region adjustments would serve the channel and the
# spine alone, but the router turns them into capacities many times the
# layer's tracks.
foreach {layer adjustment} {M3 0.20 M4 0.10 M5 0.05 M6 0.10 M7 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
}
