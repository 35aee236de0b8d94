# Glitch-free mux crossings

# Bound the requests into the ck_ctl_hi enable synchroniser, which come from the controller clock and from the ck_ctl_lo enable
set_max_delay 1176 -ignore_clock_latency -from [get_clocks [list $ctl_clock ck_ctl_lo]] -to [get_pins {u_clocks.sync_hi*/D}]
# Leave them without a hold check, since the two flops resolve any capture
set_false_path -hold -from [get_clocks [list $ctl_clock ck_ctl_lo]] -to [get_pins {u_clocks.sync_hi*/D}]

# Bound the requests into the ck_ctl_lo enable synchroniser, which come from the controller clock and from the ck_ctl_hi enable
set_max_delay 1176 -ignore_clock_latency -from [get_clocks [list $ctl_clock ck_ctl_hi]] -to [get_pins {u_clocks.sync_lo*/D}]
# Leave them without a hold check, since the two flops resolve any capture
set_false_path -hold -from [get_clocks [list $ctl_clock ck_ctl_hi]] -to [get_pins {u_clocks.sync_lo*/D}]

# Bound both enables into the status synchroniser on the controller clock
set_max_delay 1176 -ignore_clock_latency -from [get_clocks {ck_ctl_hi ck_ctl_lo}] -to [get_pins {u_clocks.u_active_sync.first_stage*/D}]
# Leave them without a hold check, since the two flops resolve any capture
set_false_path -hold -from [get_clocks {ck_ctl_hi ck_ctl_lo}] -to [get_pins {u_clocks.u_active_sync.first_stage*/D}]
