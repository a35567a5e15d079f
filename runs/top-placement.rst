Placement of the top
====================

The top was synthesized with the partitions as black boxes and placed at clk
1111 ps with interim partition views: LEF and Liberty written by
``flow/huaihe_vrf/interim_views.py`` from each partition's RTL ports, its
floorplan outline and its port budgets. The figures below are therefore
estimates, with ideal clocks and placement parasitics. Synthesis gave 21,157
cells of the top's own, 13,310 of them in the crossbar.

The outline came out at 317.1 x 198.2 um (1.600:1). Across, it holds two
slices of 107.1 um and the 40 um spine, the west strip of 12.2 um, the mask
partition of 44.9 um and a gap of 5.4 um beside it. Down, it holds two slice
rows of 90.7 um and a 10.8 um channel.

=======  ====================================  ================  ==================================
Run      Setting                               Result            Cause and what followed
=======  ====================================  ================  ==================================
place-a  soft blockages over the channels      GPL-0301          the placer counts every blockage
                                                                 against every region; replaced by
                                                                 regions that leave the channels out
place-b  routability-driven placement          GPL-0305,         crossbar cells inflated by 82 to
         (two runs)                            diverged          137%; routability mode turned off
place-c  timing-driven, mask partition inside  -1242 ps,         the placer ignored the partition
         the west region                       TNS -126.0 ns     inside the region, so the
                                                                 scheduler went to the column's
                                                                 corners; ``u_mask`` added to the
                                                                 region's group
place-d  timing-driven, regions released       -1222 ps,         buffers added in placement belong
         after global placement                TNS -143.1 ns     to no region and were parked in
                                                                 the spine, so scheduler paths ran
                                                                 to the spine and back
place-1  wirelength-driven, ports buffered     +64.8 ps, TNS 0   legal; 23,665 cells, 3,111 um2
         after global placement                                  (17% of the top's rows)
=======  ====================================  ================  ==================================

The worst paths of place-1 are the four parity flags into the kill registers
(+64.8 ps), an issue input into the decode stage after its 500 ps budget
(+84 ps), the scalar result into the completion register (+100 ps) and the
read commands to the farthest slice in the RA cycle (+108 ps).

``scripts/check_floorplan.py huaihe_vrf`` passed every item on place-1
(aspect, pin edges, partition orientations, row keep-outs, channel widths),
and ``signoff run --early`` gave PARTIAL with sdc, constrained, exceptions and
placement passing.

Not judged yet: congestion (routability mode diverged and the crossbar region
sits at 35% density), the bus wires' layers (only the bus pins are held to M5
and M7), hold, the clock tree, scan at the top and the IR drop. The real
partition views will move the pins and the timing.
