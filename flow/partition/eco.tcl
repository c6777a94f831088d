# cpfc_partition ECO on the routed database: timing and slew repair, incremental routing
set output $::env(OUTPUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_tree.tcl

read_db $output/6_final.odb
set_thread_count $::env(NUM_THREADS)
set ::clock_tree_built 1
read_timing_setup
read_spef -corner SS $output/6_final.spef
read_spef -corner FF $output/6_final.spef

# The SDC is read again after the parasitics, so that at_mean_arrival takes as
# reference the register that sign-off takes. Read ahead of them, the input
# ports' hold read 8.1 ps better than at sign-off.
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Starting placement
# Cells that were placed before the ECO are locked around each detailed
# placement, so that only new and resized cells move.
proc placed_instances {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set names [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $names
}

proc lock_placed {block placed} {
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_placed {block placed} {
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}

remove_fillers
set before [placed_instances $block]

# Repair
set_routing_layers -signal M2-M6 -clock M2-M6
global_route -start_incremental
# The repair estimates wires from the global route, which read 44 loads of a fanout-101 net in the
# stack-flag lookup under the 320 ps slew limit that extraction puts at up to 364 ps. A 20% margin
# makes it buffer such nets.
repair_design -slew_margin 20 -cap_margin 20
# With the clock port driven and the SDC read after the parasitics, the flow
# reads every endpoint within 0.1 ps of sign-off (make correlation), so the
# margins no longer cover a gap. Setup keeps 5 ps for the touched nets' new
# wires, and hold keeps the 6 ps that a partition loses when timed flat.
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 6 -setup_margin 3
lock_placed $block $before
detailed_placement
unlock_placed $block $before

# Touched nets
# A net whose pins were added, moved or resized loses its wires, so the
# incremental global route and the detailed router draw it again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $output/reports/7_eco_congestion.rpt

# Detailed route of the touched nets
detailed_route \
  -output_drc $output/reports/7_eco_route_drc.rpt \
  -verbose 1

set markers 0
if {[file exists $output/reports/7_eco_route_drc.rpt]} {
  set channel [open $output/reports/7_eco_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco detailed route: $markers violations"
if {$markers > 0} {
  puts stderr "eco: detailed routing left $markers violations"
  exit 1
}

# Fill
filler_placement {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
global_connect
check_placement -verbose
stop_on_faults eco

write_db $output/7_eco.odb
write_def $output/7_eco.def
write_verilog $output/7_eco.v
write_verilog -include_pwr_gnd $output/7_eco_power.v

# Extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output/7_eco.spef
read_spef -corner SS $output/7_eco.spef
read_spef -corner FF $output/7_eco.spef
read_sdc $::env(SDC_FILE)

report_clock_tree clk "after the ECO, extracted"
report_checks -corner SS -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -corner FF -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
