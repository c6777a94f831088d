# Worst slack at every endpoint of a routed database, as the flow or as one sign-off corner times it (openroad -exit)
set level $::env(LEVEL)
set database $::env(DATABASE)
set spef $::env(SPEF)
set sdc $::env(SDC)
set corners $::env(CORNERS)
set output $::env(OUTPUT)
set_thread_count $::env(THREADS)

# Inputs
foreach file [list $database $spef $sdc] {
  if {![file readable $file]} {
    puts "endpoint slacks FAILED: missing $file"
    exit 1
  }
}

# Kit Liberty of each corner, with the level's macros
# Two corners are read as the flow's ECO stages read them, as scenes slow and
# fast; one corner is read alone, as sign-off reads it.
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set scenes [expr {[llength $corners] == 2 ? {slow fast} : $corners}]
define_corners {*}$scenes
foreach corner $corners scene $scenes {
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  if {$level eq "cluster"} {
    lappend files $::env(PARTITION_VIEWS)/cpfc_partition_$corner.lib
  } else {
    lappend files $lib/fakeram_256x64.lib $lib/fakeregfile_64x64.lib
  }
  foreach file $files {
    read_liberty -corner $scene $file
  }
}

# Parasitics and constraints
# The port budgets take their reference register from the clock arrivals at the
# time the SDC is read. With SDC_FIRST = 1 the SDC is read ahead of the
# parasitics, as the flow's ECO stages did, so that their view is reproduced.
read_db $database
set ::clock_tree_built 1
if {[info exists ::env(SDC_FIRST)] && $::env(SDC_FIRST)} {
  read_sdc $sdc
}
foreach scene $scenes {
  read_spef -corner $scene $spef
}
if {!([info exists ::env(SDC_FIRST)] && $::env(SDC_FIRST))} {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Endpoints
# Setup is read at the first corner and hold at the last, one row an endpoint.
set out [open $output w]
foreach {side scene} [list max [lindex $scenes 0] min [lindex $scenes end]] {
  set count 0
  foreach end [sta::find_timing_paths -path_delay $side -corner $scene -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    puts $out [join [list $side $endpoint $startpoint [format %.2f [get_property $end slack]]] \t]
    incr count
  }
  puts "endpoint slacks: $side at $scene, $count endpoints"
  if {$count == 0} {
    puts "endpoint slacks FAILED: no $side paths"
    exit 1
  }
}
close $out
