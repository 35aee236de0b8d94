{
  "top": "dcc",
  "files": [
    "rtl/dcc_pkg.sv",
    "rtl/dcc.sv",
    "rtl/dcc_access.sv",
    "rtl/dcc_access_table.sv",
    "rtl/dcc_async_fifo.sv",
    "rtl/dcc_bank.sv",
    "rtl/dcc_clock_combine.sv",
    "rtl/dcc_clock_gate.sv",
    "rtl/dcc_clock_mux.sv",
    "rtl/dcc_clocks.sv",
    "rtl/dcc_cmd.sv",
    "rtl/dcc_crossing_reset.sv",
    "rtl/dcc_intake.sv",
    "rtl/dcc_priority_encoder.sv",
    "rtl/dcc_rdata.sv",
    "rtl/dcc_reset_sync.sv",
    "rtl/dcc_resp.sv",
    "rtl/dcc_ring.sv",
    "rtl/dcc_round_robin.sv",
    "rtl/dcc_sched.sv",
    "rtl/dcc_sram_2clk.sv",
    "rtl/dcc_sync.sv",
    "rtl/dcc_tag.sv",
    "rtl/dcc_wait_timer.sv",
    "rtl/dcc_wdata.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_ctl_hi",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ck_ctl_lo",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "ck_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ck_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ck_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_ctl_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcc_tb",
    "files": [
      "tb/dcc_tb_pkg.sv",
      "tb/dcc_ref_model.sv",
      "tb/dcc_scoreboard.sv",
      "tb/dcc_dram_model.sv",
      "tb/dcc_l3_req_agent.sv",
      "tb/dcc_l3_rsp_agent.sv",
      "tb/dcc_ring_agent.sv",
      "tb/dcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed,refresh_limit_rrd,refresh_drain,refresh_drain_hold",
      "+test=mixed_lo,refresh_limit_faw,refresh_drain_edge",
      "+test=reset_fab,reset_fab_late,refresh_limit_faw_switch",
      "+test=reset_ctl,refresh_limit_rfc,refresh_spacing_hi,refresh_largest_hi,refresh_largest_lo",
      "+test=reset_ring,ring_powerup,ring_powerup_refi,refresh_exit_hi,refresh_exit_switch,refresh_limit_rrd1",
      "+test=rate_switch,refresh_slow,refresh_slow_rfc,refresh_drain_wait",
      "+test=ring,refresh_limit_rrd_switch",
      "+test=write_starve,write_wait,refresh_limit_all,refresh_limit_all_switch",
      "+test=bank_stream,refresh_rrd,refresh_faw,refresh_faw_spread,refresh_faw_steady",
      "+test=rdlat,refresh_held_lo,refresh_faw_lo",
      "+test=collide,refresh_held_hi,refresh_held_rdlat9,refresh_clear_edge,refresh_edge_hi,refresh_edge_lo,refresh_faw_hi"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/dcc_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dcc_func_hi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Addendum to \"Efficiently Enabling Conventional Block Sizes for Very Large Die-stacked DRAM Caches\", Table 1"
    ]
  }
}
