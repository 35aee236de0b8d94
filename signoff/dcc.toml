include = "signoff/dcc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dcc/1_synth.v"
odb = "build/dcc/6_final.odb"
gds = "build/dcc/6_final.gds"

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
