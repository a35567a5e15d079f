name,figure,value
huaihe_vrf,bench_bypass_cycles,1
huaihe_vrf,bench_completion_cycles,9
huaihe_vrf,bench_kill_ready_cycles,6
huaihe_vrf,bench_load_bus_cycles,3
huaihe_vrf,bench_load_use_cycles,11
huaihe_vrf,bench_mask_loop_cycles,4
huaihe_vrf,bench_operand_gbps,460.85
huaihe_vrf,bench_permute_cycles,7
huaihe_vrf,bench_permute_use_cycles,4
huaihe_vrf,bench_power_from_ns,354.2
huaihe_vrf,bench_power_to_ns,708.9
huaihe_vrf,bench_random_tag_gbps,354.5
huaihe_vrf,bench_scalar_cycles,9
huaihe_vrf,cell_area_um2,4195.19
huaihe_vrf,core_area_um2,64737.6
huaihe_vrf,die_area_um2,65086.2
huaihe_vrf,die_aspect,1.6
huaihe_vrf,excepted_endpoints,112
huaihe_vrf,exceptions,10
huaihe_vrf,hold_slack_ns,0.009694
huaihe_vrf,max_delays_ns,1.111
huaihe_vrf,period_ns,1.111
huaihe_vrf,power_mw,427.447
huaihe_vrf,setup_slack_ns,0.043522
huaihe_vrf,synth_cells,21157
huaihe_vrf,timed_endpoints,20686
huaihe_vrf,wire_length_um,468689
huaihe_vrf_eco,bench_bypass_cycles,1
huaihe_vrf_eco,bench_completion_cycles,9
huaihe_vrf_eco,bench_kill_ready_cycles,6
huaihe_vrf_eco,bench_load_bus_cycles,3
huaihe_vrf_eco,bench_load_use_cycles,11
huaihe_vrf_eco,bench_mask_loop_cycles,4
huaihe_vrf_eco,bench_operand_gbps,460.85
huaihe_vrf_eco,bench_permute_cycles,7
huaihe_vrf_eco,bench_permute_use_cycles,4
huaihe_vrf_eco,bench_power_from_ns,354.2
huaihe_vrf_eco,bench_power_to_ns,708.9
huaihe_vrf_eco,bench_random_tag_gbps,354.5
huaihe_vrf_eco,bench_scalar_cycles,9
huaihe_vrf_eco,cell_area_um2,4206.46
huaihe_vrf_eco,core_area_um2,64737.6
huaihe_vrf_eco,die_area_um2,65086.2
huaihe_vrf_eco,die_aspect,1.6
huaihe_vrf_eco,excepted_endpoints,112
huaihe_vrf_eco,exceptions,10
huaihe_vrf_eco,hold_slack_ns,0.009745
huaihe_vrf_eco,max_delays_ns,1.111
huaihe_vrf_eco,period_ns,1.111
huaihe_vrf_eco,power_mw,427.458
huaihe_vrf_eco,setup_slack_ns,0.046563
huaihe_vrf_eco,synth_cells,21121
huaihe_vrf_eco,timed_endpoints,20698
huaihe_vrf_eco,wire_length_um,468770
vrf_mask,bench_bypass_cycles,1
vrf_mask,bench_completion_cycles,9
vrf_mask,bench_kill_ready_cycles,6
vrf_mask,bench_load_bus_cycles,3
vrf_mask,bench_load_use_cycles,11
vrf_mask,bench_mask_loop_cycles,4
vrf_mask,bench_operand_gbps,460.85
vrf_mask,bench_permute_cycles,7
vrf_mask,bench_permute_use_cycles,4
vrf_mask,bench_power_from_ns,354.2
vrf_mask,bench_power_to_ns,708.9
vrf_mask,bench_random_tag_gbps,354.5
vrf_mask,bench_scalar_cycles,9
vrf_mask,cell_area_um2,2075.9
vrf_mask,core_area_um2,3245.39
vrf_mask,die_area_um2,3784.73
vrf_mask,excepted_endpoints,84
vrf_mask,exceptions,6
vrf_mask,hold_slack_ns,0.005872
vrf_mask,max_delays_ns,1.111
vrf_mask,period_ns,1.111
vrf_mask,power_mw,2.01958
vrf_mask,setup_slack_ns,0.013148
vrf_mask,synth_cells,10191
vrf_mask,timed_endpoints,12716
vrf_mask,wire_length_um,124702
vrf_slice,bench_bypass_cycles,1
vrf_slice,bench_completion_cycles,9
vrf_slice,bench_kill_ready_cycles,6
vrf_slice,bench_load_bus_cycles,3
vrf_slice,bench_load_use_cycles,11
vrf_slice,bench_mask_loop_cycles,4
vrf_slice,bench_operand_gbps,460.85
vrf_slice,bench_permute_cycles,7
vrf_slice,bench_permute_use_cycles,4
vrf_slice,bench_power_from_ns,354.2
vrf_slice,bench_power_to_ns,708.9
vrf_slice,bench_random_tag_gbps,354.5
vrf_slice,bench_scalar_cycles,9
vrf_slice,cell_area_um2,3653.76
vrf_slice,core_area_um2,8883.3
vrf_slice,die_area_um2,9719.38
vrf_slice,excepted_endpoints,136
vrf_slice,exceptions,6
vrf_slice,hold_slack_ns,0.01498
vrf_slice,max_delays_ns,1.111
vrf_slice,period_ns,1.111
vrf_slice,power_mw,103.749
vrf_slice,setup_slack_ns,0.020793
vrf_slice,synth_cells,24188
vrf_slice,timed_endpoints,14630
vrf_slice,wire_length_um,256165
