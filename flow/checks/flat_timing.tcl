# Flat timing of cpfc_cluster with every partition instance read as its netlist (sta -exit)
set corner $::env(CORNER)
set mode $::env(MODE)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set partition_netlist $::env(PARTITION_NETLIST)
set partition_spef $::env(PARTITION_SPEF)
puts "flat timing: mode $mode, corner $corner"

# Inputs
set missing {}
set sequential {}
foreach vt {RVT LVT SLVT} {
  lappend sequential $::env(SEQUENTIAL_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set budgets $::env(BUDGETS)
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef $budgets {*}$sequential] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "flat timing FAILED: missing [join $missing {, }]"
  exit 1
}
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef] {
  puts "  reading $file"
}

# Kit Liberty of this corner, SRAM views typical only
# The sequential views are copies made by flow/handoff/clock_gates.awk. The kit
# conditions the clock gates' falling clock arc on "(ENA) + (!ENA * SE)", so with
# scan_en held at 1 in the shift mode no clock passed a gate and the gated
# registers were left untimed.
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_*_220122.lib.gz SIMPLE_*_211120.lib.gz AO_*_211120.lib.gz OA_*_211120.lib.gz} {
    read_liberty $lib/asap7sc7p5t_[string map [list * ${vt}_${corner}_nldm] $group]
  }
}
foreach file $sequential {
  read_liberty $file
}
read_liberty $lib/fakeram_256x64.lib
read_liberty $lib/fakeregfile_64x64.lib

# Both levels, linked as one design
# The partition is read as a netlist module and never as its Liberty view, so
# the paths inside every instance are timed.
read_verilog $partition_netlist
read_verilog $top_netlist
link_design cpfc_cluster

set instances [lsort [lmap cell [get_cells -filter "ref_name == cpfc_partition" *] {get_full_name $cell}]]
set count [llength $instances]
puts "  partition instances $count: $instances"
if {$count != 8} {
  puts "flat timing FAILED: $count cpfc_partition instances in $top_netlist, 8 expected"
  exit 1
}

# Parasitics of each level
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $partition_spef
}

# Constraints of the mode, with the port budgets that port_budgets.tcl fixed
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $budgets
set_propagated_clock [all_clocks]

# The cluster SDC has no SRAM cells of its own. The partition SDCs give the
# typical-only SRAM views twice the derate, so the flat run does the same.
set srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Annotation
report_parasitic_annotation

# Clock tree, read flat
# No limit of its own is set on skew. It is printed for the record and the
# slack below is what judges it. A clock that reaches no register through a
# built tree fails.
set failures 0
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
foreach clock {clk clk_axil} {
  set mean [mean_clock_arrival $clock]
  puts [format "clock %s %s %s: mean register latency %.1f ps" $clock $mode $corner $mean]
  if {$mean <= 0} {
    puts "flat timing: $clock reaches no register through a propagated tree"
    incr failures
  }
}

# Earliest and latest register clock arrival
# Every register of both levels counts, the SRAMs too, with this run's
# derates. The figures compare with the clock-tree figures of the top's view.
set arrivals {}
set reached {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set clocks {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
          continue
        }
        if {$mark ne [expr {$transition eq "rise" ? "^" : "v"}]} {
          continue
        }
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $transition]}]]
        set key [list $clock $transition $side]
        if {[dict exists $arrivals $key]} {
          set time [tcl::mathfunc::$side $time [dict get $arrivals $key]]
        }
        dict set arrivals $key $time
        dict set clocks $clock 1
      }
      $paths finish
    }
  }
  foreach clock [dict keys $clocks] {
    dict incr reached $clock
  }
}
foreach clock {clk clk_axil} {
  set figures {}
  foreach transition {rise fall} {
    if {[dict exists $arrivals [list $clock $transition min]] && [dict exists $arrivals [list $clock $transition max]]} {
      lappend figures [format "%s %.1f to %.1f ps" $transition \
        [dict get $arrivals [list $clock $transition min]] [dict get $arrivals [list $clock $transition max]]]
    } else {
      lappend figures "$transition none"
    }
  }
  set registers [expr {[dict exists $reached $clock] ? [dict get $reached $clock] : 0}]
  puts [format "clock %s %s %s: register clock pins %s, over %d registers" $clock $mode $corner [join $figures {, }] $registers]
}

# Paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -fields {slew cap} -digits 1
report_tns -digits 1

# Verdict
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flat timing %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0 || $failures > 0} {
  puts "flat timing FAILED: negative slack or an unclocked tree in $mode at $corner"
  exit 1
}
puts "flat timing passed"
