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
sdc = ["constraints/dcc_func_hi.sdc"]

[[mode]]
name = "FUNC_LO"
sdc = ["constraints/dcc_func_lo.sdc"]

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
