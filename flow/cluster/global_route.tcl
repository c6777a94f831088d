# Cancale-PFC cluster global routing and repair on its parasitics

source flow/cluster/libraries.tcl
source flow/cluster/clock_report.tcl
set build $::env(CLUSTER_BUILD)
file mkdir $build/reports
read_db $build/4_cts.odb
source $platform/setRC.tcl
source $cells_dir/dont_use.tcl
set ::clock_tree_built 1
read_sdc constraints/cluster.sdc

# Routing layers
# Top signals use M2 to M7 and M1 only for pin access. The partitions block M1 to M6 over their
# whole area, so M7 (vertical) is the only top layer that crosses them. M8 and M9 carry the supplies.
# Clocks stay on M5 to M7, whose resistance the tree was built for. Routed down to M2, the trunk to
# the far partitions ran 89 ps later at SS, which left hold at -64.5 ps and setup at -101.2 ps.
#
# The global router copies a block's obstruction onto the top routing layer when the layer below
# it is blocked, so with M7 as the top layer it saw no track over the partitions and drove the
# bus across them on M3 and M5 (9,823 overflow after three rounds). Its range therefore ends at
# M8, which the adjustment below empties, and the detailed router keeps to M2 to M7.
source flow/cluster/routing_layers.tcl
set_global_routing_layers

# The 12 um channels need every track. With a 0.25 adjustment the column channel beside the
# descriptor box overflowed on M3 and M5 (15,747 after three rounds), with none 3,317.
set_global_routing_layer_adjustment M2-M7 0.0

# The router writes its report only when some cell is congested.
proc report_congestion {file label} {
  set count 0
  if {[file exists $file]} {
    set report [open $file]
    set count [regexp -all -line {^violation type:} [read $report]]
    close $report
  }
  puts "$label: $count congested cells"
}

# Global route
# Congestion is allowed to stand, so that the stage always leaves its database and the report of
# the congested cells, and the count is printed for the run record.
pin_access
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $build/reports/5_1_congestion.rpt \
  -allow_congestion \
  -verbose
report_congestion $build/reports/5_1_congestion.rpt "global route"
estimate_parasitics -global_routing

# Port budgets on wire delays
# at_mean_arrival picks its reference register when the SDC is read. Read again
# with the wires in, it picks the register that sign-off picks, and the output
# budgets no longer read about 9 ps looser than sign-off's.
read_sdc constraints/cluster.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair on global-route parasitics
repair_design
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 8 -setup_margin 10

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_1_congestion_repair.rpt
report_congestion $build/reports/5_1_congestion_repair.rpt "global route after repair"

# Results
estimate_parasitics -global_routing
report_cluster_clocks "global route"
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
check_placement -verbose

write_db $build/5_1_global_route.odb
