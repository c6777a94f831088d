# Clock tree queries and reports shared by the post-tree stages

# Nets of the tree that reach register clock pins from the clock port through
# buffers and inverters alone, without a clock gate on the way.
proc ungated_leaf_nets {port} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $port] getNet]]
  set leaves {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Skew, mean register latency at each corner and clock pin slew. The slew is
# read at SS, which bounds the typical corner that the 60 ps limit names.
proc report_clock_tree {clock label} {
  puts "clock tree $clock, $label"
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  foreach corner {SS FF} {
    puts [format "  mean register latency %s %.1f ps" $corner [mean_clock_arrival $clock $corner]]
  }

  set worst 0.0
  set worst_pin ""
  set over 0
  set pins [get_pins -of_objects [get_cells -hierarchical *] -filter "is_clock==1"]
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
  puts [format "  clock pin slew at SS: worst %.1f ps at %s, %d of %d pins over 60 ps" \
    $worst $worst_pin $over [llength $pins]]
}

# SRAM clock offset: the mean register arrival less each SRAM clock pin's
# arrival, at each corner
proc report_sram_clock_offset {} {
  foreach corner {SS FF} {
    set mean [mean_clock_arrival clk $corner]
    set offsets {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_clock==1"] {
      set cell [get_cells -of_objects $pin]
      if {![string match fake* [get_property [get_lib_cells -of_objects $cell] name]]} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
        if {[dict exists $corners $corner]} {
          lappend offsets [expr {$mean - [sta::time_sta_ui [dict get $corners $corner]]}]
        }
      }
    }
    if {[llength $offsets] == 0} {
      error "report_sram_clock_offset: no SRAM clock pin found"
    }
    puts [format "  SRAM clock offset ahead of the mean register %s: %.1f to %.1f ps over %d pins" \
      $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $offsets]]
  }
}
