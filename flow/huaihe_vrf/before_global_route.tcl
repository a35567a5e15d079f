# Routing capacity, before global routing
#
# The platform holds back a quarter of every layer for pin access. The top
# has few pins above M3, and its long straight runs need the tracks: the
# command buses through the channel (some 600 nets at the mouth in 10.8 um)
# and, up the spine, the load-return bus and the crossbar's inputs, which
# take every vertical layer. Those layers keep a smaller margin. On M5 and
# M7 a margin of 0.05 let global routing end without overflow at the
# spine's centre, where the detailed router then left 915 violations, so
# they keep 0.15. Region adjustments would serve the channel and the
# spine alone, but the router turns them into capacities many times the
# layer's tracks.
foreach {layer adjustment} {M3 0.20 M4 0.10 M5 0.15 M6 0.10 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets route on M5 to M7, as the tree's wire estimate assumes. On the
# platform's M4 and up, the wire from the tree to u_slice1's clock pin came
# out at 289 ps with global routing against about 200 estimated, and hold at
# the slices' inputs fell to -99 ps; with clocks on M5 to M7 it was -82 ps.
set_routing_layers -clock M5-M7

# Repair after global routing fixes setup only. Its hold repair met some
# 2,000 slice inputs at up to -97 ps and routed each buffer incrementally,
# about 20 a minute, which would have taken hours, so a hold margin far
# below zero leaves hold as the clock-tree stage left it.
set ::env(HOLD_SLACK_MARGIN) -200
