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

# The bench builds the whole cluster, whose slices hold the register-file
# macro. The kit's model ORs writes and ignores the mask; ours writes masked
# columns.
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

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
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.5]

# The scan flops' Liberty checks SI whatever SE holds, and a scan output
# follows the last flop of its chain, so in functional mode the scan ports
# have the budget of a port to the west strip.
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.3]

# configuration ring handshakes (vrf_cdc_word)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_ctrl_cdc.ack", "u_ring.u_ctrl_cdc.req", "u_ring.u_stat_cdc.ack", "u_ring.u_stat_cdc.req"]
reason = "toggle request and acknowledge of a handshake, each taken through the two flops of vrf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_ctrl_cdc.hold", "u_ring.u_stat_cdc.hold"]
to = ["u_ring.u_ctrl_cdc.dst_data", "u_ring.u_stat_cdc.dst_data"]
reason = "word held by the source until acknowledged, captured only on an edge of the synchronized request"
