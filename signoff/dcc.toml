include = ["signoff/dcc.limits.toml", "signoff/dcc_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/dcc/1_synth.v"
odb = "build/backend/10_final.odb"
gds = "build/backend/10_final.gds"

