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
