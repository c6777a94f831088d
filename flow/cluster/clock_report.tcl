# Clock tree figures and balancing of the cluster, shared by the post-tree stages

# Partition clock pins arrive late at SS by the 5% derate, so the late arrival
# is divided by it to compare with the registers' mean latency.
proc partition_clock_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == cpfc_partition" *] -filter "name == clk"] {
    set total [expr {$total + [get_property $pin arrival_max_rise] / 1.05}]
    incr count
  }
  return [expr {$total / $count}]
}

proc report_cluster_clocks {label} {
  puts "cluster clocks, $label"
  # report_clock_skew stops with an assertion in OpenSTA on global-route parasitics, so the
  # latencies below are read pin by pin instead.
  foreach clock {clk clk_axil} {
    foreach corner {slow fast} {
      puts [format "  %-8s mean register latency %-4s %6.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == cpfc_partition" *] -filter "name == clk"] {
    puts [format "  partition clock pin %-24s late %6.1f ps early %6.1f ps slew %5.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max]]
  }
  puts [format "  partition clock pins, mean at slow %.1f ps" [partition_clock_arrival]]

  set worst 0.0
  set worst_pin ""
  set over 0
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "cpfc_partition"} {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > 60.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "  register clock pin slew at slow: worst %.1f ps at %s, %d of %d pins over 60 ps" \
    $worst $worst_pin $over [llength $pins]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc partition_pin_arrival {inst_name} {
  return [expr {[get_property [get_pins "$inst_name/clk"] arrival_max_rise] / 1.05}]
}

proc delay_branch {roots label} {
  set first [lindex $roots 0]
  lassign [$first getAvgXY] found x y
  set location [list [ord::dbu_to_microns [expr {$x - 2000}]] [ord::dbu_to_microns $y]]
  set pins [lmap iterm $roots {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -location $location \
    -buffer_name ${label}_clock_delay -net_name ${label}_clock_delay
}

# Partition pins are first levelled with each other: the trunk reaches the west column's
# partitions well before the far ones, and each partition exchanges data only with the top's
# registers. Every early partition gets a delay buffer ahead of its leaf buffer until all arrive
# within a step and a half of the latest. The top's registers of both clocks are then aimed at the
# partition pins' mean arrival plus the partition's own register latency, so that they switch with
# the partition's registers. Whichever branch is early gets one delay buffer at a time at its root,
# and the target is fixed in the first round so that one branch overshooting by a step does not
# make the others chase it.
proc balance_cluster_clocks {leaf_inputs register_roots axil_roots partition_roots partition_latency stage estimate} {
  set step 15.0
  for {set round 0} {$round < 12} {incr round} {
    eval $estimate
    set latest 0.0
    foreach name [dict keys $leaf_inputs] {
      set latest [expr {max($latest, [partition_pin_arrival $name])}]
    }
    set inserted 0
    foreach name [dict keys $leaf_inputs] {
      if {[partition_pin_arrival $name] < $latest - 1.5 * $step} {
        delay_branch [list [dict get $leaf_inputs $name]] [string map {\\ {} . _ [ _ ] {}} $name]_${stage}_level_$round
        incr inserted
      }
    }
    puts [format "Partition level %s round %d: latest %.1f ps, %d delayed" $stage $round $latest $inserted]
    if {!$inserted} break
  }

  for {set round 0} {$round < 30} {incr round} {
    eval $estimate
    set clk_latency [mean_clock_arrival clk slow]
    set axil_latency [mean_clock_arrival clk_axil slow]
    set partition_arrival [partition_clock_arrival]
    if {$round == 0} {
      set target [expr {max($clk_latency, $axil_latency, $partition_arrival + $partition_latency)}]
    }
    puts [format "Balance %s round %d: clk %.1f, clk_axil %.1f, partition pins %.1f + %.1f, target %.1f ps" \
      $stage $round $clk_latency $axil_latency $partition_arrival $partition_latency $target]
    set inserted 0
    if {$clk_latency < $target - $step} {
      delay_branch $register_roots register_${stage}_$round
      incr inserted
    }
    if {$axil_latency < $target - $step} {
      delay_branch $axil_roots axil_${stage}_$round
      incr inserted
    }
    if {$partition_arrival + $partition_latency < $target - $step} {
      delay_branch $partition_roots partition_${stage}_$round
      incr inserted
    }
    if {!$inserted} break
  }
}

# Registers on port paths
# Sign-off holds every register that a port's path starts or ends at within 5% of the period
# of the clock's mean register latency. The scan enable and mode are held by case analysis
# in its functional mode, so they are left out here. The result maps each register's clock
# pin to its latency at each corner.
proc port_registers {clock} {
  set ports {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en scan_mode}} {
      lappend ports $port
    }
  }
  set outputs [all_outputs]
  set cells {}
  foreach end [find_timing_paths -from $ports -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    if {![catch {get_cells -of_objects [get_property $end endpoint]} cell] && [llength $cell] == 1} {
      dict set cells [get_full_name $cell] 1
    }
  }
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 10000 -endpoint_path_count 10000 \
      -unique_paths_to_endpoint] {
    if {![catch {get_cells -of_objects [get_property $end startpoint]} cell] && [llength $cell] == 1} {
      dict set cells [get_full_name $cell] 1
    }
  }
  set found {}
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} {
      dict set found $pin $corners
    }
  }
  return $found
}

proc report_port_skew {clock label} {
  lassign [::clock_arrival::measure $clock] name pins means
  set registers [port_registers $clock]
  dict for {corner mean} $means {
    set worst 0.0
    set worst_pin ""
    dict for {pin corners} $registers {
      set offset [expr {([dict get $corners $corner] - $mean) * 1e12}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "  %s port registers of %s at %s: %d, mean register latency %.1f ps, farthest %+.1f ps at %s" \
      $label $clock $corner [dict size $registers] [expr {$mean * 1e12}] $worst $worst_pin]
  }
}

# The first cell up a clock net that is not a buffer: a clock gate, or the port itself.
proc clock_gate_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Port registers on far leaves
# The register tree's leaves spread over 300 ps at SS, and a port register on a late or early
# leaf breaks the port skew limit. Each port register more than limit ps from the mean at SS is
# moved to the leaf within reach um whose registers lie nearest the mean, under the same clock
# gate, and each leaf takes at most four moved registers so that its slew holds.
proc balance_port_registers {clock limit reach} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means slow]
  set leaves {}
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set leaf [$net getName]
    if {![dict exists $leaves $leaf]} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      dict set leaves $leaf [dict create net $net x $x y $y total 0.0 count 0 taken 0 root [clock_gate_root $net]]
    }
    dict set leaves $leaf total [expr {[dict get $leaves $leaf total] + [dict get $corners slow]}]
    dict set leaves $leaf count [expr {[dict get $leaves $leaf count] + 1}]
  }

  set moved 0
  set kept 0
  set reach_dbu [ord::microns_to_dbu $reach]
  dict for {pin corners} [port_registers $clock] {
    set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
    if {abs($offset) <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set own [[$iterm getNet] getName]
    if {![dict exists $leaves $own]} {
      incr kept
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    dict for {leaf info} $leaves {
      if {$leaf eq $own || [dict get $info root] ne [dict get $leaves $own root] || [dict get $info taken] >= 4} {
        continue
      }
      if {abs([dict get $info x] - $x) + abs([dict get $info y] - $y) > $reach_dbu} {
        continue
      }
      set leaf_offset [expr {([dict get $info total] / [dict get $info count] - $mean) * 1e12}]
      if {$best eq "" || abs($leaf_offset) < abs($best_offset)} {
        set best $leaf
        set best_offset $leaf_offset
      }
    }
    if {$best eq "" || abs($best_offset) >= abs($offset) - 10.0} {
      puts [format "  port register %s at %+.1f ps has no nearer leaf within %.0f um" [get_full_name $pin] $offset $reach]
      incr kept
      continue
    }
    $iterm disconnect
    $iterm connect [dict get $leaves $best net]
    dict set leaves $best taken [expr {[dict get $leaves $best taken] + 1}]
    puts [format "  port register %s moved from %s (%+.1f ps) to %s (%+.1f ps)" [get_full_name $pin] $own $offset \
      $best $best_offset]
    incr moved
  }
  puts "Port registers of $clock: $moved moved to leaves nearer the mean, $kept kept"
}
