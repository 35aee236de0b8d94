# Global routing of dcc

source flow/common.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_common.tcl

# Read the repaired tree at both corners
read_corners $repair_corners
read_db $::env(DCC_IN)
set_wire_models
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $hold_cells
set_thread_count $::env(DCC_THREADS)
set block [ord::get_db_block]

# Turn each port pin along its layer
# The floorplan draws the west pins across their horizontal layers, which leaves the router no access point on them.
set turned 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set across [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box getDX] < [$box getDY] : [$box getDY] < [$box getDX]}]
    if {!$across} {
      continue
    }
    set long [expr {max([$box getDX], [$box getDY])}]
    set half [expr {[$layer getWidth] / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge_x [expr {[$box xMin] == [[$block getDieArea] xMin] ? [$box xMin] : [$box xMax] - $long}]
    set edge_y [expr {[$box yMin] == [[$block getDieArea] yMin] ? [$box yMin] : [$box yMax] - $long}]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbBox_create $bpin $layer $edge_x [expr {$y - $half}] [expr {$edge_x + $long}] [expr {$y + $half}]
    } else {
      odb::dbBox_create $bpin $layer [expr {$x - $half}] $edge_y [expr {$x + $half}] [expr {$edge_y + $long}]
    }
    $bpin setPlacementStatus PLACED
    incr turned
  }
}
puts "Turned $turned port pins along their layers"

# Keep signals off M8 and M9, and reserve the calibrated share of each layer for the detailed router
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Read the functional constraints at 850 MHz, so that the router knows the clock nets
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints [dict get $mode_constraints FUNC_HI]
unset_case_analysis [get_ports scan_en]

# Find the pin access points, then route, failing on any overflow
# On overflow, a picture of the congestion is saved beside the router's report of the crowded tiles.
pin_access
if {[catch {global_route -congestion_iterations 30 -congestion_report_file $::env(DCC_REPORTS)/congestion_grt.rpt -verbose} message]} {
  save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} -display_option {Nets/Signal false} $::env(DCC_PICTURE)
  error "global routing overflows: $message"
}

# Time the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew, setup and hold against the routed estimate, rerouting the nets that change
# Slew takes no margin here: each repeater reroutes its nets incrementally, and with a 20% margin the first pass had
# not ended after 15 minutes (run B4).
# Buffers stay, since some of them hold paths in shift, which this session does not time.
# Scan inputs that the hold repair leaves short get delay cells right at the pins, whose short nets are timed without a
# wire until the reroute.
global_route -start_incremental
repair_design_free FUNC_HI
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
repair_scan_hold $scan_hold_margin {}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(DCC_REPORTS)/congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Check antennas on the global routes
# ASAP7 has no antenna rules, so any finding here means a wrong technology file.
set violations [check_antennas -report_file $::env(DCC_REPORTS)/antennas_grt.rpt]
if {$violations > 0} {
  repair_antennas -iterations 5
}

# Save the routed estimate for the reports
estimate_parasitics -global_routing -spef_file $::env(DCC_SPEF)

write_db $::env(DCC_OUT)
