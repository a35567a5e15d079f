include = "signoff/vrf_mask.limits.toml"
design = "designs/vrf_mask.json"
patience = 3

[files]
synth = "build/vrf_mask/results/asap7/vrf_mask/base/1_2_yosys.v"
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

# Partition port budgets, from the top's pipeline
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["rst_n", "hs_rst_n", "mk_*", "kill"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scl_value", "ring_loaded"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["cmp_in"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = ["be"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["ring_in", "ring_rst_n", "ring_hs_rst_n"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["ring_out"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.5]

# In functional mode a scan output still follows the last flop of its chain,
# and has the budget of a control output to the west strip.
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.3]
