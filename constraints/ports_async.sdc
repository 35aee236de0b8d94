# Asynchronous inputs

# A reset that hid a beat from the L3 at an edge must reach the synchroniser by the next edge, because the port's
# release and staging pipelines mask the beat only when the synchroniser catches the reset at that edge or the next.
# Bound the fabric reset to its synchroniser and the handshake outputs that it forces low, within one fabric period
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_fab_n]
# Leave the fabric reset without a hold check, since it is asserted asynchronously
set_false_path -hold -from [get_ports rst_fab_n]

# Bound the controller reset to its synchronisers and the DFI outputs that it forces, within one controller period
set_max_delay $ctl_period -ignore_clock_latency -from [get_ports rst_ctl_n]
# Leave the controller reset without a hold check, since it is asserted asynchronously
set_false_path -hold -from [get_ports rst_ctl_n]

# Bound the ring reset to its synchroniser and the ring output that it forces low
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
# Leave the ring reset without a hold check, since it is asserted asynchronously
set_false_path -hold -from [get_ports rst_ring_n]

# Bound the node number, a strap that changes only while the ring is held in reset
set_max_delay 10000 -ignore_clock_latency -from [get_ports {ring_node_id[*]}]
# Leave the node number without a hold check, since it is static
set_false_path -hold -from [get_ports {ring_node_id[*]}]

# Bound the scan inputs, which reach only scan flops held to their functional inputs by scan_en
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Leave the scan inputs without a hold check, since they carry no functional data
set_false_path -hold -from [get_ports {scan_in[*]}]

# Bound the scan outputs, which carry no functional data
set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Leave the scan outputs without a hold check, since they carry no functional data
set_false_path -hold -to [get_ports {scan_out[*]}]
