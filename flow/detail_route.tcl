# Detailed routing of dcc

source flow/common.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_common.tcl

# Read the global routes
read_corners slow
read_db $::env(DCC_IN)
set_thread_count $::env(DCC_THREADS)
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# Stop after the iteration that ROUTE_ITERATIONS names, if it is set
# The router counts its iterations from 0 and runs the one named too, so 1 gives two. A shorter route leaves violations
# for the record, so that the later stages and sign-off can run within a session.
if {[info exists ::env(DCC_ROUTE_ITERATIONS)] && $::env(DCC_ROUTE_ITERATIONS) ne ""} {
  set route_iterations $::env(DCC_ROUTE_ITERATIONS)
}
puts "Detailed routing stops after iteration $route_iterations"

# Route on the signal layers only
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -droute_end_iter $route_iterations -output_drc $::env(DCC_REPORTS)/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Check antennas on the final wires
set violations [check_antennas -report_file $::env(DCC_REPORTS)/antennas_route.rpt]
puts "Antenna violations after detailed routing: $violations"
if {$violations > 0} {
  error "antenna violations after detailed routing, see $::env(DCC_REPORTS)/antennas_route.rpt"
}

# Count the router's remaining violations
set report [open $::env(DCC_REPORTS)/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "Detailed routing violations: $markers"

write_db $::env(DCC_OUT)
