# Earliest arrivals at the partition pins of a built top, one corner a session
# Each input's earliest arrival is taken against the clock at the partition's
# mean register, that is the late clock arrival at the instance's clock pin
# plus the partition's own mean register latency at this corner. Each output's
# room is the top's hold slack beyond it, turned into the output delay that
# the partition would have to meet alone. Both are written for every pin of
# every instance and summed up by interface group.
set corner $::env(CORNER)
set database $::env(DATABASE)
set partition_dir $::env(PARTITION_DIR)
set output $::env(OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# Inputs
set missing {}
foreach file [list $database $partition_dir/cpfc_partition_$corner.lib $partition_dir/cpfc_partition_latency_$corner.txt] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "partition arrivals FAILED: missing [join $missing {, }]"
  exit 1
}

# Kit Liberty of this corner and the partition's view
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120 SEQ_*_220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}_${corner}_nldm] $group].lib*]
  }
}
read_liberty $partition_dir/cpfc_partition_$corner.lib
read_db $database
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/cluster.sdc
estimate_parasitics -placement

# Both searches are run once here, because the arrivals read below are only
# there after a timing update.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set latency_file [open $partition_dir/cpfc_partition_latency_$corner.txt]
set latency [string trim [read $latency_file]]
close $latency_file
set hold_uncertainty 8.0

# Earliest or latest arrival of data, or of the clock's rising edge, at a pin, in ps
proc pin_arrival {pin side want_clock} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  foreach edge [expr {$want_clock ? "rise" : "rise fall"}] {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set is_clock [regexp {\(clock (?:prop|ideal)\)} [$path tag]]
      if {$is_clock != $want_clock} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "min" && $time < $found) || ($side eq "max" && $time > $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

proc interface_group {port} {
  switch -glob -- $port {
    bus_* { return bus }
    job_a_* - job_b_* { return job_lanes }
    job_take_* - abort_* - scan_en - scan_mode { return abort_control }
    rst_n { return reset }
    scan_in* { return scan_data }
    scan_out* { return scan_data }
    res_* { return result }
  }
  error "partition arrivals: no group for $port"
}

set table [open $output w]
puts $table "corner\tinstance\tport\tdirection\tgroup\tfigure_ps"
set summary {}
foreach inst [get_cells -filter "ref_name == cpfc_partition"] {
  set name [get_full_name $inst]
  set pins [get_pins -of_objects $inst]
  set clock_pin [lsearch -inline -exact -index 1 [lmap pin $pins {list $pin [get_property $pin lib_pin_name]}] clk]
  set clock_arrival [pin_arrival [lindex $clock_pin 0] max 1]
  if {$clock_arrival eq ""} {
    error "partition arrivals: no clock arrival at $name/clk"
  }
  set reference [expr {$clock_arrival + $latency}]
  foreach pin $pins {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set arrival [pin_arrival $pin min 0]
      if {$arrival eq ""} {
        puts "partition arrivals: no data arrival at [get_full_name $pin], left out"
        continue
      }
      set figure [expr {$arrival - $reference}]
    } else {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack > 1e6} {
        puts "partition arrivals: no hold path through [get_full_name $pin], left out"
        continue
      }
      set arrival [pin_arrival $pin min 0]
      set figure [expr {$reference + $slack + $hold_uncertainty - $arrival}]
    }
    set group [interface_group $port]
    puts $table [format "%s\t%s\t%s\t%s\t%s\t%.1f" $corner $name $port $direction $group $figure]
    set key [list $direction $group]
    if {![dict exists $summary $key] || $figure < [lindex [dict get $summary $key] 0]} {
      dict set summary $key [list $figure $name/$port]
    }
  }
}
close $table

puts [format "partition arrivals %s: mean register latency %.1f ps, written to %s" $corner $latency $output]
dict for {key value} $summary {
  lassign $key direction group
  lassign $value figure where
  puts [format "  %-6s %-14s earliest %7.1f ps at %s" $direction $group $figure $where]
}
