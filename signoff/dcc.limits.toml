# Amami-DCC sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size is about 50,000 placed instances; this is a ceiling
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
mode = "FUNC_HI"
macro_mw.fakeregfile_64x64 = 3.0

# controller clock, 850 MHz
[[timing.clock]]
name = "ck_ctl_hi"
modes = ["FUNC_HI", "FUNC_LO"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ck_ctl"
modes = ["FUNC_HI"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# controller clock, 425 MHz
[[timing.clock]]
name = "ck_ctl_lo"
modes = ["FUNC_HI", "FUNC_LO"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = "ck_ctl"
modes = ["FUNC_LO"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.070]

# fabric clock
[[timing.clock]]
name = "ck_fab"
modes = ["FUNC_HI", "FUNC_LO"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# ring clock
[[timing.clock]]
name = "ck_ring"
modes = ["FUNC_HI", "FUNC_LO"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.070]

# scan shift clock
[[timing.clock]]
name = "ck_scan"
modes = ["SHIFT"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.070]

# DFI, PHY on the south edge
[[timing.port]]
name = "dfi_*"
modes = ["FUNC_HI"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "dfi_*"
modes = ["FUNC_LO"]
input_ns = [0.0, 0.84]
output_ns = [0.0, 0.84]

# L3 request and response, north edge
[[timing.port]]
name = "l3_*"
modes = ["FUNC_HI", "FUNC_LO"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

# register ring, west edge
[[timing.port]]
name = "ring_*"
modes = ["FUNC_HI", "FUNC_LO"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# read hits spread over banks: one every four controller cycles
[[goal]]
figure = "bench_hits_per_kcycle"
min = 250

# last tag beat at the DFI input to the data column read at the DFI output
[[goal]]
figure = "bench_tag_to_data_cycles"
max = 4

# outline fixed at RTL freeze by the 54% starting utilisation, 1.7:1
[[goal]]
figure = "die_area_um2"
max = 26075
