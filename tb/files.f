tb/dcc_tb_pkg.sv
tb/dcc_ref_model.sv
tb/dcc_scoreboard.sv
tb/dcc_dram_model.sv
tb/dcc_l3_req_agent.sv
tb/dcc_l3_rsp_agent.sv
tb/dcc_ring_agent.sv
tb/dcc_tb.sv
