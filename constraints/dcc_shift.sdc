# Amami-DCC in scan shift (ps, fF)

# Clock every scan flop from ck_scan
set ctl_clock ck_scan

# Create the clocks
# ck_ctl_hi and ck_ctl_lo still clock the glitch-free mux's own flops.
source constraints/clocks_phy.sdc
source constraints/clock_scan.sdc

# Propagate every clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Pass ck_scan through every clock mux
set_case_analysis 1 [get_ports test_mode]
# Select the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]
# Close the ck_ctl_hi gate, so that only ck_scan reaches ck_ctl
set_case_analysis 0 [get_pins u_clocks.u_gate_hi.u_icg/ENA]
# Close the ck_ctl_lo gate, so that only ck_scan reaches ck_ctl
set_case_analysis 0 [get_pins u_clocks.u_gate_lo.u_icg/ENA]
# Hold both gates' outputs low as well, since OpenSTA carries no constant enable through a clock gate
set_case_analysis 0 [get_pins u_clocks.u_gate_hi.u_icg/GCLK]
set_case_analysis 0 [get_pins u_clocks.u_gate_lo.u_icg/GCLK]

# Set drivers and loads
source constraints/ports_electrical.sdc

# Derate for on-chip variation
source constraints/derates.sdc

# Budget the ports
source /opt/signoff/sdc.tcl
source constraints/ports_scan.sdc

# Bound the clock crossings
source constraints/crossings_mux.sdc
