# Clock tree figures of the cluster, shared by the post-tree stages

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
