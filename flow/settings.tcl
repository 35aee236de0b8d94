# Flow settings for dcc

# Floorplan
set start_utilisation 0.54
set freeze_used_area 12370.0
set core_aspect 1.7
set core_size {204.714 120.420}
set core_margin 2.16
set keepout_x {0.20 0.40}
set keepout_y {0.325 0.675}
set macro_master fakeregfile_64x64
set macro_halo 2.0
set macro_channel 8.0
set macro_group_gap 8.64
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layers_south_north {M5 M7}
set pin_layers_west {M4 M6}

# Power grid
set rail_pitch 0.54
set stripe_pitch 5.4
set stripe_offset 3.648
set joint_pitch 21.6
set strap_pitch 10.8
set strap_width 1.6
set joint_width 0.544
set macro_stripe_pitch 2.16
set macro_joint_pitch 4.32

# Placement
set tap_distance 25
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_R

# Scan
set scan_chains 8
set scan_lockup_master DLLx1_ASAP7_75t_R
set scan_band_height 10.8
