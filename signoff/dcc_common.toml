# Settings of the block

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "FUNC_HI"
sdc = ["constraints/dcc_func_hi.sdc", "constraints/scan_func.sdc"]

[[mode]]
name = "FUNC_LO"
sdc = ["constraints/dcc_func_lo.sdc", "constraints/scan_func.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/dcc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL ties scan_out low and reads no scan_in"

[power]
workload = "test=workload"

# the mux's own flops stay clocked by the PHY clocks in shift
[[timing.clock]]
name = "ck_ctl_hi"
modes = ["SHIFT"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ck_ctl_lo"
modes = ["SHIFT"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.070]

# ports in shift are timed against ck_scan
[[timing.port]]
name = "*"
modes = ["SHIFT"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of a chain for half a cycle where the chain changes clock domain"

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_ctl_n", "rst_fab_n", "rst_ring_n"]
reason = "each reset port enters its domains through a two-flop reset synchroniser that synchronises assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_bank.stat_init_done", "u_bank.stat_rate_lo", "u_bank.stat_self_refresh", "u_sched.clear_done"]
reason = "controller status levels read by the ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.push_req", "u_ring.push_ack", "u_ring.cfg_loaded"]
reason = "request and acknowledge levels of the register update handshake between ck_ring and ck_ctl"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_ctl.second_stage", "u_rst_ring.second_stage"]
reason = "each domain's synchronised reset is sent to the other side of the ring handshake as a level, so that neither side waits on a domain in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_intake.u_crossing_reset.*"]
reason = "request, permit and closed flags of the reset handshake between ck_fab and ck_ctl, each a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_intake.release_toggle", "u_resp.release_toggle"]
gated_by = ["u_intake.u_crossing_reset.fab_req_reset", "u_intake.u_crossing_reset.fab_rsp_reset", "u_intake.u_crossing_reset.fab_release_reset", "u_intake.u_crossing_reset.ctl_req_reset", "u_intake.u_crossing_reset.ctl_rsp_reset", "u_intake.u_crossing_reset.ctl_release_reset"]
reason = "one toggle per buffer line, each changed once per release and synchronised alone; the reset handshake clears both sides' copies when either domain resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_intake.u_hdr_fifo.write_gray", "u_intake.u_hdr_fifo.read_gray", "u_resp.u_desc_fifo.write_gray", "u_resp.u_desc_fifo.read_gray"]
gated_by = ["u_intake.u_crossing_reset.fab_req_reset", "u_intake.u_crossing_reset.fab_rsp_reset", "u_intake.u_crossing_reset.fab_release_reset", "u_intake.u_crossing_reset.ctl_req_reset", "u_intake.u_crossing_reset.ctl_rsp_reset", "u_intake.u_crossing_reset.ctl_release_reset"]
reason = "Gray-coded FIFO pointers; the reset handshake clears both sides' copies when either domain resets"

[[crossing]]
scheme = "qualified"
from = ["u_intake.u_hdr_fifo.words", "u_resp.u_desc_fifo.words"]
reason = "FIFO words, read only after the synchronised write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold"]
reason = "register values held by the ring until the synchronised update request has been acknowledged"

[[crossing]]
scheme = "other"
from = ["u_bank.sel_lo", "u_clocks.enable_hi", "u_clocks.enable_lo"]
to = ["u_clocks.sync_hi", "u_clocks.sync_lo"]
reason = "glitch-free clock mux: each input's enable request combines the rate select with the other input's enable ahead of its synchroniser, so that one enable falls before the other rises; the select changes only in self-refresh, and the rate-switch test checks every ck_ctl pulse of 50 switches each way"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "node number strapped at integration, constant while the ring runs"

[[allow]]
what = "constant_output"
names = ["dfi_address_p0[5]", "dfi_address_p0[6]", "dfi_address_p0[7]", "dfi_address_p0[8]", "dfi_address_p0[9]", "dfi_address_p0[10]", "dfi_address_p0[11]", "dfi_address_p0[12]", "dfi_address_p0[13]", "dfi_ras_n_p0"]
reason = "phase 0 carries only column commands, whose RAS_n is high, and a column address has 5 bits, one for each 64-byte column of the 2 KB row, so the upper address bits of that phase stay low"

# Code that no input reaches
[[coverage.exclude]]
module = "dcc_bank"
text = ["if (srx_fire) begin"]
reason = "the command unit acknowledges every maintenance request in its cycle, and the SRX request is loaded by the edge that enters the exit state, so the state never waits there"

[[coverage.exclude]]
module = "dcc_bank"
text = ["default: begin"]
reason = "the state register is reset to a member of its enum and only ever assigned members, so no input leads to an unused code"

[[coverage.exclude]]
module = "dcc_crossing_reset"
text = ["default: begin"]
reason = "the state register is reset to a member of its enum and only ever assigned members, so no input leads to an unused code"

[[coverage.exclude]]
module = "dcc_sched"
text = ["hdr_data.op == OP_CLEAR"]
reason = "the intake maps op 3 to READ before the header FIFO, so no queued header carries OP_CLEAR; tag clears come from the scheduler's own access register"
