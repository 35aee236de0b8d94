include = ["signoff/dcc.limits.toml", "signoff/dcc_common.toml"]
design = "build/faw/design.json"
patience = 4

[files]
synth = "build/faw/1_synth.v"
odb = "build/faw/backend/10_final.odb"
gds = "build/faw/backend/10_final.gds"
