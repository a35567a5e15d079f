include = "signoff/vrf_slice.limits.toml"
design = "designs/vrf_slice.json"
patience = 3

[files]
synth = "build/vrf_slice/results/asap7/vrf_slice/base/1_2_yosys.v"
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

# Partition port budgets, from the top's pipeline
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["rst_n", "hs_rst_n", "rd_en", "rd_row", "opr_cap", "opr_bank", "opr_hit", "ex_*", "kill", "ld_take", "ld_wr", "ld_vd"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["perm_res", "ld_data"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["perm_data", "perm_idx", "perr"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["be"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = ["cmp_bits"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["ring_loaded"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["ring_in", "ring_rst_n", "ring_hs_rst_n", "slice_id"]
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
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.55]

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
