# Cancale-PFC cluster ECO result: extraction and timing of an ECO stage's database

# The ECO session itself once stopped in report_check_types on a garbled argument
# (STA-0562) after its database was written, so the extracted figures are read
# in a fresh session of their own.
source flow/cluster/libraries.tcl
source flow/cluster/clock_report.tcl
set build $::env(CLUSTER_BUILD)
set stage $::env(ECO_STAGE)
read_db $build/$stage.odb
source $platform/setRC.tcl
set ::clock_tree_built 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
read_spef -corner slow $build/$stage.spef
read_spef -corner fast $build/$stage.spef
# The SDC follows the parasitics, so that its port budgets refer to the routed clock tree.
read_sdc constraints/cluster.sdc

report_cluster_clocks "after $stage, extracted"
report_port_skew clk "after $stage, extracted"
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
