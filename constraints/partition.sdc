# cpfc_partition, implementation constraints (ps, fF)

# Core clock
create_clock -name clk -period 1241.2 [get_ports clk]
set_clock_uncertainty -setup 37 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan controls
# scan_en and scan_mode have no case analysis here, so that the flow times and
# repairs the shift paths (hold above all) together with the functional ones.
# Sign-off holds them per mode in partition_func.sdc and partition_shift.sdc.

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Port environment
# The clock port is driven as at sign-off, so that the flow times the tree
# behind the same driver. The views stage sets partition_views before it reads
# this file and leaves the clock port undriven, because write_timing_model
# would otherwise count the driving cell into every arc.
set inputs [delete_from_list [all_inputs] [get_ports clk]]
if {[info exists ::partition_views] && $::partition_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# Every port is registered at the partition edge, and the top side of each
# port path gets 60% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 745 $inputs
source constraints/partition_hold_budgets.sdc
set_output_delay {*}$outside -max 745 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan enable
# scan_en changes only between shift and capture, which run on the 10 ns shift
# clock, so its setup is checked over eight core periods and its hold stays at
# the launch edge. Timed at one period it made the enable tree to every SE pin
# the worst path of the flow and drew the timing-driven placement to it.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]
