# DFI ports on ck_ctl

# Budget the PHY side from the mean clock arrival
set dfi_inputs [get_ports {dfi_rddata[*] dfi_rddata_valid[*] dfi_init_complete}]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set outside [at_mean_arrival ck_ctl]
set_input_delay {*}$outside -max $dfi_budget $dfi_inputs
set_input_delay {*}$outside -min 0 $dfi_inputs
set_output_delay {*}$outside -max $dfi_budget $dfi_outputs
set_output_delay {*}$outside -min 0 $dfi_outputs
