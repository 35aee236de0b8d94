include = ["signoff/dcc.limits.toml", "signoff/dcc_common.toml", "signoff/dcc_faw_removed.toml"]
design = "build/faw/design.json"
patience = 4

# Inputs of the project's own checks (tests/run_all)
[vars]
chain_report = "build/faw/backend/reports/scan_chains.txt"
bench_logs = "build/signoff-faw-bench/bench"

[files]
synth = "build/faw/1_synth.v"
odb = "build/faw/backend/10_final.odb"
gds = "build/faw/backend/10_final.gds"

# Release 1.4 is an ECO on release 1.3's final database
[frozen]
start = "build/backend/10_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the patch leaves some cells of release 1.3's logic without a load, and the ECO removes them"

# Targets of the ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

# Faults of the window's logic, planted in the patched copy
[[fault]]
patch = "tests/faults/faw_window_short.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/faw_ref_uncounted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/faw_ref_loses_place.patch"
fails = "bench"
