# Fabric and ring clocks

# Define the fabric clock
create_clock -name ck_fab -period 1000 [get_ports ck_fab]
set_clock_uncertainty -setup 30 [get_clocks ck_fab]
set_clock_uncertainty -hold 8 [get_clocks ck_fab]

# Define the ring clock
create_clock -name ck_ring -period 10000 [get_ports ck_ring]
set_clock_uncertainty -setup 70 [get_clocks ck_ring]
set_clock_uncertainty -hold 8 [get_clocks ck_ring]
