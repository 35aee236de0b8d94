# Clock domain crossings between ck_fab, ck_ring and ck_ctl

# Name the first stages of the synchronisers, by the clocks that they join
set fab_to_ctl [get_pins {
  u_intake.u_hdr_fifo.u_write_sync.first_stage*/D
  u_intake.u_crossing_reset.u_fab_flags.first_stage*/D
  u_resp.u_desc_fifo.u_read_sync.first_stage*/D
  u_resp.u_release_sync.first_stage*/D
}]
set ctl_to_fab [get_pins {
  u_intake.u_hdr_fifo.u_read_sync.first_stage*/D
  u_intake.u_release_sync.first_stage*/D
  u_intake.u_crossing_reset.u_ctl_flags.first_stage*/D
  u_resp.u_desc_fifo.u_write_sync.first_stage*/D
}]
set ring_to_ctl [get_pins u_ring.u_ctl_sync.first_stage*/D]
set ctl_to_ring [get_pins {
  u_ring.u_ctl_state_sync.first_stage*/D
  u_ring.u_status_sync.first_stage*/D
}]

# Bound the Gray pointers, line release toggles and reset flags into ck_ctl to one fabric period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_fab] -to $fab_to_ctl
# Leave them without a hold check, since the two flops resolve any capture
set_false_path -hold -from [get_clocks ck_fab] -to $fab_to_ctl

# Bound the Gray pointers, line release toggles and reset flags into ck_fab to one fabric period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_ctl] -to $ctl_to_fab
# Leave them without a hold check, since the two flops resolve any capture
set_false_path -hold -from [get_clocks ck_ctl] -to $ctl_to_fab

# Bound the ring's update request into ck_ctl to one 850 MHz period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ck_ring] -to $ring_to_ctl
# Leave it without a hold check, since the two flops resolve any capture
set_false_path -hold -from [get_clocks ck_ring] -to $ring_to_ctl

# Bound the acknowledge, controller state and status into ck_ring to one 850 MHz period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ck_ctl] -to $ctl_to_ring
# Leave them without a hold check, since the two flops resolve any capture
set_false_path -hold -from [get_clocks ck_ctl] -to $ctl_to_ring

# Bound the header FIFO's storage, which ck_ctl reads two synchronised pointer steps after ck_fab wrote it
set_max_delay 1176 -ignore_clock_latency -from [get_cells u_intake.u_hdr_fifo.words*] -to [get_clocks ck_ctl]
# Leave it without a hold check, since the word stays unchanged until the read pointer has passed it
set_false_path -hold -from [get_cells u_intake.u_hdr_fifo.words*] -to [get_clocks ck_ctl]

# Bound the descriptor FIFO's storage, which ck_fab reads two synchronised pointer steps after ck_ctl wrote it
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_resp.u_desc_fifo.words*] -to [get_clocks ck_fab]
# Leave it without a hold check, since the word stays unchanged until the read pointer has passed it
set_false_path -hold -from [get_cells u_resp.u_desc_fifo.words*] -to [get_clocks ck_fab]

# Bound the ring's held register values, which ck_ctl loads only after the synchronised request
set_max_delay 1176 -ignore_clock_latency -from [get_cells u_ring.hold*] -to [get_clocks ck_ctl]
# Leave them without a hold check, since the ring holds them until the acknowledge returns
set_false_path -hold -from [get_cells u_ring.hold*] -to [get_clocks ck_ctl]
