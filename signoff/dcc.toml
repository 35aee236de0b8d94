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


# Faults of the four-activate window's logic
[[fault]]
patch = "tests/faults/faw_window_short.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/faw_ref_uncounted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/faw_ref_loses_place.patch"
fails = "bench"

# Faults of the refresh logic
[[fault]]
patch = "tests/faults/ref_waits_for_grant.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ref_lowest_first.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ref_late_at_ready.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ref_spare_takes_window.patch"
fails = "bench"
