# Scan clock

# Define the shift clock
create_clock -name ck_scan -period 10000 [get_ports ck_scan]
set_clock_uncertainty -setup 70 [get_clocks ck_scan]
set_clock_uncertainty -hold 8 [get_clocks ck_scan]
