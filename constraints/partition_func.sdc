# cpfc_partition, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1241.2 [get_ports clk]
set_clock_uncertainty -setup 37 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan controls
# Functional mode: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the test mode is off.
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Port environment
# The clock port gets the same driver as the data inputs here. Only the flow
# SDC, from which the abstract timing views are written, leaves it undriven.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set inputs [delete_from_list [all_inputs] [get_ports clk]]

# Port budgets
# Every port is registered at the partition edge, and the top side of each
# port path gets 60% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 745 $inputs
source constraints/partition_hold_budgets.sdc
set_output_delay {*}$outside -max 745 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
