# Amami-DCC at 425 MHz (ps, fF)

# Take ck_ctl from ck_ctl_lo
set ctl_source ck_ctl_lo
set ctl_clock ck_ctl
set ctl_period 2352
set ctl_setup_margin 70
set dfi_budget 840

# Create the clocks
source constraints/clocks_phy.sdc
source constraints/clock_ctl.sdc
source constraints/clocks_fab_ring.sdc

# Propagate every clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test inputs in functional operation
set_case_analysis 0 [get_ports test_mode]
# Select the functional input of every scan flop
set_case_analysis 0 [get_ports scan_en]
# Close the ck_ctl_hi gate, the unused mux input at this rate
set_case_analysis 0 [get_pins u_clocks.u_gate_hi.u_icg/ENA]
# Hold its output low as well, since OpenSTA carries no constant enable through a clock gate
set_case_analysis 0 [get_pins u_clocks.u_gate_hi.u_icg/GCLK]

# Set drivers and loads
source constraints/ports_electrical.sdc

# Derate for on-chip variation
source constraints/derates.sdc

# Budget the ports
source /opt/signoff/sdc.tcl
source constraints/ports_dfi.sdc
source constraints/ports_l3.sdc
source constraints/ports_ring.sdc
source constraints/ports_async.sdc

# Bound the clock crossings
source constraints/crossings_mux.sdc
source constraints/crossings.sdc
