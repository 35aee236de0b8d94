# Controller clock

# Derive ck_ctl at the glitch-free mux output from the live input
create_generated_clock -name ck_ctl -source [get_ports $ctl_source] -master_clock $ctl_source -divide_by 1 [get_pins u_clocks.u_combine.u_or/Y]

# Add margins
set_clock_uncertainty -setup $ctl_setup_margin [get_clocks ck_ctl]
set_clock_uncertainty -hold 8 [get_clocks ck_ctl]
