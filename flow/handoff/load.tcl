# Final database of one level at one corner, with its extracted parasitics

# Kit Liberty of the corner, the SRAM views and, at the top, the partition's view
# The sequential views are copies made by flow/handoff/clock_gates.awk, in
# which the clock gates' falling clock arc carries no condition.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set kit $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $::env(LIBERTY_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $kit/fakeram_256x64.lib
read_liberty $kit/fakeregfile_64x64.lib
if {$level eq "cluster"} {
  read_liberty $::env(PARTITION_VIEWS)/cpfc_partition_$corner.lib
}

read_db $::env(DATABASE)
read_spef $::env(SPEF_FILE)

# The port budgets count from the registers' clock arrival, which
# /opt/signoff/sdc.tcl measures only on a propagated tree. The SDC is
# therefore read after the parasitics, with the tree marked as built.
set ::clock_tree_built 1

# Worst slack and each port's, one line each, in ps
# A port held by case analysis has no paths. OpenSTA still gives it a slack
# property, which then follows the order of the SDC's commands, so it is
# written as constant.
proc write_slacks {path} {
  set channel [open $path w]
  puts $channel [format "worst setup %.4f" [worst_slack -max]]
  puts $channel [format "worst hold %.4f" [worst_slack -min]]
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value in {0 1}} {
      puts $channel "port $port constant $value"
      continue
    }
    set slacks {}
    foreach property {slack_max slack_min} {
      set slack [get_property [get_ports $port] $property]
      lappend slacks [expr {[string is double -strict $slack] ? [format %.4f $slack] : $slack}]
    }
    puts $channel "port $port [join $slacks]"
  }
  close $channel
}
