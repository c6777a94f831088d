include = ["signoff/cluster.limits.toml", "signoff/cluster_power.toml"]
design = "designs/cluster.json"
related_clocks = [["clk", "clk_axil"]]

# The top's GDS holds eight partitions, so its decks run about ten times as long as a partition's.
patience = 4

# The final databases: the top's after its ECO rounds, threshold swaps and slew buffers, or the routed one (-D final=6_final)
[vars]
final = "10_slew_eco"
partition_final = "7_eco"

[files]
synth = "build/cluster/1_synth.v"
odb = "build/cluster/$final.odb"
gds = "build/cluster/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

[[macro]]
name = "cpfc_partition"
lef = "build/partition/cpfc_partition.lef"
gds = "build/partition/$partition_final.gds"
lib = { slow = "build/partition/cpfc_partition_SS.lib", typical = "build/partition/cpfc_partition_TT.lib", fast = "build/partition/cpfc_partition_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Scan ports in the functional mode
# The locked limits budget the scan ports in the shift mode only. In the
# functional mode the chains still reach them through the scan flops' SI and
# QN pins, so they carry the shift mode's budget of half their clock's period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Address bits that the register map ignores
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "the registers are 32 bits wide at byte addresses, and the interface description's Registers section has the two low address bits ignored"

# Reset synchronizers
# In the shift mode scan_mode holds the synchronizers' outputs inactive, so these entries serve the
# functional mode alone.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset.first_stage"]
modes = ["func"]
reason = "rst_n is asserted asynchronously by the system and released through the clk domain's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_axil_n"]
to = ["axil_reset.first_stage"]
modes = ["func"]
reason = "rst_axil_n is asserted asynchronously by the system and released through the clk_axil domain's two-stage synchronizer"
