# cpfc_partition, scan shift mode (ps, fF)

# Shift clock on the core clock port
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 37 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan controls
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester holds test mode on for the whole shift.
set_case_analysis 1 [get_ports scan_mode]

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
# The tester side of each port path gets half of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5000 $inputs
# The minimum delays are the functional mode's, because the top reaches the
# partition pins over the same wires and clock tree at the shift clock.
source constraints/partition_hold_budgets.sdc
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
