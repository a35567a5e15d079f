include = "signoff/vrf_mask.limits.toml"
design = "designs/vrf_mask.json"
patience = 3

[files]
synth = "build/vrf_mask/results/asap7/vrf_mask/base/1_synth.v"
odb = "build/vrf_mask/results/asap7/vrf_mask/base/6_final.odb"
gds = "build/vrf_mask/results/asap7/vrf_mask/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/vrf_mask.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vrf_mask.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL declares the ports with outputs tied low"
