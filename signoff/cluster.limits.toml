# Cancale-PFC cluster (top level): the specification's limits
kind = "block"
kit = "asap7"
cells = 14000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.2412
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = ["clk_axil"]
modes = ["func"]
period_ns = 2.4824
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 1.24]
output_ns = [0.0, 1.24]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_max_header_cycles"
max = 21.0

# Bounding box of the L at 12 um channels, fixed at RTL freeze (339.012 x 345.330 um)
[[goal]]
figure = "die_area_um2"
max = 117072.0
