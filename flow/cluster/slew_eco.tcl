# Cancale-PFC cluster slew ECO on the routed top

# A partition output without a timing arc, such as the constant res_cause[5:4], gives
# repair_design no driver to work from, so its long nets keep their slew after both ECO
# rounds. Each such net over the limit gets one buffer halfway between its driver and its
# farthest load. Only the new buffers' nets are routed again; every other wire is kept.
source flow/cluster/libraries.tcl
source flow/cluster/clock_report.tcl
set build $::env(CLUSTER_BUILD)
read_db $build/9_vt_eco.odb
source $platform/setRC.tcl
source $cells_dir/dont_use.tcl
set ::clock_tree_built 1
read_spef -corner slow $build/9_vt_eco.spef
read_spef -corner fast $build/9_vt_eco.spef
# The SDC is read after the parasitics. Its port budgets take the register nearest the
# mean clock arrival as reference, and chosen without wire delays that register's clock
# came 20 to 40 ps late, so port paths read up to 9 ps better than at sign-off.
read_sdc constraints/cluster.sdc
set block [ord::get_db_block]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew misses driven by a partition pin
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set nets {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne "cpfc_partition"} {
    puts "WARNING: slew eco: $pin_name is over the limit on a net that no partition pin drives, left as it is"
    continue
  }
  dict set nets [get_full_name $net] [list $net $driver]
}
puts "slew eco: [dict size $nets] nets from partition pins over the slew limit"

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
source flow/cluster/routing_layers.tcl
set_global_routing_layers
global_route -start_incremental

# Buffers
set index 0
foreach {name objects} $nets {
  lassign $objects net driver
  set db_net [sta::sta_to_db_net $net]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set far 0
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far} {
      set far $distance
      set load_x $x
      set load_y $y
    }
  }
  set x [ord::dbu_to_microns [expr {($driver_x + $load_x) / 2}]]
  set y [ord::dbu_to_microns [expr {($driver_y + $load_y) / 2}]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net -location [list $x $y] \
    -buffer_name slew_eco_buffer_$index -net_name slew_eco_net_$index
  puts [format "slew eco: %s gets slew_eco_buffer_%d at (%.2f, %.2f), %.1f um from driver to its farthest load" \
    $name $index $x $y [ord::dbu_to_microns $far]]
  incr index
}

# Legalization of the new cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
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
  if {[dict exists $before $name]} {
    error "slew eco: $name moved or changed"
  }
  incr changed
  lassign [$inst getLocation] x y
  puts [format "slew eco: new cell %s placed at (%.2f, %.2f)" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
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
puts "slew eco: $changed cells added, [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $build/reports/10_slew_eco_congestion.rpt

# Detailed route of the touched nets
set_detailed_routing_layers
detailed_route \
  -output_drc $build/reports/10_slew_eco_route_drc.rpt \
  -droute_end_iter 20 \
  -verbose 1

set markers 0
if {[file exists $build/reports/10_slew_eco_route_drc.rpt]} {
  set report [open $build/reports/10_slew_eco_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "slew eco detailed route: $markers violations"
if {$markers > 0} {
  puts "WARNING: the slew ECO's detailed routing left $markers violations, listed in $build/reports/10_slew_eco_route_drc.rpt"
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
write_db $build/10_slew_eco.odb
write_def $build/10_slew_eco.def
write_verilog $build/10_slew_eco.v
