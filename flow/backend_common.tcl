# Back-end procedures

# Read each corner's Liberty, the register file's typical view in every corner
# The variables file sets env() at global level, so it is sourced there.
proc read_corners {corners} {
  uplevel #0 [list source $::env(DCC_ORFS_VARS)]
  define_corners {*}$corners
  foreach corner $corners {
    set prefix [dict get $::corner_libraries $corner]
    foreach lib [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

# Set the wire models for estimates, clocks on the layer that the tree mostly takes
proc set_wire_models {} {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer $::clock_estimate_layer
}

# Write each clock's insertion and skew over its sinks, the register files' clock pins among them
# Latencies are late arrivals at the active edge, so both figures carry the late derate. The scan lockup latches are left out.
proc report_clock_tree {file} {
  set macro_pins {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
  }]] {
    foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == $master"]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        lappend macro_pins $pin
      }
    }
  }
  set falling {}
  foreach pin [all_registers -edge_triggered -fall_clock [all_clocks] -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }
  set latencies {}
  set macro_latencies {}
  foreach pin [concat [all_registers -edge_triggered -clock_pins] $macro_pins] {
    set name [get_full_name $pin]
    foreach clock [get_property $pin clocks] {
      if {[dict exists $falling $name]} {
        set latency [expr {[get_property $pin arrival_max_fall] - [get_property $clock period] / 2.0}]
      } else {
        set latency [get_property $pin arrival_max_rise]
      }
      if {abs($latency) > 1e6} {
        continue
      }
      dict lappend latencies [get_full_name $clock] [list $latency $name]
      if {$pin in $macro_pins} {
        dict lappend macro_latencies [get_full_name $clock] $latency
      }
    }
  }
  set out [open $file w]
  puts $out [format "%-10s %6s %10s %10s %8s %12s  %s" clock sinks insertion earliest skew "macro pins" "latest sink"]
  dict for {clock found} $latencies {
    set sorted [lsort -real -index 0 $found]
    set earliest [lindex $sorted 0 0]
    set latest [lindex $sorted end 0]
    set macros -
    if {[dict exists $macro_latencies $clock]} {
      set range [lsort -real [dict get $macro_latencies $clock]]
      set macros [format "%.0f..%.0f" [lindex $range 0] [lindex $range end]]
    }
    puts $out [format "%-10s %6d %10.1f %10.1f %8.1f %12s  %s" $clock [llength $sorted] $latest $earliest [expr {$latest - $earliest}] $macros \
      [lindex $sorted end 1]]
  }

  # Add the arrival at each mux output, the pin-and-mux part of the insertion
  foreach mux $::trunk_drivers {
    set pin [get_pins $mux/Y]
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) < 1e6} {
      puts $out [format "mux output %s at %.1f ps" [get_full_name $pin] $arrival]
    }
  }
  close $out
  puts [exec cat $file]
}

# Time the registers behind the clock gates in shift
# Shift holds every gate's test enable at 1, and OpenSTA then passes no clock edge through the gate, which leaves the
# registers behind it untimed although their clock runs. A 0 on the test enable, with the functional enable free,
# passes the same clock path.
proc time_gated_registers {} {
  set pins [get_pins -of_objects [get_cells * -filter "ref_name =~ ICG*"] -filter "name == SE"]
  set_case_analysis 0 $pins
  puts "Opened [llength $pins] clock gates for timing"
}
