# Cancale-PFC cluster detailed routing, fill and the final database

source flow/cluster/libraries.tcl
source flow/cluster/clock_report.tcl
set build $::env(CLUSTER_BUILD)
read_db $build/5_1_global_route.odb
source $platform/setRC.tcl
source $cells_dir/dont_use.tcl
set ::clock_tree_built 1
read_sdc constraints/cluster.sdc
source flow/cluster/routing_layers.tcl
set_detailed_routing_layers

# Detailed route
# The passes are capped so that a route that does not converge still ends in bounded time. Its
# database then goes on to fill and the final stage with the violations counted below, and sign-off
# judges them. At twelve passes the last run still lost about 10% of its violations a pass (318 to
# 214 in the last), and the late passes take about 3.5 minutes.
detailed_route \
  -output_drc $build/reports/5_2_route_drc.rpt \
  -output_maze $build/reports/5_2_maze.log \
  -droute_end_iter 20 \
  -verbose 1

set markers 0
if {[file exists $build/reports/5_2_route_drc.rpt]} {
  set report [open $build/reports/5_2_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "detailed route: $markers violations"
write_db $build/5_2_route.odb
if {$markers > 0} {
  puts "WARNING: detailed routing left $markers violations, listed in $build/reports/5_2_route_drc.rpt"
}

# Fill
# Plain fill in the three flavours, so each gap can match the implant of its neighbours. Decap
# cells added after routing can break spacing to the wires above them.
filler_placement {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
global_connect
check_placement -verbose

# Final database
# It is written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
# Port budgets from the extracted clock arrivals, as in the ECO stages
read_sdc constraints/cluster.sdc
report_cluster_clocks "routed, extracted"
report_port_skew clk "routed, extracted"
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
