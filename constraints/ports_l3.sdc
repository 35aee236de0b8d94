# L3 request and response ports on ck_fab

# Budget the fabric side from the mean clock arrival
set l3_inputs [get_ports -filter "direction == input" l3_*]
set l3_outputs [get_ports -filter "direction == output" l3_*]
set outside [at_mean_arrival ck_fab]
set_input_delay {*}$outside -max 520 $l3_inputs
set_input_delay {*}$outside -min 0 $l3_inputs
set_output_delay {*}$outside -max 520 $l3_outputs
set_output_delay {*}$outside -min 0 $l3_outputs
