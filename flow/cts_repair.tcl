# Timing repair of dcc in one mode after the clock tree

source flow/common.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_common.tcl

# Read the tree at both corners
read_corners $repair_corners
read_db $::env(DCC_IN)
set_wire_models
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(DCC_THREADS)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
estimate_parasitics -placement

# Average the clock latency of the registers below each mux
proc tree_means {} {
  set latencies {}
  foreach pin [all_registers -edge_triggered -rise_clock [all_clocks] -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[$inst getName] in $::trunk_drivers} {
        dict lappend latencies [$inst getName] [get_property $pin arrival_max_rise]
        break
      }
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
    }
  }
  return [dict map {mux values} $latencies {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Find whether a net carries ck_scan, through buffers and the test-mode AND of the ck_ctl mux
proc fed_by_scan {net} {
  set scan_net [[[ord::get_db_block] findBTerm ck_scan] getNet]
  if {$net eq "NULL" || $net eq $scan_net} {
    return [expr {$net eq $scan_net}]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|AND)} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [fed_by_scan [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

# Line up the domain trees for the scan clock
# In shift ck_scan reaches each domain through its own mux, and the shallower fab and ring trees would need a hold buffer
# on every path into the controller domain. A chain of buffers on each shallow mux's scan input lines the trees up. A
# temporary clock on ck_scan measures the trees before the mode's own constraints are read.
set mode $::env(DCC_MODE)
if {$mode eq "SHIFT"} {
  create_clock -name scan_balance -period 10000 [get_ports ck_scan]
  set_case_analysis 1 [get_ports test_mode]
  set_propagated_clock [all_clocks]
  set means [tree_means]
  set deepest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {mux mean} $means {
    if {$deepest - $mean < $balance_tolerance} {
      continue
    }
    set input ""
    foreach iterm [[$block findInst $mux] getITerms] {
      if {[$iterm isInputSignal] && [fed_by_scan [$iterm getNet]]} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      error "the scan clock reaches $mux only through logic"
    }
    lassign [[$block findInst $mux] getLocation] x y
    set added 0
    set now $mean
    while {$deepest - $now > $balance_tolerance && $added < 40} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_cell] scan_balance_${mux}_$added]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block scan_balance_${mux}_${added}_net]
      set feed [$input getNet]
      $input disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $input connect $net
      incr added
      estimate_parasitics -placement
      set now [dict get [tree_means] $mux]
    }
    puts [format "Delayed the scan clock into %s by %d %s: %.0f ps to %.0f ps, deepest %.0f ps" $mux $added $balance_cell \
      $mean $now $deepest]
  }
  unset_case_analysis [get_ports test_mode]
  delete_clock [get_clocks scan_balance]
  global_connect
}

# Read the mode's constraints with the tree's latencies
# The port budgets count from the mean arrival at the registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_constraints [dict get $mode_constraints $mode]

# Free the scan enable in a functional mode, so that the repair sees the shift paths on the functional clocks too
# In shift, time the registers behind the clock gates.
if {$mode ne "SHIFT"} {
  unset_case_analysis [get_ports scan_en]
} else {
  time_gated_registers
}

# Give the registers behind each input a branch of their own
# A few inputs (valid, ready, op) also feed logic that needs the port's whole setup budget, so the delay that their
# registers need for hold must stay off the logic's path.
set split 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set first [lindex [$net getITerms] 0]
  if {[llength [$net getITerms]] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
    set net [[[$first getInst] findITerm Y] getNet]
  }
  set registers {}
  set logic 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend registers $iterm
    } else {
      incr logic
    }
  }
  if {![llength $registers] || !$logic} {
    continue
  }
  set name "port_branch_$split"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
  $buffer setLocation {*}[[[lindex $registers 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set branch [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $branch
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $branch
  }
  puts "Branched [llength $registers] registers of [$bterm getName] from $logic other loads"
  incr split
}
global_connect
estimate_parasitics -placement

# Repair slew and capacitance short of the limits
# Extraction of the routed wires reads a quarter to a third more capacitance on nets of 10 to 40 fF than the global
# route's estimate did, and more than the placement estimate, so the limits are kept with a margin from here on.
repair_design_free $mode -slew_margin $slew_margin -cap_margin $cap_margin

# Allow the delay cells for hold
unset_dont_use $hold_cells

# Repair setup, then hold at both corners
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Delay the scan inputs that the hold repair left under the margin
repair_scan_hold $scan_hold_margin {estimate_parasitics -placement}
report_worst_slack -max
report_worst_slack -min

# Legalise the new cells
detailed_placement
check_placement -verbose
global_connect

# Count the cells that the hold repair put on the register files' inputs, and those in a pin channel
# A cell counts as in the channel when it lies within the channel's width of the macro's pin edge.
set inserted 0
set in_channel 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] \
        && [string match hold* [[$driver getInst] getName]]} {
      incr inserted
      lassign [[$driver getInst] getLocation] x y
      if {abs($x - $pin_edge) <= ($macro_channel + $macro_halo) * $dbu && $y >= [$box yMin] && $y <= [$box yMax]} {
        incr in_channel
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
}
puts "Hold cells on the register file inputs: $inserted, of them in a pin channel: $in_channel"

# Save the placement parasitics for the reports
estimate_parasitics -placement -spef_file $::env(DCC_SPEF)

write_db $::env(DCC_OUT)
