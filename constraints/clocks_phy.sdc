# PHY clocks

# Define both mux inputs at their ports
create_clock -name ck_ctl_hi -period 1176 [get_ports ck_ctl_hi]
create_clock -name ck_ctl_lo -period 2352 [get_ports ck_ctl_lo]

# Add margins
set_clock_uncertainty -setup 35 [get_clocks ck_ctl_hi]
set_clock_uncertainty -setup 70 [get_clocks ck_ctl_lo]
set_clock_uncertainty -hold 8 [get_clocks {ck_ctl_hi ck_ctl_lo}]
