# Cancale-PFC cluster slew ECO on the routed top

# This stage mends what the earlier rounds leave on the routed top with a few new buffers,
# and routes only their nets and the nets of the last route's markers again. A partition
# output without a timing arc, such as the constant res_cause[5:4], gives repair_design no
# driver to work from, so its long nets keep their slew after both ECO rounds. The second
# round's routed wires also left nets of top cells over the limit. Each net over the limit
# gets one buffer halfway between its driver and its farthest load.
source flow/cluster/libraries.tcl
source flow/cluster/clock_report.tcl
source flow/cluster/setup_critical.tcl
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

# Markers of the last route
# A marker against an obstruction came back at each reroute of its net a few microns
# along the same edge, where a via's landing next to a partition's edge is too close. The
# layer gets a temporary blockage 0.2 um deep along 10 um of that edge while its nets are
# routed again.
proc route_markers {block drc_file} {
  set marker_nets {}
  set edge_strips {}
  if {![file exists $drc_file]} {
    return [list $marker_nets $edge_strips]
  }
  set report [open $drc_file]
  set sources ""
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      continue
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      dict set marker_nets $name 1
    }
    if {[string first obstruction $sources] < 0} {
      continue
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "cpfc_partition"} {
        continue
      }
      set box [$inst getBBox]
      lassign [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] left bottom right top
      set centre_x [expr {($x1 + $x2) / 2}]
      set centre_y [expr {($y1 + $y2) / 2}]
      if {(abs($x2 - $left) < 0.05 || abs($x1 - $right) < 0.05) && $centre_y > $bottom && $centre_y < $top} {
        set edge [expr {abs($x2 - $left) < 0.05 ? $left : $right}]
        set side [expr {abs($x2 - $left) < 0.05 ? -0.2 : 0.2}]
        lappend edge_strips [list $layer [expr {min($edge, $edge + $side)}] [expr {$centre_y - 5}] \
          [expr {max($edge, $edge + $side)}] [expr {$centre_y + 5}]]
      } elseif {(abs($y2 - $bottom) < 0.05 || abs($y1 - $top) < 0.05) && $centre_x > $left && $centre_x < $right} {
        set edge [expr {abs($y2 - $bottom) < 0.05 ? $bottom : $top}]
        set side [expr {abs($y2 - $bottom) < 0.05 ? -0.2 : 0.2}]
        lappend edge_strips [list $layer [expr {$centre_x - 5}] [expr {min($edge, $edge + $side)}] \
          [expr {$centre_x + 5}] [expr {max($edge, $edge + $side)}]]
      }
    }
  }
  close $report
  return [list $marker_nets $edge_strips]
}

# A net name in the router's report may carry backslashes that the database's name lacks.
proc marker_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

proc block_edges {block edge_strips} {
  set strips {}
  foreach strip $edge_strips {
    lassign $strip layer x1 y1 x2 y2
    lappend strips [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    puts [format "slew eco: %s blocked at (%.2f, %.2f) - (%.2f, %.2f) while its nets are routed" $layer $x1 $y1 $x2 $y2]
  }
  return $strips
}

lassign [route_markers $block $build/reports/8_timing_eco_route_drc.rpt] marker_nets edge_strips
puts "slew eco: [dict size $marker_nets] nets on the last route's markers, [llength $edge_strips] edge blockages"

# Register clock pins near the limit
# Sign-off holds register clock pins to 60 ps at TT, which is about 85% of their slew at
# SS. A leaf with a pin over 62 ps at SS has its loads more than 40 um from the driver
# moved behind a new buffer beside the driver, so that the leaf's own wire stays short.
set far_loads {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin slew_max] <= 62 || [get_property $cell ref_name] eq "cpfc_partition"} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {[dict exists $far_loads $net_name]} {
    continue
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > 40.0} {
      lappend loads $load
    }
  }
  if {[llength $loads] == 0} {
    puts [format "WARNING: slew eco: clock pin %s at %.1f ps has no far load on its leaf, left as it is" \
      [get_full_name $pin] [get_property $pin slew_max]]
    continue
  }
  puts [format "slew eco: clock pin %s at %.1f ps, %d far loads on %s" [get_full_name $pin] \
    [get_property $pin slew_max] [llength $loads] $net_name]
  dict set far_loads $net_name [list $driver $loads]
}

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

set clock_index 0
foreach {name objects} $far_loads {
  lassign $objects driver loads
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_far_buffer_$clock_index -net_name clock_far_net_$clock_index
  puts "slew eco: [llength $loads] far loads of $name behind clock_far_buffer_$clock_index"
  incr clock_index
}

# Hold
# The timing round repairs hold to 15 ps on estimated wires, and its routed wires left the
# top at 3 ps. The endpoints under 12 ps at FF get their buffers here, after the clock
# buffers above and before any arrival is read, since reading arrivals by pin property
# left the timer with a false worst slack in one session.
report_worst_slack -min -digits 1
set setup_critical [setup_critical_nets 100]
set_dont_touch $setup_critical
repair_timing -hold -hold_margin 12 -setup_margin 5
unset_dont_touch $setup_critical
report_worst_slack -min -digits 1

# Slew misses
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
  if {[llength $driver] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    puts "WARNING: slew eco: $pin_name is over the limit on a clock net or a net without a single driver, left as it is"
    continue
  }
  dict set nets [get_full_name $net] [list $net $driver]
}
puts "slew eco: [dict size $nets] nets over the slew limit"

# Buffers
# A net over the limit can be a repeater's channel wire on an output path, where a
# BUFx4f took 70 ps, so these buffers are the long-wire stage's BUFx12f in SLVT.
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
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $net -location [list $x $y] \
    -buffer_name slew_eco_buffer_$index -net_name slew_eco_net_$index
  puts [format "slew eco: %s gets slew_eco_buffer_%d at (%.2f, %.2f), %.1f um from driver to its farthest load" \
    $name $index $x $y [ord::dbu_to_microns $far]]
  incr index
}

# Long wires on setup misses
# The threshold stage can't mend a wire, and a repair repeater's routed wire can run far
# longer than placement estimated. A path under 3 ps of slack at SS whose slowest wire
# takes over 50 ps gets a buffer halfway along that wire.
proc pin_arrival {pin} {
  set arrival 0.0
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [lindex [get_property $pin $property] 0]
    if {[string is double -strict $value] && $value > $arrival} {
      set arrival $value
    }
  }
  return $arrival
}

# The paths' pins are taken before any arrival is read, since reading one can free the paths.
set paths {}
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -slack_max 0.003] {
  set pins {}
  foreach pin [[$end path] pins] {
    lappend pins [get_full_name $pin]
  }
  lappend paths [lreverse $pins]
}
set long_wires {}
foreach pins $paths {
  set slowest 0.0
  set previous ""
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set previous ""
      continue
    }
    if {$previous ne "" && [get_property $previous direction] eq "output" && [get_property $pin direction] eq "input"
        && [get_full_name [get_nets -of_objects $previous]] eq [get_full_name [get_nets -of_objects $pin]]} {
      set delay [expr {[pin_arrival $pin] - [pin_arrival $previous]}]
      if {$delay > $slowest} {
        set slowest $delay
        set wire [list $previous $pin]
      }
    }
    set previous $pin
  }
  if {$slowest > 50.0} {
    dict set long_wires [get_full_name [lindex $wire 1]] [concat $wire $slowest]
  }
}
puts "slew eco: [dict size $long_wires] long wires on paths under 3 ps of setup slack"

# Halfway along a routed net
# The point is taken on the net's global-route guides where the distances to driver and load
# are most nearly equal, so that a channel wire's buffer stays in its channel.
proc halfway_point {net driver_x driver_y load_x load_y} {
  set best ""
  set step [ord::microns_to_dbu 1.0]
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M1"} {
      continue
    }
    set box [$guide getBox]
    set x_centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set y_centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set points {}
    if {[$box dx] >= [$box dy]} {
      for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
        lappend points [list $x $y_centre]
      }
    } else {
      for {set y [$box yMin]} {$y <= [$box yMax]} {incr y $step} {
        lappend points [list $x_centre $y]
      }
    }
    foreach point $points {
      lassign $point x y
      set score [expr {abs((abs($x - $driver_x) + abs($y - $driver_y)) - (abs($x - $load_x) + abs($y - $load_y)))}]
      if {$best eq "" || $score < $best} {
        set best $score
        set found [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
  }
  if {$best eq ""} {
    error "slew eco: net [$net getName] has no routing guides"
  }
  return $found
}

set long_index 0
foreach {name wire} $long_wires {
  lassign $wire driver load delay
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
  lassign [halfway_point [[sta::sta_to_db_pin $driver] getNet] $driver_x $driver_y $load_x $load_y] x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list $load] -location [list $x $y] \
    -buffer_name long_wire_buffer_$long_index -net_name long_wire_net_$long_index
  puts [format "slew eco: %s takes %.1f ps from %s, long_wire_buffer_%d at (%.2f, %.2f)" \
    $name $delay [get_full_name $driver] $long_index $x $y]
  incr long_index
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
foreach name [dict keys $marker_nets] {
  set net [marker_net $block $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
set strips [block_edges $block $edge_strips]
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "slew eco: $changed cells added, [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $build/reports/10_slew_eco_congestion.rpt

# Detailed route of the touched nets
# A pin beside a new cell can be left without an access point (DRT-1231), as in the
# ECO rounds: that cell's other nets then lose their wires too and the route is run again.
proc route_touched {block drc_file} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $drc_file \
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
      error "slew eco: no instance $inst_name for $pin_name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        puts "slew eco: wire of [$net getName] taken off for $inst_name"
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set markers 0
  if {[file exists $drc_file]} {
    set report [open $drc_file]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  return $markers
}

set_detailed_routing_layers
set drc_file $build/reports/10_slew_eco_route_drc.rpt
set markers [route_touched $block $drc_file]
foreach strip $strips {
  odb::dbObstruction_destroy $strip
}
puts "slew eco detailed route: $markers violations"

# Markers of this route
# The reroute can leave markers of its own against a partition's edge. Their nets are
# routed again, with edge blockages where they touch an obstruction, for up to three rounds.
for {set round 1} {$markers > 0 && $round <= 3} {incr round} {
  file copy -force $drc_file $build/reports/10_slew_eco_route_drc_$round.rpt
  lassign [route_markers $block $drc_file] round_nets round_strips
  global_route -start_incremental
  set strips [block_edges $block $round_strips]
  foreach name [dict keys $round_nets] {
    set net [marker_net $block $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set markers [route_touched $block $drc_file]
  foreach strip $strips {
    odb::dbObstruction_destroy $strip
  }
  puts "slew eco marker round $round: [dict size $round_nets] nets routed again, $markers violations"
}
if {$markers > 0} {
  puts "WARNING: the slew ECO's detailed routing left $markers violations, listed in $drc_file"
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
puts "slew eco: database written"
