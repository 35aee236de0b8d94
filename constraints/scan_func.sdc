# Scan lockup latches in functional operation

# Bound each lockup latch's path into the next chain's clock domain, which carries data only in shift
set_max_delay 1000 -ignore_clock_latency -from [get_cells scan_lockup_*]
# Leave these paths without a hold check, since scan_en keeps them out of functional operation
set_false_path -hold -from [get_cells scan_lockup_*]
