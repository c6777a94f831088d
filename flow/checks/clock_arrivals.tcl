# Clock arrival at every register clock pin of a routed top, one corner (openroad -exit)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [list $::env(DATABASE) $::env(SPEF) $::env(PARTITION_VIEWS)/cpfc_partition_$corner.lib] {
  if {![file readable $file]} {
    puts "clock arrivals FAILED: missing $file"
    exit 1
  }
}

# Kit Liberty of the corner and the partition's view
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120 SEQ_*_220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}_${corner}_nldm] $group].lib*]
  }
}
read_liberty $::env(PARTITION_VIEWS)/cpfc_partition_$corner.lib
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/cluster.sdc
report_worst_slack -max -digits 1

# Register and partition clock pins, rising edge, early and late
set out [open $output w]
set count 0
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name == cpfc_partition"] -filter "lib_pin_name == clk"]] {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set best ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\(clock prop\)} [$path tag]]} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$best eq "" || ($side eq "min" && $time < $best) || ($side eq "max" && $time > $best)} {
        set best $time
      }
    }
    $paths finish
    lappend times $best
  }
  puts $out [join [list [get_full_name $pin] {*}[lmap time $times {format %.2f $time}]] \t]
  incr count
}
close $out
puts "clock arrivals $corner: $count clock pins written to $output"
