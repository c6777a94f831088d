# Cancale-PFC cluster ECO on the routed database: timing repair and incremental routing

source flow/cluster/libraries.tcl
source flow/cluster/clock_report.tcl
source flow/cluster/setup_critical.tcl
set build $::env(CLUSTER_BUILD)
read_db $build/6_final.odb
source $platform/setRC.tcl
source $cells_dir/dont_use.tcl
set ::clock_tree_built 1
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
# The SDC is read after the parasitics. Its port budgets take the register nearest the
# mean clock arrival as reference, and chosen without wire delays that register's clock
# came 20 to 40 ps late, so port paths read up to 9 ps better than at sign-off.
read_sdc constraints/cluster.sdc
set block [ord::get_db_block]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Starting placement
# Cells placed before the ECO are locked around detailed placement, so that
# only new and resized cells move.
set before {}
set placed {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] 1
  }
}

remove_fillers

# Repair
source flow/cluster/routing_layers.tcl
set_global_routing_layers
global_route -start_incremental

# Register clock pins over the slew limit
# Sign-off holds register clock pins to 60 ps at TT. A register that the tree hung on an upper
# level's net sees that net's long wire, so it gets a buffer of its own beside it.
set clock_buffers 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin slew_max] <= 55 || [get_property $cell ref_name] eq "cpfc_partition"} {
    continue
  }
  set location [[sta::sta_to_db_inst $cell] getLocation]
  puts [format "eco: clock pin %s at %.1f ps gets its own buffer" [get_full_name $pin] [get_property $pin slew_max]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pin -buffer_name clock_slew_buffer_$clock_buffers \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  incr clock_buffers
}

repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
# Nets near a setup miss are kept out of the hold repair, as in the timing round.
set setup_critical [setup_critical_nets 100]
set_dont_touch $setup_critical
repair_timing -hold -hold_margin 5 -setup_margin 3
unset_dont_touch $setup_critical

# A resized cell keeps its name but may now overlap its neighbours, so only
# cells with their old master and place are locked.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets
# A net whose pins were added, moved or resized loses its wires, so that the
# incremental global route gives it new guides.
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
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
puts "eco: $changed cells changed, [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $build/reports/7_eco_congestion.rpt

# Detailed route of the touched nets
# Only the touched nets are routed, so that paths the ECO did not change keep their
# wires. An untouched pin beside a new cell can be left without an access point
# (DRT-1231): that cell's other nets then lose their wires too and the route is run again.
set_detailed_routing_layers
# The error itself carries only its code, so the router's output is kept to find the pin.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $build/reports/7_eco_route_drc.rpt \
      -droute_end_iter 20 \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 5 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
    error $message
  }
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name for $pin_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      puts "eco: wire of [$net getName] taken off for $inst_name"
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set markers 0
if {[file exists $build/reports/7_eco_route_drc.rpt]} {
  set report [open $build/reports/7_eco_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "eco detailed route: $markers violations"
if {$markers > 0} {
  puts "WARNING: the ECO's detailed routing left $markers violations, listed in $build/reports/7_eco_route_drc.rpt"
}

# Fill
filler_placement {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
global_connect
check_placement -verbose

# Final database
# It is written before extraction, which drops the router's patches.
write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog $build/7_eco.v
