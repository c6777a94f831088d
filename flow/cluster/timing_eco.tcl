# Cancale-PFC cluster timing ECO on the ECO stage's extracted database

# The first round repairs against estimated wires for its new cells, and their routed
# wires move a few paths. This second round repairs what that round's extraction shows,
# with margins of 15 ps for the moves of its own new wires, and again routes only the
# nets that it touches.
source flow/cluster/libraries.tcl
source flow/cluster/clock_report.tcl
source flow/cluster/setup_critical.tcl
set build $::env(CLUSTER_BUILD)
read_db $build/7_eco.odb
source $platform/setRC.tcl
source $cells_dir/dont_use.tcl
set ::clock_tree_built 1
read_spef -corner slow $build/7_eco.spef
read_spef -corner fast $build/7_eco.spef
# The SDC is read after the parasitics. Its port budgets take the register nearest the
# mean clock arrival as reference, and chosen without wire delays that register's clock
# came 20 to 40 ps late, so port paths read up to 9 ps better than at sign-off.
read_sdc constraints/cluster.sdc
set block [ord::get_db_block]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Starting placement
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

# The new wires raised some slews by up to 37 ps over the 320 ps limit after a
# repair to the limit itself, so slews are repaired to 10% under it.
repair_design -slew_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100
# The hold repair keeps a buffer unless the design's worst setup slack gets worse, and
# that worst path is one that no repair moves, so buffers on near-critical nets were
# kept at any cost to their own paths. Nets within 100 ps of a setup miss, the delay
# of the slowest routed hold buffer, are kept out of the hold repair.
set setup_critical [setup_critical_nets 100]
set_dont_touch $setup_critical
repair_timing -hold -hold_margin 15 -setup_margin 5
unset_dont_touch $setup_critical

# Legalization of the changed cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "timing eco: [llength $locked] cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets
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
puts "timing eco: $changed cells changed, [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $build/reports/8_timing_eco_congestion.rpt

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
      -output_drc $build/reports/8_timing_eco_route_drc.rpt \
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
    error "timing eco: no instance $inst_name for $pin_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      puts "timing eco: wire of [$net getName] taken off for $inst_name"
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set markers 0
if {[file exists $build/reports/8_timing_eco_route_drc.rpt]} {
  set report [open $build/reports/8_timing_eco_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "timing eco detailed route: $markers violations"
if {$markers > 0} {
  puts "WARNING: the timing ECO's detailed routing left $markers violations, listed in $build/reports/8_timing_eco_route_drc.rpt"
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
write_db $build/8_timing_eco.odb
write_def $build/8_timing_eco.def
write_verilog $build/8_timing_eco.v
