run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,core_area_um2,commit,record
synth-1,vrf_slice,synthesis,,,,,,24204,4285,ca31ad4,first-synthesis.rst
synth-1,vrf_mask,synthesis,,,,,,10190,1697,ca31ad4,first-synthesis.rst
place-1,vrf_slice,detailed placement,0.072,0,,,,24264,8882,ca31ad4,partition-placement.rst
place-1,vrf_mask,detailed placement,0.114,0,,,,10001,3333,ca31ad4,partition-placement.rst
mutants-1,huaihe_vrf,rtl,,,,,,,,c41eff8,mutants.rst
mutants-2,huaihe_vrf,rtl,,,,,,,,abffa0b,mutants.rst
