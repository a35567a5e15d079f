include = ["signoff/huaihe_vrf.limits.toml", "signoff/huaihe_vrf.power.toml"]
design = "build/eco/design.json"
patience = 6

# The patched RTL, resynthesized, and the ECO's database
[files]
synth = "build/huaihe_vrf/results/asap7/huaihe_vrf/eco/1_2_yosys.v"
odb = "build/huaihe_vrf/results/asap7/huaihe_vrf/eco/6_final.odb"
gds = "build/huaihe_vrf/results/asap7/huaihe_vrf/eco/6_final.gds"

# Release 1.0's routed top
[frozen]
start = "build/huaihe_vrf/results/asap7/huaihe_vrf/base/6_final.odb"
keep = ["pins", "outline", "clock_tree", "placement"]
except = ["_6356_", "_6365_", "u_rst.u_ring_on_core.*", "u_rst.u_hs_on_core.*", "u_rst.hs_hold*"]
reason = "the patch's own changes: the NAND2 gates that decided the handshake resets on each side (_6356_ for clk, _6365_ for ring_clk) are removed, the u_ring_on_core synchronizer becomes u_hs_on_core when it takes the ring-side decision, and the six hs_hold registers join the ring_clk tree and its scan chain"

# ECO size, from the patch: six hs_hold registers, nine gates of the ring-side
# decision and its thermometer, the core-side inverter, the iss_ready AND, and
# the renamed synchronizer's two registers; two NAND2 gates and the two old
# names go. 27 nets change pins (26 of the logic, and the scan enable that
# the hs_hold scan flops join; their scan hop rides on nets the logic
# changes anyway), and the rule check after routing may send up to three
# neighbours back to the router.
[[goal]]
figure = "cells_added"
max = 19

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

[[mode]]
name = "func"
sdc = ["flow/constraints/huaihe_vrf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/huaihe_vrf.shift.sdc"]

# The kit's model ORs writes and ignores the mask; ours writes masked columns.
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "vrf_slice"
lef = "build/vrf_slice/results/asap7/vrf_slice/base/vrf_slice.lef"
gds = "build/vrf_slice/results/asap7/vrf_slice/base/6_final.gds"
lib = { slow = "build/vrf_slice/views/vrf_slice_SS.lib", typical = "build/vrf_slice/views/vrf_slice_TT.lib", fast = "build/vrf_slice/views/vrf_slice_FF.lib" }

[[macro]]
name = "vrf_mask"
lef = "build/vrf_mask/results/asap7/vrf_mask/base/vrf_mask.lef"
gds = "build/vrf_mask/results/asap7/vrf_mask/base/6_final.gds"
lib = { slow = "build/vrf_mask/views/vrf_mask_SS.lib", typical = "build/vrf_mask/views/vrf_mask_TT.lib", fast = "build/vrf_mask/views/vrf_mask_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL declares the ports with outputs tied low"

# Shift mode keeps the functional budgets, and scan ports have theirs in both modes
[[timing.port]]
name = ["iss_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scl_*", "cmp_*"]
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ldi_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["ldo_*"]
modes = ["shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["ring_in", "ring_out"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.5]

# The scan flops check SI whatever SE holds, and a scan output follows the
# last register of its chain, so in functional mode the scan ports have the
# budgets of the other west-edge ports.
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.45]

# configuration ring handshakes of the top's own node (vrf_cdc_word)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_ctrl_cdc.ack", "u_ring.u_ctrl_cdc.req", "u_ring.u_stat_cdc.ack", "u_ring.u_stat_cdc.req"]
reason = "toggle request and acknowledge of a handshake, each taken through the two flops of vrf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_ctrl_cdc.hold", "u_ring.u_stat_cdc.hold"]
to = ["u_ring.u_ctrl_cdc.dst_data", "u_ring.u_stat_cdc.dst_data"]
reason = "word held by the source until acknowledged, captured only on an edge of the synchronized request"

# Bump feed points, written by scripts/bump_sources.py from the routed top
[[rebuilt]]
committed = "signoff/huaihe_vrf.power.toml"
built = "build/bumps/huaihe_vrf_eco.power.toml"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst.u_core_sync.meta"]
reason = "core reset from outside, taken through the two flops of vrf_sync on clk before it reaches any other register"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_rst.u_ring_sync.meta"]
reason = "ring reset from outside, taken through the two flops of vrf_sync on ring_clk before it reaches any other register"

[[crossing]]
scheme = "reset"
from = ["u_rst.u_core_sync.q"]
reason = "the synchronized core reset taken through a vrf_sync on ring_clk, where the handshake resets are decided"

[[crossing]]
scheme = "reset"
from = ["u_rst.top_ring_hs_early_n"]
reason = "the registered handshake-reset decision taken through a vrf_sync on clk for the core ends of the crossings"

# The interface keeps bit 71 of the scalar result at 0.
[[allow]]
what = "constant_output"
names = ["scl_data[71]"]
reason = "scl_data[71] is defined as 0; the scalar tag takes bits 70 to 64"
