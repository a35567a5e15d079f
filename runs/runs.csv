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
