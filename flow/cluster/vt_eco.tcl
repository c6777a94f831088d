# Cancale-PFC cluster threshold ECO on the routed top

# The setup and slew misses left by the timing ECO are repaired by moving cells to a
# faster threshold flavour of the same cell. The kit's flavours share footprint and
# pins, so every wire stays as drawn and the extraction still holds.
source flow/cluster/libraries.tcl
source flow/cluster/clock_report.tcl
set build $::env(CLUSTER_BUILD)
read_db $build/8_timing_eco.odb
source $platform/setRC.tcl
source $cells_dir/dont_use.tcl
set ::clock_tree_built 1
read_spef -corner slow $build/8_timing_eco.spef
read_spef -corner fast $build/8_timing_eco.spef
# The SDC is read after the parasitics. Its port budgets take the register nearest the
# mean clock arrival as reference, and chosen without wire delays that register's clock
# came 20 to 40 ps late, so port paths read up to 9 ps better than at sign-off.
read_sdc constraints/cluster.sdc
set block [ord::get_db_block]
set db [ord::get_db]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Approved flavours
set approved {}
set list [open $cells_dir/approved_cells.txt]
foreach name [split [read $list] "\n"] {
  dict set approved [string trim $name] 1
}
close $list

proc faster_master {name} {
  global approved db
  foreach {slower faster} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slower $name]} {
      set candidate [string range $name 0 end-[string length $slower]]$faster
      if {[dict exists $approved $candidate] && [$db findMaster $candidate] ne "NULL"} {
        return $candidate
      }
      return ""
    }
  }
  return ""
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Slew
# Each pin over the limit gets its net's driver one flavour faster, for at most
# three passes.
set swapped 0
for {set pass 1} {$pass <= 3} {incr pass} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set faster [faster_master [[$inst getMaster] getName]]
    if {$faster ne ""} {
      puts "vt eco: slew, $name [[$inst getMaster] getName] -> $faster"
      $inst swapMaster [$db findMaster $faster]
      incr swapped
    }
  }
}

# Setup
# repair_timing's threshold move stopped with a segmentation fault in the global
# router's callback on this database, so each path under 5 ps of slack has the cells
# between its registers moved one flavour faster, for at most four passes.
for {set pass 1} {$pass <= 4} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 5]
  if {[llength $ends] == 0} {
    break
  }
  set cells {}
  foreach end $ends {
    set start_cell [get_cells -quiet -of_objects [get_property $end startpoint]]
    set start_name [expr {$start_cell eq "" ? "" : [get_full_name $start_cell]}]
    set end_cell [get_cells -quiet -of_objects [get_property $end endpoint]]
    set end_name [expr {$end_cell eq "" ? "" : [get_full_name $end_cell]}]
    foreach pin [[$end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $cell]
      if {$name eq $start_name} {
        break
      }
      if {$name ne $end_name} {
        dict set cells $name 1
      }
    }
  }
  set moved 0
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set faster [faster_master [[$inst getMaster] getName]]
    if {$faster ne ""} {
      puts "vt eco: setup, $name [[$inst getMaster] getName] -> $faster"
      $inst swapMaster [$db findMaster $faster]
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}

# Only flavours may change
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "vt eco: new cell $name"
  }
  lassign [dict get $before $name] master location
  set now [[$inst getMaster] getName]
  if {$location ne [$inst getLocation] || [regsub {_(R|L|SL)$} $master {}] ne [regsub {_(R|L|SL)$} $now {}]} {
    error "vt eco: $name changed from $master to $now or moved"
  }
  if {$master ne $now} {
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "vt eco: cells were removed"
}
puts "vt eco: $changed cells moved to a faster flavour, $swapped of them for slew"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# Final database
write_db $build/9_vt_eco.odb
write_def $build/9_vt_eco.def
write_verilog $build/9_vt_eco.v
