# Routing congestion estimate of dcc

source flow/common.tcl
source flow/settings.tcl
source flow/backend_settings.tcl

# Read the placement
read_views 0
read_db $::env(DCC_IN)
set_thread_count $::env(DCC_THREADS)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Reserve the calibrated share of each layer, the same as the back end's global route
# A calibration run gives its own reservations in DCC_ADJUSTMENTS.
set adjustments $layer_adjustments
if {[info exists ::env(DCC_ADJUSTMENTS)]} {
  set adjustments $::env(DCC_ADJUSTMENTS)
}
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "Layer reservations: $adjustments"

# Drop the clock nets' non-default rules, which a built tree carries
# With overflow left, the router relaxes them one net a round and starts its rounds again, which took over half an
# hour on a routed database. The estimate does not need them.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route globally, keeping the overflow, and record the router's usage table and crowded tiles
# The clock and scan enable nets have no tree before the back end, so nets of over 1,000 pins are left out there.
set report $::env(DCC_REPORTS)/congestion.rpt
if {[info exists ::env(DCC_CONGESTION)]} {
  set report $::env(DCC_CONGESTION)
}
utl::teeStringBegin
global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 -congestion_iterations $estimate_iterations \
  -congestion_report_file $report
set text [utl::teeStringEnd]
set record [open [file rootname $report].txt w]
puts $record "Layer reservations: $adjustments"
foreach line [split $text \n] {
  if {[regexp {^(Layer|-+|M\d|Total)|overflow} $line]} {
    puts $record $line
  }
}
close $record
