# cpfc_partition abstract LEF and the timing view of one corner
set output $::env(OUTPUT_DIR)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/common.tcl

read_db $::env(DATABASE)
read_libraries $corner
source $platform/setRC.tcl

# The SDC leaves the clock port undriven here. write_timing_model would
# otherwise count the driving cell into every arc, which makes hold at the top
# read about 25 ps better than flat timing.
set ::partition_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Final parasitics
# The views read the SPEF that sign-off and flat timing read. Timed straight
# after extract_parasitics in this session, the same extraction gave a clock
# to scan_out[1] of 326 ps against 449 ps from the written SPEF at SS, and the
# views then made every partition path look fast at the top.
read_spef $::env(SPEF_FILE)

# Each corner is written in a session of its own, because with several corners
# loaded every view gets the slow corner's clock-to-output.
write_timing_model -library_name cpfc_partition_$corner -cell_name cpfc_partition $output/cpfc_partition_$corner.lib
# Register latency for the top
# The top's clock tree aims its own registers at the partition clock pins' arrival plus this figure.
set latency [mean_clock_arrival clk]
puts [format "views: %s mean register latency %.1f ps" $corner $latency]
set latency_file [open $output/cpfc_partition_latency_$corner.txt w]
puts $latency_file [format "%.1f" $latency]
close $latency_file

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $output/cpfc_partition.lef
}
