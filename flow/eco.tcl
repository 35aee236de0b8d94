# Timing ECO of dcc on the routed database

source flow/common.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_common.tcl

# Read the routed design at both corners
read_corners $repair_corners
read_db $::env(DCC_IN)
set_wire_models
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $hold_cells
set_thread_count $::env(DCC_THREADS)
set block [ord::get_db_block]

# Read the functional constraints at 850 MHz, with the shift paths timed on the functional clocks
set ::clock_tree_built 1
read_constraints [dict get $mode_constraints FUNC_HI]
unset_case_analysis [get_ports scan_en]

# Extract the routed wires, one set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(DCC_SPEF)
foreach corner $repair_corners {
  read_spef -corner $corner $::env(DCC_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Record each cell's master and each net's pins before the repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins [$net getName] [net_pins $net]
  }
}

# Load the global routes that the database keeps, so that the incremental router starts from the whole design's demand
# Without them the incremental router reroutes the changed nets against an empty map, and a trial was stopped after
# 50 minutes in it.
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion

# Repair setup and hold against the routed parasitics
# Slew is repaired at global route. Buffering thousands of nets here again slowed the incremental router
# past 10 minutes on a trial, where a hundred cells took seconds. Buffers stay, since some of them hold paths in
# shift, which this session does not time.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalise the new and resized cells, with every other cell held where it is
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Drop the wires of every net whose pins changed or whose cells were resized
# The incremental router drops most of them itself.
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set resized $name 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $resized [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "ECO: [dict size $resized] cells added or resized, $unrouted nets to route"

# Route the changed nets, stopping where the main route stopped
if {[info exists ::env(DCC_ROUTE_ITERATIONS)] && $::env(DCC_ROUTE_ITERATIONS) ne ""} {
  set route_iterations $::env(DCC_ROUTE_ITERATIONS)
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(DCC_REPORTS)/congestion_eco.rpt
detailed_route -droute_end_iter $route_iterations -output_drc $::env(DCC_REPORTS)/eco_drc.rpt -verbose 1
set violations [check_antennas -report_file $::env(DCC_REPORTS)/antennas_eco.rpt]
if {$violations > 0} {
  error "antenna violations after the ECO route, see $::env(DCC_REPORTS)/antennas_eco.rpt"
}

write_db $::env(DCC_OUT)
