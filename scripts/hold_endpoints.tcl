# Group the endpoints that a mode's repair after the tree sees under its hold margin
# Times the database as flow/cts_repair.tcl does before its hold repair: both corners, the placement estimate, the
# tree's latencies, and scan_en free in a functional mode so that the shift paths are timed on the functional clocks.
# Prints one line per start kind, start clock, unit and end pin, with its endpoint count. The constraint lines repeat
# flow/cts_repair.tcl's: a shared procedure would go in flow/backend_common.tcl, which feeds every stage's stamp.
source flow/common.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_common.tcl

foreach variable {DCC_IN DCC_ORFS_VARS} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL input: $variable does not name a file"
    exit 1
  }
}
set mode [expr {[info exists ::env(DCC_MODE)] ? $::env(DCC_MODE) : "FUNC_HI"}]
read_corners $repair_corners
read_db $::env(DCC_IN)
set_wire_models
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints [dict get $mode_constraints $mode]
if {$mode ne "SHIFT"} {
  unset_case_analysis [get_ports scan_en]
} else {
  time_gated_registers
}

# One path per endpoint under the margin, at either corner
set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000000 -endpoint_path_count 1]
set groups {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set clock [get_property $path startpoint_clock]
  set kind [expr {[string first / $start] < 0 ? "port" : "register"}]
  # The unit is the end's first name; a register file counts as one unit, its pin without the bit
  set unit [lindex [split $end .] 0]
  regsub {\[[0-9]+\]$} $unit {} unit
  set pin [lindex [split $end /] end]
  regsub {\[[0-9]+\]$} $pin {} pin
  dict incr groups "$kind [expr {$clock eq {} ? {none} : [get_name $clock]}] $unit/$pin"
}
puts "$mode: [llength $paths] endpoints under the hold margin of $hold_margin ps"
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  puts [format "%6d %s" $count $group]
}
