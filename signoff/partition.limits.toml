# Cancale-PFC partition (one eBPF core and its three SRAMs): the specification's limits
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.2412
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# Outline at 52% utilization, fixed at RTL freeze (102.330 x 75.330 um)
[[goal]]
figure = "die_area_um2"
max = 7709.0
