include = ["signoff/dcc.limits.toml", "signoff/dcc_common.toml"]
design = "design.json"
patience = 4

# Inputs of the project's own checks (tests/run_all)
[vars]
chain_report = "build/dcc/reports/scan_chains.txt"
bench_logs = "build/signoff-bench/bench"

[files]
synth = "build/dcc/1_synth.v"
odb = "build/backend/10_final.odb"
gds = "build/backend/10_final.gds"

