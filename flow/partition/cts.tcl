# cpfc_partition clock tree, post-tree repair and detailed placement
set output $::env(OUTPUT_DIR)
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_tree.tcl

read_db $output/3_place.odb
set_thread_count $::env(NUM_THREADS)
read_timing_setup
set block [ord::get_db_block]

# Clock wires are routed on M5 and above, whose resistance is about a third
# of the platform's default clock estimate.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would put the three SRAMs on a macro tree of their own,
# clocked well before the registers that feed them. They are taken off the
# clock net here and hung on the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# Clock tree
# Dummy loads are off, because the builder finds no physical master for its
# INVx2 dummy cell and stops (CTS-0118).
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# SRAM clock buffers
# Each SRAM clock pin loads 25 fF, too much for a register leaf, so every
# SRAM gets a buffer of its own beside its clock pins. The buffer hangs on the
# tree three stages above the nearest ungated leaf buffer's input net, which
# clocks the SRAMs ahead of the registers by about 38 to 54 ps at SS and 16 to
# 26 ps at FF. The SRAM inputs' 55 ps of derated hold gains the FF figure and
# the jump loop's D half the SS one, while the E half into the program SRAM's
# address pays the SS figure out of its 89 ps. Two stages gave 25 to 41 ps and
# 10 to 20 ps, and 40 more hold buffers.
set sram_stages_ahead 3
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaves [ungated_leaf_nets clk]
set sram_pins {}
foreach iterm $sram_clock_pins {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
}
dict for {sram iterms} $sram_pins {
  lassign [[lindex $iterms 0] getAvgXY] found x y

  set best ""
  set best_distance -1
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![$driver isOutputSignal]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set leaf_buffer [$best getInst]
  set parent_net [[$leaf_buffer findITerm A] getNet]
  for {set stage 0} {$stage < $sram_stages_ahead} {incr stage} {
    set driver [$parent_net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set parent_net [[[$driver getInst] findITerm A] getNet]
  }

  # The buffer starts 3 um off the macro's pin edge, and detailed placement
  # moves it onto the nearest free site.
  set macro_box [[[lindex $iterms 0] getInst] getBBox]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {$x - 3000 - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {$x + 3000}]
  }
  set name [string map {. _} $sram]_clock
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "SRAM clock %s: buffer on %s, %d stages above leaf buffer %s" \
    $sram [$parent_net getName] $stage [$leaf_buffer getName]]
}
estimate_parasitics -placement
detailed_placement

# Port budgets from the built tree
# With the tree built, at_mean_arrival gives every port delay a reference pin
# at the mean register arrival, which is what sign-off measures against.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_tree clk "before repair"
report_sram_clock_offset

# Scan chains along the tree
source [file dirname [info script]]/scan_restitch.tcl

# Setup and hold repair
# The hold margin covers the 4 to 6 ps that a partition loses when it is
# timed flat at the top. The SRAM inputs need about 50 ps of hold, which their
# Liberty already states. Hold buffers may not take a path under 30 ps of
# setup slack, which keeps them off the clock-gate enables.
repair_timing -setup -setup_margin 40 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 30
detailed_placement
optimize_mirroring

# Placement checks
check_placement -verbose
global_connect
stop_on_faults cts

# Reports
estimate_parasitics -placement
report_clock_tree clk "after repair"
report_sram_clock_offset
report_scan_hold "after repair"
report_checks -corner SS -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -corner SS -path_delay max -fields {fanout cap slew} -digits 1
report_checks -corner FF -path_delay min -group_path_count 5 -format end
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $output/4_cts.odb
