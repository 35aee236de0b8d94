# Routing congestion estimate of dcc

source flow/common.tcl
source flow/settings.tcl

# Read the placement
read_views 0
read_db $::env(DCC_IN)
set_thread_count $::env(DCC_THREADS)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Route globally with three rounds of rip-up, keeping the overflow, and record the router's usage table
# The clock and scan enable nets have no tree yet, so nets of over 1,000 pins are left out.
utl::teeStringBegin
global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 -congestion_iterations 3 -congestion_report_file $::env(DCC_REPORTS)/congestion.rpt
set text [utl::teeStringEnd]
set record [open $::env(DCC_REPORTS)/congestion.txt w]
foreach line [split $text \n] {
  if {[regexp {^(Layer|-+|M\d|Total)|overflow} $line]} {
    puts $record $line
  }
}
close $record
