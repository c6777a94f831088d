# Cancale-PFC cluster, constraints shared by the flow and the functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1241.2 [get_ports clk]
create_clock -name clk_axil -period 2482.4 [get_ports clk_axil]
set_clock_uncertainty -setup 37 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# The partitions' views carry no slew limit on their input pins, so a long wire into one was left
# unbuffered (scan_in[15] reached core[7] at 1,368 ps). The kit's limit for cell pins is set on
# every pin of the top.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl

# Header stream
set outside [at_mean_arrival clk]
set header_inputs [get_ports {hdr_tvalid hdr_tdata* hdr_tkeep* hdr_tlast hdr_tuser*}]
set_input_delay {*}$outside -max 500 $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs
set_output_delay {*}$outside -max 500 [get_ports hdr_tready]
set_output_delay {*}$outside -min 0 [get_ports hdr_tready]

# Descriptor link
set_input_delay {*}$outside -max 680 [get_ports desc_ready]
set_input_delay {*}$outside -min 0 [get_ports desc_ready]
set_output_delay {*}$outside -max 680 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$outside -min 0 [get_ports {desc_valid desc_data*}]

# AXI4-Lite
set axil_outside [at_mean_arrival clk_axil]
set axil_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$axil_outside -max 1240 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 1240 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# Scan ports
# The specification budgets scan ports in shift only, but the scan flops' and partitions' checks on
# their scan pins stay live with scan_en at 0. They get half the period of their chain's clock.
set axil_chain [expr {[llength [get_ports scan_in*]] - 1}]
set clk_scan_inputs [get_ports {scan_en scan_mode}]
set clk_scan_outputs {}
for {set chain 0} {$chain < $axil_chain} {incr chain} {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 620.6 $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max 620.6 $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
set_input_delay {*}$axil_outside -max 1241.2 [get_ports "scan_in\[$axil_chain\]"]
set_input_delay {*}$axil_outside -min 0 [get_ports "scan_in\[$axil_chain\]"]
set_output_delay {*}$axil_outside -max 1241.2 [get_ports "scan_out\[$axil_chain\]"]
set_output_delay {*}$axil_outside -min 0 [get_ports "scan_out\[$axil_chain\]"]

# Resets
# rst_n and rst_axil_n are asserted asynchronously by the system and reach only the first stage of
# their synchronizers. A zero input delay gives the timer a start point for the bound of one period
# of the domain's clock, and hold has no meaning for an asynchronous edge.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock clk_axil [get_ports rst_axil_n]
# Asynchronous reset of the clk domain, bounded to one clk period from the pin.
set_max_delay 1241.2 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous rst_n.
set_false_path -hold -from [get_ports rst_n]
# Asynchronous reset of the clk_axil domain, bounded to one clk_axil period from the pin.
set_max_delay 2482.4 -ignore_clock_latency -from [get_ports rst_axil_n]
# No hold check on the asynchronous rst_axil_n.
set_false_path -hold -from [get_ports rst_axil_n]
