# Clock insertion and skew of one mode

# Read the slow corner's views
source $::env(CHECK_VARS)
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "clock_budget: read $::env(CHECK_DB) for $::env(CHECK_MODE)"

# Read the mode's constraints with propagated clocks
set clock_tree_built 1
foreach file $::env(CHECK_SDC) {
  read_sdc $file
}

# Extract a routed design, estimate a placed one
# Extraction alone annotates nothing for the timer, which then times every wire as zero, so the extracted parasitics
# are written to a scratch file and read back.
set clock_net [$block findNet ck_ctl]
if {$clock_net ne "NULL" && [$clock_net getWire] ne "NULL"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set channel [file tempfile spef clock_budget.spef]
  close $channel
  write_spef $spef
  read_spef $spef
  file delete $spef
  puts "clock_budget: parasitics extracted from the routing and read back"
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  puts "clock_budget: parasitics estimated from the placement"
}

# Split the scan clock by tree
# In shift ck_scan drives the controller, fabric and ring trees. Each gets a generated clock at its root, so that its
# insertion and skew are reported on their own.
if {$::env(CHECK_MODE) eq "SHIFT"} {
  foreach {name root} {
    ck_scan_ctl u_clocks.u_combine.u_or/Y
    ck_scan_fab u_clocks.u_fab_mux.u_mux/Y
    ck_scan_ring u_clocks.u_ring_mux.u_mux/Y
  } {
    create_generated_clock -name $name -source [get_ports ck_scan] -master_clock ck_scan -divide_by 1 [get_pins $root]
    set_propagated_clock [get_clocks $name]
  }
}

# Apply the late derate to early arrivals as well
# The skew is then the spread of late arrivals over the sinks of a domain.
set_timing_derate -early 1.05

# Report each clock's latency over its register and macro clock pins
# The figures are the network latencies of the earliest and the latest sink, which count from the clock's source pin.
# For a generated clock the report's total adds the source latency to them once more, and that counted the mux path
# of ck_ctl twice (437.6 ps against 375.6 ps at the latest ck_ctl register of run B5).
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  utl::teeStringBegin
  report_clock_latency -clocks $clock -digits 1
  set report [utl::teeStringEnd]
  set lines [split $report \n]
  set start [lsearch -exact $lines "rise -> rise"]
  if {$start < 0} {
    puts "DOMAIN $::env(CHECK_MODE) $name none"
    continue
  }
  set latencies {}
  set pins {}
  foreach line [lrange $lines $start end] {
    if {[regexp {^\s*(-?[0-9.]+)\s+network latency (\S+)\s*$} $line match latency pin]} {
      lappend latencies $latency
      lappend pins $pin
    }
    if {[llength $pins] == 2} {
      break
    }
  }
  set first [lsearch -inline -regexp [lrange $lines $start end] {network latency}]
  if {![llength $pins] && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+network latency (\S+)\s*$} $first match earliest latest pin]} {
    set latencies [list $earliest $latest]
    set pins [list $pin $pin]
  }
  if {[llength $pins] != 2} {
    puts "clock_budget: no network latency lines for $name"
    exit 1
  }
  lassign $latencies earliest latest
  puts "DOMAIN $::env(CHECK_MODE) $name $earliest $latest [join $pins { }]"
}
