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

# Find the registers on the timing paths of the ports that match a pattern, clock ports aside
proc port_registers {pattern} {
  set found {}
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    dict set data_inputs [get_full_name $port] 1
  }
  set inputs [lmap port [get_ports -quiet -filter "direction == input" $pattern] {
    expr {[dict exists $data_inputs [get_full_name $port]] ? $port : [continue]}
  }]
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} {
        dict set found [get_full_name [get_cells -of_objects $pin]] [get_cells -of_objects $pin]
      }
    }
  }
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_property $path startpoint]
      if {![get_property $pin is_port]} {
        dict set found [get_full_name [get_cells -of_objects $pin]] [get_cells -of_objects $pin]
      }
    }
  }
  return [dict values $found]
}

# Write each clock's insertion and skew over its sinks, the register files' clock pins among them
# Latencies are late arrivals at the active edge, so both figures carry the late derate. The scan lockup latches are left out.
# The port registers' offset is taken from the middle of the early and late arrival, against the mean of that figure over
# the clock's registers, since the port budgets count from that mean.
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
  set middles {}
  foreach pin [concat [all_registers -edge_triggered -clock_pins] $macro_pins] {
    set name [get_full_name $pin]
    foreach clock [get_property $pin clocks] {
      if {[dict exists $falling $name]} {
        set half [expr {[get_property $clock period] / 2.0}]
        set latency [expr {[get_property $pin arrival_max_fall] - $half}]
        set early [expr {[get_property $pin arrival_min_fall] - $half}]
      } else {
        set latency [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
      }
      if {abs($latency) > 1e6} {
        continue
      }
      dict lappend latencies [get_full_name $clock] [list $latency $name]
      if {$pin in $macro_pins} {
        dict lappend macro_latencies [get_full_name $clock] $latency
      } elseif {abs($early) < 1e6} {
        dict set middles [get_full_name $clock] $name [expr {($latency + $early) / 2.0}]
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

  # Add each clock's port registers, and the one farthest from the clock's mean arrival
  set offsets {}
  foreach register [port_registers *] {
    foreach pin [get_pins -of_objects $register] {
      set name [get_full_name $pin]
      if {![get_property $pin is_clock]} {
        continue
      }
      dict for {clock registers} $middles {
        if {[dict exists $registers $name]} {
          dict lappend offsets $clock [list [dict get $registers $name] $name]
        }
      }
    }
  }
  puts $out [format "%-10s %6s %10s %10s %8s  %s" clock ports mean farthest offset "farthest port register"]
  dict for {clock found} $offsets {
    set values [dict values [dict get $middles $clock]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $found {
      list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry
    }]] 0]
    puts $out [format "%-10s %6d %10.1f %10.1f %8.1f  %s" $clock [llength $found] $mean [lindex $worst 1] [lindex $worst 0] \
      [lindex $worst 2]]
  }
  close $out
  puts [exec cat $file]
}

# Repair slew and capacitance with the test mode free
# Every mode holds test_mode constant, and the timer leaves a constant net untimed, so repair_design passed over the
# net of test_mode's port buffer, which drives 11 pins across the die; sign-off read 0.47 ns of slew on it at SS (run B8).
proc repair_design_free {mode args} {
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$args
  set_case_analysis [expr {$mode eq "SHIFT" ? 1 : 0}] [get_ports test_mode]
}

# Delay each scan input whose hold slack is under the margin, with a delay cell right at the pin
# The flop's output keeps its other loads, so the cell delays only the shift path. Each cell is the shortest whose
# fast-corner delay covers the shortfall, and a pin still short after the timing is updated gets another one. Where the
# cell's slow-corner delay would eat the pin's whole setup slack, its faster twin goes in, and the pin is listed.
proc repair_scan_hold {margin update} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inserted 0
  set fallbacks 0
  for {set round 1} {$round <= 3} {incr round} {
    set short {}
    foreach pin [all_registers -data_pins] {
      if {[get_property $pin lib_pin_name] ne "SI"} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && abs($slack) < 1e6 && $slack < $margin} {
        lappend short [list $pin [expr {$margin - $slack}]]
      }
    }
    puts [format "Scan hold round %d: %d scan inputs under %.0f ps" $round [llength $short] $margin]
    if {![llength $short]} {
      break
    }
    foreach entry $short {
      lassign $entry pin shortfall
      lassign [lrange $::hold_cell_delays end-1 end] cell delays
      dict for {candidate candidate_delays} $::hold_cell_delays {
        if {[lindex $candidate_delays 0] >= $shortfall} {
          set cell $candidate
          set delays $candidate_delays
          break
        }
      }
      set setup [get_property $pin slack_max]
      if {$setup ne "" && abs($setup) < 1e6 && $setup < [lindex $delays 1]} {
        set cell [string map $::hold_cell_fallback $cell]
        puts [format "Scan hold fallback: %s takes %s, setup slack %.1f ps" [get_full_name $pin] $cell $setup]
        incr fallbacks
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -load_pins $pin -buffer_cell $cell -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name scan_hold -net_name scan_hold_net
      incr inserted
    }
    uplevel #0 $update
  }
  puts "Scan hold cells inserted: $inserted, faster twins: $fallbacks"
  return $inserted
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
