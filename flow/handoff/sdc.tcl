# Hand-off SDC of one level, mode and corner, as the timer holds it after the committed constraints
set level $::env(LEVEL)
set corner $::env(CORNER)
set output $::env(OUTPUT)
source [file dirname [info script]]/load.tcl

foreach file $::env(SDC_FILES) {
  read_sdc $file
}
write_sdc -no_timestamp -digits 6 $output

# Units line
# write_sdc gives plain numbers in the units of the kit's Liberty (ps, fF)
# and says nothing of them. The line makes a reader with other units warn.
set channel [open $output]
set text [read $channel]
close $channel
if {![regsub -line {^current_design \S+$} $text "&\nset_units -time ps -capacitance fF" text]} {
  error "sdc: no current_design line in $output"
}
set channel [open $output w]
puts -nonewline $channel $text
close $channel

if {[info exists ::env(SLACKS)]} {
  write_slacks $::env(SLACKS)
}
puts [format "sdc: %s %s %s written to %s, worst setup %.4f ps, worst hold %.4f ps" \
  $level $::env(MODE) $corner $output [worst_slack -max] [worst_slack -min]]
