# Timing view of cpfc_cluster at one corner
set level cluster
set corner $::env(CORNER)
set output $::env(OUTPUT)
source [file dirname [info script]]/load.tcl

# Constraints without drivers on the clock ports
# write_timing_model would count a clock port's driving cell into every arc,
# so those lines of the written flow SDC are left out.
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] \n]
close $channel
set clock_ports {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]$} $line -> port]} {
    lappend clock_ports $port
  }
}
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != [llength $clock_ports]} {
  error "views: $dropped driving cells dropped for the clock ports $clock_ports"
}
set view_sdc [file rootname $output].sdc
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $view_sdc
puts "views: $corner constraints $view_sdc, clock ports $clock_ports undriven"

write_timing_model -library_name cpfc_cluster_$corner -cell_name cpfc_cluster $output

# Insertion delay of each clock port to every register
# write_timing_model ends the clock-tree paths of clk at the partition clock
# pins and so leaves out the partitions' own insertion delay. The figures are
# measured again here, with the partition's own figures added, and replace
# those of the written view. write_timing_model sets the derates aside, as it
# did for the partition's view, so the arrivals are measured without them.
proc fail {message} {
  puts "views FAILED: $message"
  exit 1
}

# Clock-tree groups of one pin in a written Liberty view
proc clock_tree_groups {lines port file} {
  set groups {}
  set inside 0
  set index -1
  foreach line $lines {
    incr index
    if {!$inside} {
      if {[string trim $line] eq "pin(\"$port\") \{"} {
        set inside 1
        set depth 1
      }
      continue
    }
    if {[string trim $line] eq "timing() \{"} {
      set group [dict create type "" sense "" table ""]
    } elseif {[info exists group]} {
      if {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
        dict set group type $type
      } elseif {[regexp {^\s*timing_sense : (\S+);$} $line -> sense]} {
        dict set group sense $sense
      } elseif {[regexp {^\s*cell_(rise|fall)\((\S+)\) \{$} $line -> transition template]} {
        if {$template ne "scalar"} {
          fail "$file pin $port: cell_$transition table $template is not scalar"
        }
        dict set group table $transition
      } elseif {[regexp {^\s*values\("([^"]*)"\);$} $line -> value] && [dict get $group table] ne ""} {
        if {![string is double -strict $value]} {
          fail "$file pin $port: cell_[dict get $group table] value \"$value\" is not a number"
        }
        dict set group [dict get $group table] [list $value $index]
        dict set group table ""
      }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      break
    }
    if {$depth == 1 && [info exists group]} {
      if {[dict get $group type] in {min_clock_tree_path max_clock_tree_path}} {
        foreach key {sense rise fall} {
          if {![dict exists $group $key] || [dict get $group $key] eq ""} {
            fail "$file pin $port: [dict get $group type] group without $key"
          }
        }
        lappend groups $group
      }
      unset group
    }
  }
  if {!$inside} {
    fail "$file: no pin $port"
  }
  if {![llength $groups]} {
    fail "$file pin $port: no min_clock_tree_path or max_clock_tree_path group"
  }
  return $groups
}

# Earliest and latest arrival of each clock at one pin
proc clock_arrivals {pin} {
  set arrivals {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
          continue
        }
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]]
        keep_extreme arrivals [list $clock $source $transition $side] $time
      }
      $paths finish
    }
  }
  return $arrivals
}

proc keep_extreme {name key time} {
  upvar $name extremes
  if {![dict exists $extremes $key]} {
    dict set extremes $key $time
  } elseif {[lindex $key end] eq "min"} {
    dict set extremes $key [expr {min($time, [dict get $extremes $key])}]
  } else {
    dict set extremes $key [expr {max($time, [dict get $extremes $key])}]
  }
}

# Partition insertion delay from its view
set partition_view $::env(PARTITION_VIEWS)/cpfc_partition_$corner.lib
if {![file readable $partition_view]} {
  fail "missing $partition_view"
}
set channel [open $partition_view]
set partition_lines [split [read $channel] \n]
close $channel
set internal {}
foreach group [clock_tree_groups $partition_lines clk $partition_view] {
  set side [string range [dict get $group type] 0 2]
  foreach transition {rise fall} {
    set pin_transition $transition
    if {[dict get $group sense] eq "negative_unate"} {
      set pin_transition [expr {$transition eq "rise" ? "fall" : "rise"}]
    }
    dict set internal [list $pin_transition $transition $side] [lindex [dict get $group $transition] 0]
  }
}
foreach side {min max} {
  foreach transition {rise fall} {
    if {![llength [dict filter $internal key [list * $transition $side]]]} {
      fail "$partition_view pin clk: no ${side}_clock_tree_path to a $transition at the registers"
    }
  }
}

# Register arrivals without derates
unset_timing_derate
worst_slack -max
set partitions [lmap instance [get_cells -filter "ref_name == cpfc_partition" *] {get_full_name $instance}]
if {![llength $partitions]} {
  fail "no cpfc_partition instance in the top"
}
set extremes {}
set registers 0
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [$pin instance]] in $partitions} {
    continue
  }
  incr registers
  dict for {key time} [clock_arrivals $pin] {
    keep_extreme extremes $key $time
  }
}
foreach partition $partitions {
  set pin [get_pins -quiet $partition/clk]
  if {$pin eq ""} {
    fail "no clk pin on $partition"
  }
  set arrivals [clock_arrivals $pin]
  if {![dict size $arrivals]} {
    fail "no propagated clock reaches $partition/clk"
  }
  dict for {key time} $arrivals {
    lassign $key clock source pin_transition side
    dict for {inside delay} $internal {
      lassign $inside from transition inside_side
      if {$from eq $pin_transition && $inside_side eq $side} {
        keep_extreme extremes [list $clock $source $transition $side] [expr {$time + $delay}]
      }
    }
  }
}

# Written view with the new figures
set channel [open $output]
fconfigure $channel -translation binary
set view_lines [split [read $channel] \n]
close $channel
set figures {}
set rewritten 0
foreach line $lines {
  if {![regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
    continue
  }
  set changes {}
  foreach group [clock_tree_groups $view_lines $port $output] {
    set type [dict get $group type]
    set side [string range $type 0 2]
    set change $type
    foreach transition {rise fall} {
      set source $transition
      if {[dict get $group sense] eq "negative_unate"} {
        set source [expr {$transition eq "rise" ? "fall" : "rise"}]
      }
      set key [list $clock $source $transition $side]
      if {![dict exists $extremes $key]} {
        fail "$clock reaches no register with a $source source edge arriving as a $transition, for $type of $port"
      }
      lassign [dict get $group $transition] old index
      set new [format %.5f [dict get $extremes $key]]
      lset view_lines $index [regsub {"[^"]*"} [lindex $view_lines $index] "\"$new\""]
      dict set figures $clock $transition $side $new
      append change [format " %s %.1f to %.1f" $transition $old $new]
    }
    lappend changes $change
  }
  foreach transition {rise fall} {
    if {[dict exists $figures $clock $transition min] && [dict exists $figures $clock $transition max]
        && [dict get $figures $clock $transition min] > [dict get $figures $clock $transition max]} {
      fail "$clock $transition minimum [dict get $figures $clock $transition min] ps is above its maximum"
    }
  }
  puts "views: $corner clock $clock at port $port, [join $changes {, }] ps"
  incr rewritten
}
if {$rewritten != [llength $clock_ports]} {
  fail "$rewritten of the clock ports $clock_ports rewritten"
}
set channel [open $output.new w]
fconfigure $channel -translation binary
puts -nonewline $channel [join $view_lines \n]
close $channel
file rename -force $output.new $output
puts "views: $corner clock-tree figures over $registers top registers and [llength $partitions] partition clock pins written to $output"
