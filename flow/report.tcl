# Timing report of dcc in one mode

source flow/common.tcl
source flow/settings.tcl

# List what the mode leaves unconstrained, one finding a line, and the mode's clock sources
# A port whose every path a set_max_delay bounds is left out, and so is an endpoint that a set_max_delay times.
proc write_unconstrained {file} {
  set found {}
  foreach {kind flags} {input {1 0 0 0 0 0 0} output {0 1 0 0 0 0 0} unclocked {0 0 0 1 0 0 0}
                        endpoint {0 0 0 0 1 0 0} loop {0 0 0 0 0 1 0} generated {0 0 0 0 0 0 1}} {
    foreach finding [sta::check_timing_cmd {*}$flags] {
      foreach name [lrange $finding 1 end] {
        if {$kind in {input output} && [bounded_port $name $kind]} {
          continue
        }
        if {$kind eq "endpoint" && [timed_endpoint $name]} {
          continue
        }
        dict set found "$kind $name" 1
      }
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set found "clock [get_full_name $source]" 1
    }
  }
  set out [open $file w]
  foreach line [dict keys $found] {
    puts $out $line
  }
  close $out
}

# Tell whether every path through a port ends in a set_max_delay
proc bounded_port {name direction} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $name} {
        return 1
      }
    }
  }
  set port [get_ports $name]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -unconstrained -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -unconstrained -group_path_count 100000 -endpoint_path_count 1]
  }
  foreach end $ends {
    if {![$end is_path_delay]} {
      return 0
    }
  }
  return [llength $ends]
}

# Tell whether any constraint, a set_max_delay included, times an endpoint
proc timed_endpoint {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 1]
  }
  return [llength $ends]
}

# Read the placement and the mode's constraints
read_views 0
read_db $::env(DCC_IN)
set mode $::env(DCC_MODE)
set sdc [dict get {
  FUNC_HI {constraints/dcc_func_hi.sdc constraints/scan_func.sdc}
  FUNC_LO {constraints/dcc_func_lo.sdc constraints/scan_func.sdc}
  SHIFT {constraints/dcc_shift.sdc}
} $mode]
read_constraints $sdc
source $::env(SET_RC_TCL)
set_thread_count $::env(DCC_THREADS)
estimate_parasitics -placement

# Record what this mode leaves unconstrained
write_unconstrained $::env(DCC_REPORTS)/unconstrained_$mode.txt

# Summarise setup and hold for each path group
set summary [open $::env(DCC_REPORTS)/timing_$mode.txt w]
puts $summary "mode $mode, slow corner, placement parasitics, ideal clocks (ns)"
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
puts [exec cat $::env(DCC_REPORTS)/timing_$mode.txt]

# Write the worst setup path of each group in full
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(DCC_REPORTS)/paths_$mode.txt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 \
  >> $::env(DCC_REPORTS)/paths_$mode.txt
