# Port budgets of cpfc_cluster as sign-off reads them, written as plain numbers (openroad -exit)
# The committed SDC refers each port delay to the register nearest the mean clock
# arrival. Read flat, that mean would take in the partitions' own registers as well,
# so the budgets are fixed here on the top's database with the partitions' views, as
# at sign-off and in the hand-off SDC, and the flat run reads them as written. The
# database is read because the helper leaves out the blocks' clock pins only there.
set corner $::env(CORNER)
set mode $::env(MODE)
set database $::env(DATABASE)
set top_spef $::env(TOP_SPEF)
set partition_view $::env(PARTITION_VIEWS)/cpfc_partition_$corner.lib
set output $::env(BUDGETS)

# Inputs
set sequential {}
foreach vt {RVT LVT SLVT} {
  lappend sequential $::env(SEQUENTIAL_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set missing {}
foreach file [list $database $top_spef $partition_view constraints/cluster_$mode.sdc {*}$sequential] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "port budgets FAILED: missing [join $missing {, }]"
  exit 1
}

# Kit Liberty of this corner and the partition's view
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_*_220122.lib.gz SIMPLE_*_211120.lib.gz AO_*_211120.lib.gz OA_*_211120.lib.gz} {
    read_liberty $lib/asap7sc7p5t_[string map [list * ${vt}_${corner}_nldm] $group]
  }
}
foreach file $sequential {
  read_liberty $file
}
read_liberty $partition_view

read_db $database
read_spef $top_spef

# Constraints of the mode, after the parasitics
set ::clock_tree_built 1
read_sdc constraints/cluster_$mode.sdc
write_sdc -no_timestamp -digits 6 $output
puts "port budgets $mode $corner written to $output"
