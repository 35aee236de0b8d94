# Ports in shift on ck_scan

# Budget every clocked port against the tester's scan clock
set shift_inputs [get_ports -filter "direction == input" {scan_in[*] rst_*_n l3_* dfi_* ring_in_*}]
set shift_outputs [all_outputs]
set outside [at_mean_arrival ck_scan]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 4000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs

# Bound the node number, a strap that changes only while the ring is held in reset
set_max_delay 10000 -ignore_clock_latency -from [get_ports {ring_node_id[*]}]
# Leave the node number without a hold check, since it is static
set_false_path -hold -from [get_ports {ring_node_id[*]}]

# Bound the controller reset into the glitch-free mux's flops, which run on the PHY clocks, within one scan cycle
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ctl_n] -to [get_clocks {ck_ctl_hi ck_ctl_lo}]
# Leave it without a hold check there, since the PHY clocks are asynchronous to ck_scan
set_false_path -hold -from [get_ports rst_ctl_n] -to [get_clocks {ck_ctl_hi ck_ctl_lo}]
