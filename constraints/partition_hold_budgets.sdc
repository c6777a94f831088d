# cpfc_partition minimum input delays by interface group (ps)
# Sourced after the port budgets, with $outside set to the mean port register.
# Each figure is the top's earliest arrival at the group's pins over all eight
# instances, taken against the clock at this partition's mean port register at
# SS and at FF, the smaller of the two, less 15 ps. The derivation is in the
# specification's section "Port budgets". Outputs keep a minimum of 0 ps.
set_input_delay {*}$outside -min 19 [get_ports {bus_valid bus_prog bus_addr* bus_data*}]
set_input_delay {*}$outside -min 32 [get_ports {job_a_* job_b_*}]
set_input_delay {*}$outside -min 24 [get_ports {job_take_a job_take_b abort_valid abort_slot* scan_en scan_mode}]
set_input_delay {*}$outside -min 42 [get_ports rst_n]
set_input_delay {*}$outside -min 43 [get_ports scan_in*]
