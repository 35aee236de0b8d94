# On-chip variation

# Derate every cell and net by 5% each way
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the register files by 10% each way, since they have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
