# Timing and clock report of dcc in one mode and corner

source flow/common.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_common.tcl

# Read the design, its parasitics and the mode's constraints at one corner
# An estimate made with both corners loaded is written once for each corner. The SPEF is read again after the constraints,
# because a load that the SDC sets after the parasitics is timed wrongly.
set mode $::env(DCC_MODE)
set corner $::env(DCC_CORNER)
set stage $::env(DCC_STAGE)
read_corners $corner
read_db $::env(DCC_IN)
set_thread_count $::env(DCC_THREADS)
set spef $::env(DCC_SPEF)
if {[file exists [file rootname $spef]_$corner.spef]} {
  set spef [file rootname $spef]_$corner.spef
}
read_spef $spef
set ::clock_tree_built 1
read_constraints [dict get $mode_constraints $mode]
if {$mode eq "SHIFT"} {
  time_gated_registers
}
read_spef $spef

# Summarise setup and hold for each path group
set prefix $::env(DCC_REPORTS)/${stage}_${mode}_${corner}
set summary [open ${prefix}_timing.txt w]
puts $summary "$stage, mode $mode, $corner corner, propagated clocks (ns)"
foreach side {max min} {
  foreach group [lsort [sta::path_group_names]] {
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
      continue
    }
    set worst [lindex $ends 0]
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $summary [format "%-5s %-12s WNS %8.3f  TNS %10.3f  failing %6d of %6d  worst %s -> %s" \
      [dict get {max setup min hold} $side] $group [expr {[get_property $worst slack] / 1000.0}] [expr {$total / 1000.0}] \
      $failing [llength $ends] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
close $summary
puts [exec cat ${prefix}_timing.txt]

# Write the worst setup and hold path of each group in full
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${prefix}_paths.txt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> ${prefix}_paths.txt

# Write each clock's insertion and skew
report_clock_tree ${prefix}_clocks.txt
