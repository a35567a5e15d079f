include = "signoff/vrf_slice.limits.toml"
design = "designs/vrf_slice.json"
patience = 3

[files]
synth = "build/vrf_slice/results/asap7/vrf_slice/base/1_synth.v"
odb = "build/vrf_slice/results/asap7/vrf_slice/base/6_final.odb"
gds = "build/vrf_slice/results/asap7/vrf_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/vrf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vrf_slice.shift.sdc"]

# The kit's model ORs writes and ignores the mask; ours writes masked columns.
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL declares the ports with outputs tied low"
