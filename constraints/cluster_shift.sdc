# Cancale-PFC cluster, scan shift mode (ps, fF)

# Shift mode
# Scan shift is on, every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan test mode holds the reset synchronizer outputs inactive while shifting.
set_case_analysis 1 [get_ports scan_mode]

# Partition result causes
set constant_causes {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == cpfc_partition" *] -filter "direction == output"] {
  if {[get_property $pin name] in {res_cause[4] res_cause[5]}} {
    lappend constant_causes $pin
  }
}
# Trap cause codes fit in four bits, so every partition drives res_cause[5:4] from constant zeros and
# its timing views have no arc on them. The merge registers that take these bits are timed with them at 0.
set_case_analysis 0 $constant_causes

# Clocks
# Both clock ports carry the 100 MHz shift clock.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_axil -period 10000 [get_ports clk_axil]
set_clock_uncertainty -setup 37 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# Slew limit of the kit's cell pins, which the partitions' views leave out on their inputs
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl

# Ports of the clk domain, half the shift period on each side
set outside [at_mean_arrival clk]
set axil_chain [expr {[llength [get_ports scan_in*]] - 1}]
set clk_inputs [get_ports {hdr_tvalid hdr_tdata* hdr_tkeep* hdr_tlast hdr_tuser* desc_ready scan_en scan_mode}]
set clk_outputs [get_ports {hdr_tready desc_valid desc_data*}]
for {set chain 0} {$chain < $axil_chain} {incr chain} {
  lappend clk_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 5000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 5000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# Ports of the clk_axil domain
set axil_outside [at_mean_arrival clk_axil]
set axil_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
lappend axil_inputs [get_ports "scan_in\[$axil_chain\]"]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
lappend axil_outputs [get_ports "scan_out\[$axil_chain\]"]
set_input_delay {*}$axil_outside -max 5000 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 5000 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# Resets
# rst_n and rst_axil_n stay asynchronous in shift. A zero input delay gives the timer a start point
# for a bound of one shift period, and hold has no meaning for an asynchronous edge.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock clk_axil [get_ports rst_axil_n]
# Asynchronous reset of the clk domain, bounded to one shift period from the pin.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous rst_n.
set_false_path -hold -from [get_ports rst_n]
# Asynchronous reset of the clk_axil domain, bounded to one shift period from the pin.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_axil_n]
# No hold check on the asynchronous rst_axil_n.
set_false_path -hold -from [get_ports rst_axil_n]
