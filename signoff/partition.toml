include = "signoff/partition.limits.toml"
design = "designs/partition.json"

# The final database: the ECO stage's, or the routed one (-D final=6_final)
[vars]
final = "7_eco"

[files]
synth = "build/partition/1_synth.v"
odb = "build/partition/$final.odb"
gds = "build/partition/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/partition_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# The partition's own testbench, which drives and checks it at its ports
[[extra_bench]]
top = "cpfc_partition_tb"
files = ["tb/partition/cpfc_partition_asm.sv", "tb/partition/cpfc_partition_model.sv", "tb/partition/cpfc_partition_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the chains are stitched after global placement and stitched again along the clock tree"

# Port budgets of the partition. Every port is registered at the partition
# edge, and the top's side of each port path takes 60% of the core period in
# the functional mode and half of the shift period in the shift mode. The
# minimum input delays of constraints/partition_hold_budgets.sdc come from the
# top's earliest arrivals, by interface group. The first entry of each mode
# admits the largest of them (scan data), and the entries after it hold the
# other groups to their own.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.043, 0.745]
output_ns = [0.0, 0.745]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.042, 0.745]
output_ns = [0.0, 0.745]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["job_a_*", "job_b_*"]
modes = ["func"]
input_ns = [0.032, 0.745]
output_ns = [0.0, 0.745]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["job_take_a", "job_take_b", "abort_valid", "abort_slot*", "scan_en", "scan_mode"]
modes = ["func"]
input_ns = [0.024, 0.745]
output_ns = [0.0, 0.745]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["bus_valid", "bus_prog", "bus_addr*", "bus_data*"]
modes = ["func"]
input_ns = [0.019, 0.745]
output_ns = [0.0, 0.745]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.043, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.042, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["job_a_*", "job_b_*"]
modes = ["shift"]
input_ns = [0.032, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["job_take_a", "job_take_b", "abort_valid", "abort_slot*", "scan_en", "scan_mode"]
modes = ["shift"]
input_ns = [0.024, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["bus_valid", "bus_prog", "bus_addr*", "bus_data*"]
modes = ["shift"]
input_ns = [0.019, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Outputs and inputs that the function leaves idle
[[allow]]
what = "constant_output"
names = ["res_cause[4]", "res_cause[5]"]
reason = "trap causes run from 1 to 9, so the top two bits of the six-bit cause field are always 0; the port keeps the interface's six bits"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no reset synchronizer or test mux of its own; scan_mode is kept so that every level has the same scan ports"
