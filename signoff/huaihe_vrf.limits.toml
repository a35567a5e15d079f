# Huaihe-VRF cluster, top level: limits from the specification

kind = "block"
kit = "asap7"
cells = 26000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West edge: issue in, scalar and completion out
[[timing.port]]
name = ["iss_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scl_*", "cmp_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# Load-return bus: in on the south edge, out on the north edge
[[timing.port]]
name = ["ldi_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["ldo_*"]
modes = ["func"]
output_ns = [0.0, 0.55]

# Configuration ring, timed against ring_clk
[[timing.port]]
name = ["ring_in", "ring_out"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Boundary drive and load at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# Sustained workload: one 512-bit operation per cycle
[[goal]]
figure = "bench_operand_gbps"
min = 460.8

# Fixed latencies, as measured by the bench
[[goal]]
figure = "bench_load_bus_cycles"
min = 3
max = 3

[[goal]]
figure = "bench_mask_loop_cycles"
max = 5

[[goal]]
figure = "bench_permute_cycles"
max = 8

# Outline, fixed at RTL freeze: both partitions at 52% starting utilization,
# channels between partitions within 12 um, 1.6:1 with the long side east-west
[[goal]]
figure = "die_area_um2"
max = 65100

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
