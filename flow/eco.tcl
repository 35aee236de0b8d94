# Timing ECO of dcc on the routed database

source flow/common.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_common.tcl

# Run one session for each step, and fail when a step writes no database
# The L3, DFI and ring budgets count from register arrivals, and an input delay with a reference pin can be neither
# replaced nor removed, so two modes never share a session. Each mode is repaired in a session of its own and a final
# session routes the block again if any net changed. The functional mode goes first, while every net still has its extracted wire,
# and the other modes then find only their own hold misses. After the route, each mode is timed in a session of its own.
proc run_step {step mode input output} {
  file delete $output
  set ::env(DCC_ECO_STEP) $step
  set ::env(DCC_ECO_MODE) $mode
  set ::env(DCC_ECO_IN) $input
  set ::env(DCC_ECO_OUT) $output
  set start [clock seconds]
  puts "ECO: $step $mode from $input"
  exec openroad -no_init -no_splash -exit flow/eco.tcl >@ stdout 2>@ stderr
  if {![file exists $output] || [file size $output] == 0} {
    error "the ECO's $step step $mode wrote nothing to $output"
  }
  puts [format "ECO: %s %s took %.1f minutes" $step $mode [expr {([clock seconds] - $start) / 60.0}]]
}
if {![info exists ::env(DCC_ECO_STEP)]} {
  set steps [file rootname $::env(DCC_OUT)]_steps
  file mkdir $steps
  set input $::env(DCC_IN)
  run_step extract "" $input $::env(DCC_SPEF)
  foreach mode [concat FUNC_HI $eco_hold_modes] {
    run_step repair $mode $input $steps/$mode.odb
    set input $steps/$mode.odb
  }
  run_step route "" $input $::env(DCC_OUT)
  foreach mode [dict keys $mode_constraints] {
    run_step check $mode $::env(DCC_OUT) $steps/check_$mode.txt
  }
  exit
}
set step $::env(DCC_ECO_STEP)
set mode $::env(DCC_ECO_MODE)

# Count the signal nets with two or more pins and no wire
proc unwired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" && [$net getWire] eq "NULL" \
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# List the shapes of each pin of a master
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# List the cell pins of a net
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# List each net whose pins changed, moved or changed shape since the routed database, and each routed net now gone
proc changed_nets {block routed_block} {
  set changed {}

  # Take every net of a new, moved or reshaped cell
  foreach inst [$block getInsts] {
    set old [$routed_block findInst [$inst getName]]
    if {$old ne "NULL" && [$old getLocation] eq [$inst getLocation] && [$old getOrient] eq [$inst getOrient] \
        && ([[$old getMaster] getName] eq [[$inst getMaster] getName] \
        || [pin_shapes [$old getMaster]] eq [pin_shapes [$inst getMaster]])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }

  # Take every new net and every net whose pins differ
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set old [$routed_block findNet [$net getName]]
    if {$old eq "NULL" || [net_pins $net] ne [net_pins $old]} {
      dict set changed [$net getName] 1
    }
  }

  # Take every routed net that is gone
  foreach net [$routed_block getNets] {
    if {![$net isSpecial] && [$block findNet [$net getName]] eq "NULL"} {
      dict set changed [$net getName] 1
    }
  }
  return $changed
}

# Report the worst setup and hold slack and the setup TNS at each corner
proc report_corners {label} {
  foreach corner $::repair_corners {
    set scene [sta::find_scene $corner]
    puts [format "ECO: %s, %s corner: setup %.1f ps (TNS %.3f ns), hold %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] / 1000.0}] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Read the design at both corners
read_corners $repair_corners
read_db $::env(DCC_ECO_IN)
set_wire_models
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $hold_cells
set_thread_count $::env(DCC_THREADS)
set block [ord::get_db_block]

# Extract the routed wires, one set for every corner
# Extraction drops the router's patches from the database in memory, so this step writes none.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(DCC_ECO_OUT)
  exit
}

# Read a mode's constraints with the scan enable free in the functional modes, and the extracted wires at both corners
proc read_mode {mode spef} {
  set ::clock_tree_built 1
  read_constraints [dict get $::mode_constraints $mode]
  if {$mode eq "SHIFT"} {
    time_gated_registers
  } else {
    unset_case_analysis [get_ports scan_en]
  }
  foreach corner $::repair_corners {
    read_spef -corner $corner $spef
  }
}

# Time the routed result in one mode at both corners, and list its slew and capacitance misses
# The route moves long nets' slew by 5 to 10%, and the repair sessions time their own mode before it only (runs B9 and E8).
if {$step eq "check"} {
  read_mode $mode [file rootname $::env(DCC_ECO_IN)]_check.spef
  report_corners "$mode after the route"
  report_check_types -max_slew -max_capacitance -violators
  set out [open $::env(DCC_ECO_OUT) w]
  puts $out "$mode timed after the ECO's route"
  close $out
  exit
}

if {$step eq "repair"} {

  # Estimate every net from the placement
  # The estimate times each net that the repair changes, which otherwise falls back to wire load models (EST-0027). An
  # estimate from the stored global routes stopped the slew repair with RSZ-0074, since a stored route need not reach
  # every pin of a routed net.
  estimate_parasitics -placement

  # Copy the extracted wires without the nets changed since the routed database
  # A net that an earlier mode's repair changed no longer matches its extracted wire, which OpenSTA reads with a warning
  # (STA-1651) and times with the old wire.
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $::env(DCC_IN)
  set changed [changed_nets $block [[$routed_db getChip] getBlock]]
  odb::dbDatabase_destroy $routed_db
  set root [file rootname $::env(DCC_ECO_OUT)]
  set names [open ${root}_changed_nets.txt w]
  puts $names [join [dict keys $changed] \n]
  close $names
  set summary [exec python3 flow/spef_nets.py $::env(DCC_SPEF) ${root}_changed_nets.txt ${root}_routed.spef 2>@ stderr]
  puts $summary
  if {![regexp {kept (\d+) nets} $summary -> kept]} {
    error "no count of kept nets from the SPEF copy"
  }

  # Read the mode and the extracted wires, then estimate the changed nets again
  # Reading a SPEF replaces the parasitics of every net, the estimate above included, so each changed net is estimated
  # again on its own.
  read_mode $mode ${root}_routed.spef
  file delete ${root}_routed.spef
  set estimated 0
  foreach name [dict keys $changed] {
    if {[$block findNet $name] eq "NULL"} {
      continue
    }
    set net [sta::find_net $name]
    if {$net eq "NULL"} {
      error "the timer finds no net $name"
    }
    est::estimate_parasitic_net $net
    incr estimated
  }
  puts "ECO: $mode reads the routed parasitics of $kept nets, $estimated changed nets take the estimate"
  report_corners "$mode before the repair"

  # Pass the database on when the mode needs no hold repair
  if {$mode ne "FUNC_HI" && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $eco_hold_margin} {
    puts "ECO: $mode needs no repair"
    write_db $::env(DCC_ECO_OUT)
    exit
  }

  # Record each cell's master and place
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Load the stored global routes and let the router follow the edits
  # The router's database callbacks see every edit and crash the session without routes (signal 11 in
  # GlobalRouter::addDirtyNet). They also drop the wire of each net on an edited cell, which the route step routes again.
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 30 -allow_congestion
  global_route -start_incremental

  # Repair slew, capacitance and setup in the functional mode
  # Rebuffering and cloning build trees from the global routes and stopped with RSZ-0074 on a routed database (run B4),
  # so setup is repaired by sizing, Vt and pin swaps.
  if {$mode eq "FUNC_HI"} {
    repair_design_free $mode -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_last_gasp -verbose
  }

  # Repair hold, then the scan inputs
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
  repair_scan_hold $eco_hold_margin {}

  # Legalise only the new and resized cells, every other cell locked in place
  # A Vt swap keeps the outline and the pins, so its cell stays locked.
  set locked {}
  set resized 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set old [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
    if {$old ne [$inst getMaster]} {
      if {[$old getWidth] != [[$inst getMaster] getWidth] || [pin_shapes $old] ne [pin_shapes [$inst getMaster]]} {
        incr resized
        continue
      }
      incr swapped
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Route the changed nets globally, so that the database holds a route for every net
  global_route -end_incremental

  # Count the changes
  set added [expr {[llength [$block getInsts]] - [dict size $before]}]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "ECO: $mode added $added cells, resized $resized, swapped $swapped to another Vt, moved $moved"
  report_corners "$mode after the repair"
  write_db $::env(DCC_ECO_OUT)
  exit
}

# Find every net whose pins changed, moved or changed shape since the routed database
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(DCC_IN)
set routed_block [[$routed_db getChip] getBlock]
set unwired_before [unwired_nets $routed_block]
set changed [changed_nets $block $routed_block]
puts "ECO: [dict size $changed] nets changed, [unwired_nets $block] nets without a wire"

# Route the whole block again, unless no net changed
# This detailed router rips up and routes every net in its first iteration whether or not the net has a wire: with the
# routed wires in place it began from 1,206 violations and pins lost their access points on nets that the ECO had not
# touched (runs B8 and E5), and its ripup mode 3 behaved alike (run E7). So every signal wire is cleared and the block
# is routed as the route stage routes it, from the same reservations and with the same iteration limit.
if {[dict size $changed] == 0 && [unwired_nets $block] <= $unwired_before} {
  puts "ECO: no net changed, so the routed wires stand"
} else {
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ECO: cleared the wires of $cleared signal nets"

  # Route from the stored global routes
  # The repaired database's global routes differ from the route stage's on only 27 nets. A new global route here changed
  # 13,243, the scan clock's feed to the fab mux among them, and the detailed route that followed brought the scan clock
  # 28 ps earlier to a fab register, which broke hold in shift on nine paths into the controller domain (run B9).
  if {![grt::have_routes]} {
    error "the repaired database holds no global routes"
  }
  set drc_report $::env(DCC_REPORTS)/eco_drc.rpt
  detailed_route -droute_end_iter $route_iterations -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  set report [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  puts "ECO: detailed routing violations after the ECO: $markers"
  set violations [check_antennas -report_file $::env(DCC_REPORTS)/antennas_eco.rpt]
  puts "ECO: antenna violations after the ECO's route: $violations"
  if {$violations > 0} {
    error "antenna violations after the ECO's route, see $::env(DCC_REPORTS)/antennas_eco.rpt"
  }
}

# Check that no signal net lost its wire
set unwired_after [unwired_nets $block]
if {$unwired_after > $unwired_before} {
  error "the ECO left $unwired_after signal nets without a wire, against $unwired_before in the routed database"
}
puts "ECO: signal nets without a wire: $unwired_after, in the routed database: $unwired_before"

# Save the database, then extract the routed result for the checks of each mode
# Extraction drops the router's patches, so it comes after the write.
write_db $::env(DCC_ECO_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $::env(DCC_ECO_OUT)]_check.spef
