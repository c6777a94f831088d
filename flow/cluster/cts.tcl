# Cancale-PFC cluster clock tree: register trees, partition branch, balance and post-tree repair

source flow/cluster/libraries.tcl
source flow/cluster/clock_report.tcl
set build $::env(CLUSTER_BUILD)
read_db $build/3_place.odb
source $platform/setRC.tcl
source $cells_dir/dont_use.tcl
set block [ord::get_db_block]
read_sdc constraints/cluster.sdc

# Clock wires are routed on M5 and above, about a third of the platform's default clock resistance.
set_wire_rc -clock -layer M5

# Partition clock pins off the tree
# The partitions' views carry their clock-tree path, but the builder would put them on a macro tree of
# its own. They are taken off here and hung on a branch of their own that is balanced by hand.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cpfc_partition"} {
    lappend partitions $inst
    [$inst findITerm clk] disconnect
  }
}

# Register trees
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# Partition branch
# One root buffer at the clk pin drives a buffer beside each partition's clock pin. The trunk
# between them is long, so repair_clock_nets adds repeaters on it afterwards. The leaf buffers are
# the largest in the list because a partition clock pin loads up to 318 fF in its placed views.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set clock_net [[$block findBTerm clk] getNet]
set register_roots [net_loads $clock_net]

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [odb::dbInst_create $block $buffer_master partition_clock_root]
$root setLocation [expr {[$pin_box xMin] - 6000}] [$pin_box yMin]
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
set trunk [odb::dbNet_create $block partition_clock_trunk]
$trunk setSigType CLOCK
[$root findITerm Y] connect $trunk

foreach inst $partitions {
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  # The escaped instance name loses its backslashes too. Kept in a net name, they were written to
  # the SPEF in a form that its reader refuses (STA-1670).
  set name [string map {\\ {} . _ [ _ ] {}} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block $leaf_master ${name}_buffer]
  dict set leaf_inputs [$inst getName] [$buffer findITerm A]
  set macro_box [$inst getBBox]
  if {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
    set buffer_y [expr {[$macro_box yMin] - 3000}]
  } else {
    set buffer_y [expr {[$macro_box yMax] + 3000}]
  }
  $buffer setLocation $x $buffer_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $trunk
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
}
detailed_placement
repair_clock_nets
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cluster_clocks "as built"

# Balance
set axil_net [[$block findBTerm clk_axil] getNet]
balance_cluster_clocks $leaf_inputs $register_roots [net_loads $axil_net] [list [$root findITerm A]] \
  $::env(PARTITION_LATENCY) tree {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/cluster.sdc
estimate_parasitics -placement
report_cluster_clocks "balanced"

# Port registers
report_port_skew clk "balanced"
balance_port_registers clk 35.0 25.0
estimate_parasitics -placement
report_port_skew clk "after the moves"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Setup and hold repair
# The hold margin allows for the partition's final views, whose clock-to-output can move by some
# picoseconds from the views that this tree was balanced against.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 15 -setup_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# Results
estimate_parasitics -placement
report_cluster_clocks "after repair"
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_cell_usage

# Net names
# A backslash before anything but a bracket makes the route stage's SPEF unreadable (STA-1670),
# which is found only after detailed routing.
foreach net [$block getNets] {
  if {[regexp {\\[^][]} [$net getName]]} {
    error "cts: net [$net getName] has a backslash that the SPEF reader refuses"
  }
}

write_db $build/4_cts.odb
