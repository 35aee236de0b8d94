# Back-end settings for dcc

# Clock tree
set cts_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffer_distance 40
# Leaves of up to 20 sinks within 40 um on BUFx12f: one level fewer than the builder's own clusters of 10 (runs/e4)
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_leaf_buffer BUFx12f_ASAP7_75t_SL
set clock_estimate_layer M5
set trunk_drivers {u_clocks.u_combine.u_or u_clocks.u_fab_mux.u_mux u_clocks.u_ring_mux.u_mux}
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_spacing 60
# A register file clock pin more than this after its domain's median is fed from an earlier point (runs/e4)
set macro_clock_tolerance 10.0
set macro_clock_stage 30.0
set macro_clock_trials 4
# A register leaf whose latest register comes more than this after its domain's median is fed from an earlier point (runs/e9)
set leaf_clock_tolerance 20.0
# Scan chains are ordered leaf by leaf, in bands of this many ps of leaf arrival
set scan_arrival_band 5.0
set port_clock_buffer BUFx12f_ASAP7_75t_SL
set scan_clock_spacing 50
set mux_cells {
  ck_ctl_hi {u_clocks.u_gate_* u_clocks.u_combine.* u_clocks.sync_* u_clocks.enable_* u_clocks.u_rst_hi.* u_clocks.u_rst_lo.*}
  ck_fab {u_clocks.u_fab_mux.*}
  ck_ring {u_clocks.u_ring_mux.*}
}

# Timing repair
set balance_cell BUFx2_ASAP7_75t_R
set balance_tolerance 15
set repair_corners {slow fast}
set corner_libraries {slow WC fast BC}
set setup_margin 20
set hold_margin 10
# Scan inputs take the general hold margin. Once the chains follow the tree, a scan input on its launching flop's leaf
# stands at least 13.6 ps after the tree in shift at FF (run E11), and the routed ECO repairs what routing takes.
set scan_hold_margin 10
set slew_margin 25
set cap_margin 25
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Delay of each hold cell in ps at the fast and the slow corner, from the FF and SS Liberty at a 10 ps input slew and a
# scan input's load
# An RVT delay cell leaks about a hundredth of its SLVT twin's power and gives more delay, so the scan inputs take RVT
# cells, and the SLVT twin only where the RVT cell's slow delay would not fit the pin's setup slack.
set hold_cell_delays {
  HB1xp67_ASAP7_75t_R {14 30} HB2xp67_ASAP7_75t_R {21 50} HB3xp67_ASAP7_75t_R {28 73} HB4xp67_ASAP7_75t_R {37 98}
}
set hold_cell_fallback {_R _SL}

# Routing
# A quarter of every signal layer is reserved, in the placement estimate and at global route alike. Outside the
# register files, the global router's crowded tiles then all lie where run B5's detailed route left its markers (run C1).
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_iterations 64
set estimate_iterations 10

# Routed ECO
set eco_hold_modes {SHIFT FUNC_LO}
# Sign-off read 5.1 ps less hold than the ECO's own timing at ring_out_data[2] in SHIFT at SS (run B8)
set eco_hold_margin 6
# The ECO's route moved long nets' slew by 5 to 10%, and two nets repaired to 5% under the limit ended over it at FF (run E8)
set eco_slew_margin 15
set eco_cap_margin 5

# Modes and their constraints
set mode_constraints {
  FUNC_HI {constraints/dcc_func_hi.sdc constraints/scan_func.sdc}
  FUNC_LO {constraints/dcc_func_lo.sdc constraints/scan_func.sdc}
  SHIFT {constraints/dcc_shift.sdc}
}
