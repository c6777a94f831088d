# cpfc_partition repair, detailed placement and hold estimate
set output $::env(OUTPUT_DIR)
source [file dirname [info script]]/common.tcl

read_db $output/3_1_global_place.odb
set_thread_count $::env(NUM_THREADS)
read_timing_setup
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Setup repair
# Repair aims 60 ps (about 5% of the period) above zero and works every
# endpoint under that, which keeps room for clock skew and routed parasitics.
estimate_parasitics -placement
repair_timing -setup -setup_margin 60 -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1

# SLVT recovery
source [file dirname [info script]]/vt_recovery.tcl

# Hold is repaired only once the tree is built. Buffers added here against the
# ideal clock sat on the SRAM inputs, which the tree clocks ahead of the
# registers, and no later stage takes a buffer out.
detailed_placement
optimize_mirroring

# Placement checks
check_placement -verbose
global_connect
stop_on_faults place

# Reports
estimate_parasitics -placement
report_checks -corner SS -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -corner SS -path_delay max -fields {fanout cap slew} -digits 1
report_checks -corner FF -path_delay min -group_path_count 5 -format end
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $output/3_place.odb
write_def $output/3_place.def
write_verilog $output/3_place.v
