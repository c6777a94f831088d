# Slacks of one level, mode and corner under the hand-off SDC, on a freshly read database
set level $::env(LEVEL)
set corner $::env(CORNER)
source [file dirname [info script]]/load.tcl

read_sdc $::env(SDC_FILE)
write_slacks $::env(SLACKS)
puts [format "slacks: %s %s %s from %s, worst setup %.4f ps, worst hold %.4f ps" \
  $level $::env(MODE) $corner $::env(SDC_FILE) [worst_slack -max] [worst_slack -min]]
