run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,core_area_um2,commit,record
synth-1,vrf_slice,synthesis,,,,,,24204,4285,ca31ad4,first-synthesis.rst
synth-1,vrf_mask,synthesis,,,,,,10190,1697,ca31ad4,first-synthesis.rst
place-1,vrf_slice,detailed placement,0.072,0,,,,24264,8882,ca31ad4,partition-placement.rst
place-1,vrf_mask,detailed placement,0.114,0,,,,10001,3333,ca31ad4,partition-placement.rst
mutants-1,huaihe_vrf,rtl,,,,,,,,c41eff8,mutants.rst
mutants-2,huaihe_vrf,rtl,,,,,,,,abffa0b,mutants.rst
synth-1,huaihe_vrf,synthesis,,,,,,21157,,10b41b5,top-placement.rst
place-a,huaihe_vrf,global placement (failed GPL-0301),,,,,,,,10b41b5,top-placement.rst
place-b,huaihe_vrf,global placement (diverged GPL-0305),,,,,,,,10b41b5,top-placement.rst
place-c,huaihe_vrf,detailed placement,-1.242,-125.980,,,,,,10b41b5,top-placement.rst
place-d,huaihe_vrf,detailed placement,-1.222,-143.138,,,,,,10b41b5,top-placement.rst
place-1,huaihe_vrf,detailed placement,0.0648,0,,,,23665,62842,10b41b5,top-placement.rst
scan-1,vrf_slice,scan shift on placed database,,,,,,,,a39c121,scan-chains.rst
scan-1,vrf_mask,scan shift on placed database (failed: chains over 600),,,,,,,,a39c121,scan-chains.rst
route-1,vrf_mask,signoff run on GDS (failed: mutants; design),0.0131,0,0.0059,0,0,11175,3245,1060c63,partition-routing.rst
route-1,vrf_slice,signoff run on GDS (failed: ir 0.62%; clock slew 61.8 ps),0.0222,0,0.0049,0,0,,8883,1060c63,partition-routing.rst
route-2,vrf_slice,signoff run on GDS (SIGNOFF PASS),0.0217,0,0.0051,0,0,26636,8883,6a48a54,partition-routing.rst
route-1b,vrf_mask,signoff run on GDS (SIGNOFF PASS),0.0131,0,0.0059,0,0,11175,3245,6a48a54,partition-routing.rst
scan-2,vrf_mask,scan shift on routed database,,,,,,,,1060c63,scan-chains.rst
scan-2,vrf_slice,scan shift on routed database,,,,,,,,1060c63,scan-chains.rst
route-3,vrf_slice,signoff run on GDS (failed: clocks port skew 56.0 ps; clock slew 64.8 ps),,,,0,0,,8883,840ff86,partition-routing.rst
route-4,vrf_slice,signoff run on GDS (failed: clocks port skew 62.3 ps; ir 0.545%),0.0296,0,0.0009,0,0,26937,8883,c9f5451,partition-routing.rst
route-4-eco,vrf_slice,routed ECO on port registers (failed: setup -4.9 ps; hold -12.5 ps; slew 324 ps; taken out),-0.0049,,-0.0125,,,,8883,,partition-routing.rst
grt-probe,huaihe_vrf,global route probe of 5 iterations on the first outline (overflow),,,,2751,,,,f865548,top-routing.rst
route-a,huaihe_vrf,detailed route (failed DRT-0255 at the mirrored slices' pins),,,,0,,,,f865548,top-routing.rst
route-b,huaihe_vrf,global route with channel repeaters (overflow after 10 iterations; stopped),-0.047,,,785,,,,840ff86,top-routing.rst
route-1,huaihe_vrf,signoff run on GDS (failed; see signoff/pending; 1283 router violations),-0.427,-23.45,-0.046,0,23381,27902,65086,0e226d1,top-routing.rst
scan-3,huaihe_vrf,scan shift on routed database (47 chains),,,,,,,,0e226d1,top-routing.rst
flat-1,huaihe_vrf,flat timing func and shift at SS and FF (failed),-0.662,-27.465,-0.034,,,,,0e226d1,top-routing.rst
route-5,vrf_slice,signoff run on GDS (passed; third route),0.021,0,0.015,0,0,29597,8883,f7eef71,partition-routing.rst
place-2,huaihe_vrf,placement with planned repeaters and command copies (report),-0.541,,,,,,64738,c28be6a,top-closure.rst
place-3,huaihe_vrf,placement with per-half crossbar control buffers (report),0.104,0,,,,,64738,c28be6a,top-closure.rst
place-4,huaihe_vrf,placement with spine bands (report),0.049,0,,,,,64738,c28be6a,top-closure.rst
route-2,huaihe_vrf,rehearsal signoff run on GDS (failed; 61 router violations; first pass's tree),-0.036,-0.095,-0.070,0,0,,64738,e261467,top-closure.rst
flat-2,huaihe_vrf,flat timing of the rehearsal func SS (failed),-0.036,-0.186,-0.063,,,,,e261467,top-closure.rst
route-3,huaihe_vrf,signoff run on GDS (failed: hold -14.7 ps SS; slew 24 pins; clock slew 15 pins),0.023,0,-0.0147,0,0,29266,64738,c317071,top-closure.rst
flat-3,huaihe_vrf,flat timing func and shift at SS and FF (failed),-0.0165,-0.0368,-0.0235,,,,,c317071,top-closure.rst
clean-1,vrf_slice,make vrf_slice-signoff from a clean checkout (SIGNOFF PASS; same figures as route-5),0.021,0,0.015,0,0,29597,8883,168d904,top-closure.rst
clean-2,vrf_mask,make vrf_mask-signoff from a clean checkout (SIGNOFF PASS; same figures as its recorded run),0.013,0,0.006,0,0,11175,3245,168d904,top-closure.rst
route-4,huaihe_vrf,signoff run on GDS (failed: setup -7 ps; hold -27.7 ps SS; slew 7 pins; port skew 58.1 ps; ring clock slew; 6 grid pads cut off by the routed ECO),-0.007,-0.027,-0.0277,0,,29790,64738,ed7dba5,top-closure.rst
eco-1,huaihe_vrf,routed timing ECO on route-3 (failed: database written after extraction, 27022 routing violations; 31 slew pins),0.0432,,0.0092,,27022,,64738,,top-closure.rst
eco-2,huaihe_vrf,routed timing ECO on route-3; signoff without DRC (failed: 1 slew pin 326 ps; flat setup -5.2 ps),0.0269,0,0.0084,0,0,29784,64738,d8646a1,top-closure.rst
clean-3,vrf_slice,make signoff from a clean checkout (SIGNOFF PASS; signed off again after a second GDS merge),0.021,0,0.015,0,0,29597,8883,356ebb0,top-closure.rst
clean-3,vrf_mask,make signoff from a clean checkout (SIGNOFF PASS),0.013,0,0.006,0,0,11175,3245,356ebb0,top-closure.rst
route-5,huaihe_vrf,make huaihe_vrf-signoff from a clean checkout with the routed timing ECO (SIGNOFF PASS; flat timing hold -3.5 ps SS),0.0435,0,0.0097,0,0,30010,64738,3c608ba,top-closure.rst
eco-5,huaihe_vrf,routed timing ECO with a 10% early derate on the slices' arcs on route-3; signoff without DRC (15 checks pass; flat timing passes),0.0466,0,0.0098,0,0,,64738,,top-closure.rst
clean-4,vrf_slice,make signoff as one call from a clean checkout (SIGNOFF PASS; identical to clean-3),0.021,0,0.015,0,0,29597,8883,50acbb4,top-closure.rst
clean-4,vrf_mask,make signoff as one call from a clean checkout (SIGNOFF PASS; identical to clean-3),0.013,0,0.006,0,0,11175,3245,50acbb4,top-closure.rst
clean-4,huaihe_vrf,make signoff as one call from a clean checkout with the 10% ECO derate (SIGNOFF PASS; own checks pass; flat timing SS hold +10.6 ps),0.0466,0,0.0098,0,0,30096,64738,50acbb4,top-closure.rst
release-0,vrf_slice,signoff run --release on clean-4's databases (failed: record; six new bench figures not yet recorded),0.021,0,0.015,0,0,29597,8883,0536bfa,release-1.0.rst
release-0,vrf_mask,signoff run --release on clean-4's databases (failed: record; six new bench figures not yet recorded),0.013,0,0.006,0,0,11175,3245,0536bfa,release-1.0.rst
release-0,huaihe_vrf,signoff run --release on clean-4's databases (stopped after the partitions failed record),,,,,,,,0536bfa,release-1.0.rst
release-1,vrf_slice,signoff run --release on clean-4's databases (SIGNOFF PASS; 28 checks),0.021,0,0.015,0,0,29597,8883,2de89ff,release-1.0.rst
release-1,vrf_mask,signoff run --release on clean-4's databases (SIGNOFF PASS; 27 checks),0.013,0,0.006,0,0,11175,3245,2de89ff,release-1.0.rst
release-1,huaihe_vrf,signoff run --release on clean-4's databases (SIGNOFF PASS; 31 checks; own checks pass),0.0466,0,0.0098,0,0,30096,64738,2de89ff,release-1.0.rst
trial-5,huaihe_vrf,top with the iss_ready fix in the main build (failed: setup and 7 slew pins; flat timing SS hold -3.5 ps),-0.0266,-0.1578,0.0040,0,0,30358,64738,117d035,top-closure.rst
eco-6a,huaihe_vrf,ECO variant on trial-5: 40 ps setup margin; setup repair again after hold; 15% early slice derate (failed: setup),-0.0680,-1.0467,0.0038,0,0,30495,64738,117d035,top-closure.rst
eco-6b,huaihe_vrf,as eco-6a with 45% slew margin (failed: setup; flat timing SS hold +10.0 ps and FF +2.5 ps),-0.0304,-0.2425,0.0030,0,0,30663,64738,117d035,top-closure.rst
eco-6c,huaihe_vrf,second ECO pass on eco-6b (stopped: EST-0104 in repair_design),,,,,,,,117d035,top-closure.rst
clean-5,vrf_slice,make signoff from a clean checkout (SIGNOFF PASS; identical to clean-4),0.021,0,0.015,0,0,29597,8883,117d035,top-closure.rst
clean-5,vrf_mask,make signoff from a clean checkout (SIGNOFF PASS; identical to clean-4),0.013,0,0.006,0,0,11175,3245,117d035,top-closure.rst
clean-5,huaihe_vrf,top rebuilt from the clock tree with the new branch balance (SIGNOFF FAIL: setup; slew; record),-0.0750,-0.6653,0.0069,0,0,30103,64738,671f147,top-closure.rst
eco-6d,huaihe_vrf,ECO on clean-5 keeping the wires of untouched clock nets in the reroute (stopped: DRT-0206 in detailed routing),,,,,,,,671f147,top-closure.rst
clean-6,vrf_slice,make signoff from a clean checkout of release 1.0's RTL and flow (SIGNOFF PASS; netlist and DEF identical to release 1.0),0.021,0,0.015,0,0,29597,8883,64027b6,reset-eco.rst
clean-6,vrf_mask,make signoff from a clean checkout of release 1.0's RTL and flow (SIGNOFF PASS; netlist and DEF identical to release 1.0),0.013,0,0.006,0,0,11175,3245,64027b6,reset-eco.rst
clean-6,huaihe_vrf,base top of the ECO (SIGNOFF PASS; netlist and DEF identical to release 1.0),0.0466,0,0.0098,0,0,30096,64738,64027b6,reset-eco.rst
eco-1a,huaihe_vrf,functional ECO on clean-6's top (failed: frozen; routing and drc on 4 corner-spacing violations; rebuilt; record),0.0466,0,0.0097,0,4,30111,64738,64027b6,reset-eco.rst
eco-1,huaihe_vrf,functional ECO with the rule check's second routing round (SIGNOFF PASS; scan shift: 6 flops on no chain),0.0466,0,0.0097,0,0,30111,64738,ae559fd,reset-eco.rst
eco-2,huaihe_vrf,functional ECO on clean-6's top with the hs_hold registers scan flops on ring_clk chain 7 (SIGNOFF PASS; scan shift passes; flat timing passes),0.0466,0,0.0097,0,0,30111,64738,cdaa183,reset-eco.rst
clean-7,vrf_slice,make signoff as one call from a clean checkout (SIGNOFF PASS; netlist and DEF identical to release 1.0),0.021,0,0.015,0,0,29597,8883,cdaa183,reset-eco.rst
clean-7,vrf_mask,make signoff as one call from a clean checkout (SIGNOFF PASS; netlist and DEF identical to release 1.0),0.013,0,0.006,0,0,11175,3245,cdaa183,reset-eco.rst
clean-7,huaihe_vrf,make signoff as one call from a clean checkout: base top identical to release 1.0 (SIGNOFF PASS) and its ECO identical to eco-2 (SIGNOFF PASS; own checks pass),0.0466,0,0.0097,0,0,30111,64738,cdaa183,reset-eco.rst
