# Functional ECO of release 1.4 on release 1.3's final database

source flow/common.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_common.tcl
source flow/faw_common.tcl
package require json

set step $::env(DCC_FAW_STEP)
set block ""

# Report progress with the stage's prefix
proc say {text} {
  puts "faw_eco: $text"
}

# List the cell pins of a net
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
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

# Tell a physical cell from a logic cell
proc is_physical {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

# Tell whether a cell has the place, orientation and pin shapes of its start cell (NULL for a new cell)
proc same_geometry {inst old} {
  return [expr {$old ne "NULL" && [$old getLocation] eq [$inst getLocation] && [$old getOrient] eq [$inst getOrient]
    && ([[$old getMaster] getName] eq [[$inst getMaster] getName]
    || [pin_shapes [$old getMaster]] eq [pin_shapes [$inst getMaster]])}]
}

# List each net whose pins changed, moved or changed shape since the start database, and each start net now gone
proc changed_nets {block start_block} {
  set changed {}
  foreach inst [$block getInsts] {
    if {[is_physical $inst]} {
      continue
    }
    if {[same_geometry $inst [$start_block findInst [$inst getName]]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set old [$start_block findNet [$net getName]]
    if {$old eq "NULL" || [net_pins $net] ne [net_pins $old]} {
      dict set changed [$net getName] 1
    }
  }
  foreach net [$start_block getNets] {
    if {![$net isSpecial] && [$block findNet [$net getName]] eq "NULL"} {
      dict set changed [$net getName] 1
    }
  }
  return $changed
}

# Find the next chain elements on a net, through buffers and inverters
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^D[HL]L} $master] && $pin eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      lappend found {*}[chain_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Trace every chain from its scan input, and give each flop and latch its chain
proc trace_chains {block} {
  set chain_of {}
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set length 0
    set next [chain_loads [$bterm getNet]]
    while {[llength $next] == 1} {
      set inst [lindex $next 0]
      if {[dict exists $chain_of [$inst getName]]} {
        error "chain $chain reaches [$inst getName] twice"
      }
      dict set chain_of [$inst getName] $chain
      if {[string match SDF* [[$inst getMaster] getName]]} {
        incr length
        set next [chain_loads [[$inst findITerm QN] getNet]]
      } else {
        set next [chain_loads [[$inst findITerm Q] getNet]]
      }
    }
    if {[llength $next] > 1} {
      error "chain $chain forks after $length flops"
    }
    dict set lengths $chain $length
  }
  return [list $chain_of $lengths]
}

# Remove every fill cell and keep a record, so that new and resized cells find free sites
proc remove_fill {block file} {
  set record [open $file w]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lassign [$inst getLocation] x y
      puts $record [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
      odb::dbInst_destroy $inst
      incr count
    }
  }
  close $record
  say "removed $count fill cells"
}

# Put back every recorded fill cell that no cell now overlaps, then fill what is left of the others' sites
# A fill cell put back keeps its name and place, so that only those under a new or grown cell count as removed. The
# placer's own fill ignores fill cells already in place, so the sites left over are filled here.
proc restore_fill {block file prefix} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box getDY] == $::row_height} {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  dict for {y spans} $rows {
    dict set rows $y [lsort -integer -index 0 $spans]
  }
  set handle [open $file]
  set restored 0
  set dropped {}
  while {[gets $handle line] >= 0} {
    lassign $line name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x_end [expr {$x + [$master getWidth]}]
    if {[overlaps $rows $y $x $x_end]} {
      lappend dropped [list $y $x $x_end $orient]
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "cannot put back the fill cell $name"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  close $handle

  # Fill the free sites of each dropped fill cell with the widest fill cells that fit
  set fills {}
  foreach name {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} {
    set master [[ord::get_db] findMaster $name]
    lappend fills [list [$master getWidth] $master]
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set added 0
  foreach entry $dropped {
    lassign $entry y low high orient
    for {set x $low} {$x < $high} {incr x $site} {
      if {[overlaps $rows $y $x [expr {$x + $site}]]} {
        continue
      }
      set end $x
      while {$end < $high && ![overlaps $rows $y $end [expr {$end + $site}]]} {
        incr end $site
      }
      while {$x < $end} {
        foreach fill $fills {
          lassign $fill width master
          if {$width <= $end - $x} {
            break
          }
        }
        incr added
        set inst [odb::dbInst_create $block $master ${prefix}_$added]
        if {$inst eq "NULL"} {
          error "cannot create the fill cell ${prefix}_$added"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict lappend rows $y [list $x [expr {$x + $width}]]
        dict set rows $y [lsort -integer -index 0 [dict get $rows $y]]
        incr x $width
      }
    }
  }
  say "put back $restored fill cells, dropped [llength $dropped] under new or grown cells, added $added in the sites left"
  check_placement -verbose
}

# Tell whether a span of a row overlaps a cell, from each row's spans sorted by their start
proc overlaps {rows y low high} {
  if {![dict exists $rows $y]} {
    return 0
  }
  set spans [dict get $rows $y]
  set index [lsearch -integer -index 0 -bisect $spans [expr {$high - 1}]]
  if {$index >= 0} {
    lassign [lindex $spans $index] start end
    if {$end > $low} {
      return 1
    }
  }
  return 0
}

# Read the start database and the edits, at the fast corner alone for the hold swaps
read_corners [expr {$step eq "hold_swap" ? "fast" : $repair_corners}]
read_db $::env(DCC_IN)
set_thread_count $::env(DCC_THREADS)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

if {$step eq "patch"} {
  set handle [open $::env(DCC_FAW_EDITS)]
  set edits [json::json2dict [read $handle]]
  close $handle
  say "[llength [dict get $edits cells]] cells to add, [llength [dict get $edits reconnect]] pins to reconnect, [llength [dict get $edits remove]] cells to remove"
  lassign [trace_chains $block] chain_of chain_lengths
  say "traced [dict size $chain_lengths] chains of [tcl::mathop::+ {*}[dict values $chain_lengths]] flops"

  # Create the new nets
  set nets 0
  foreach cell [dict get $edits cells] {
    foreach {pin name} [dict get $cell pins] {
      if {[$block findNet $name] eq "NULL"} {
        odb::dbNet_create $block $name
        incr nets
      }
    }
  }
  foreach edit [dict get $edits reconnect] {
    if {[$block findNet [dict get $edit net]] eq "NULL"} {
      error "reconnection to the unknown net [dict get $edit net]"
    }
  }
  say "created $nets nets"

  # Create the new cells, registers as scan flops
  set added {}
  foreach cell [dict get $edits cells] {
    set master_name [dict get $cell master]
    if {[dict get $cell kind] eq "register"} {
      if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
        error "no scan twin for the register master $master_name"
      }
      set master_name SDFHx${size}_ASAP7_75t_$flavour
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    if {$inst eq "NULL"} {
      error "cannot create [dict get $cell name]"
    }
    foreach {pin name} [dict get $cell pins] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$master_name has no pin $pin"
      }
      $iterm connect [$block findNet $name]
    }
    dict set added [$inst getName] $cell
  }
  say "created [dict size $added] cells"

  # Reconnect the changed inputs
  foreach edit [dict get $edits reconnect] {
    set inst [$block findInst [dict get $edit inst]]
    if {$inst eq "NULL"} {
      error "no cell [dict get $edit inst] to reconnect"
    }
    set iterm [$inst findITerm [dict get $edit pin]]
    $iterm disconnect
    $iterm connect [$block findNet [dict get $edit net]]
  }
  say "reconnected [llength [dict get $edits reconnect]] pins"

  # Remove the cells that lost every load, and the nets left without pins
  set removed_nets 0
  foreach name [dict get $edits remove] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no cell $name to remove"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load getInst] ne $inst && [lsearch -exact [dict get $edits remove] [[$load getInst] getName]] < 0} {
            error "removed cell $name still drives [[$load getInst] getName]"
          }
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr removed_nets
    }
  }
  say "removed [llength [dict get $edits remove]] cells and $removed_nets nets"

  # Place each new cell at the middle of the placed cells it connects to, repeated so that chains of new cells settle
  set position {}
  for {set round 0} {$round < 8} {incr round} {
    dict for {name cell} $added {
      set inst [$block findInst $name]
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set other_name [$neighbour getName]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $added $other_name]} {
            if {[dict exists $position $other_name]} {
              lassign [dict get $position $other_name] x y
              lappend xs $x
              lappend ys $y
            }
          } else {
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs]} {
        dict set position $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }

  # Hang each new register on the leaf of its nearest frozen register of the same clock, and stitch it into that register's chain
  set inserted {}
  set chain_added {}
  dict for {name cell} $added {
    if {[dict get $cell kind] ne "register"} {
      continue
    }
    if {![dict exists $position $name]} {
      error "new register $name connects to no placed cell"
    }
    lassign [dict get $position $name] x y
    set best ""
    set best_distance 0
    foreach neighbour_name [dict get $cell neighbours] {
      set neighbour [$block findInst $neighbour_name]
      if {$neighbour eq "NULL" || ![string match SDF* [[$neighbour getMaster] getName]] \
          || ![dict exists $chain_of $neighbour_name]} {
        continue
      }
      set scan_loads [lmap iterm [[[$neighbour findITerm QN] getNet] getITerms] {
        expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}
      }]
      if {[llength $scan_loads] != 1} {
        continue
      }
      lassign [$neighbour getLocation] nx ny
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $neighbour
        set best_distance $distance
        set best_load [lindex $scan_loads 0]
      }
    }
    if {$best eq ""} {
      error "no frozen register of $name's clock to stand beside"
    }
    set inst [$block findInst $name]
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    [$inst findITerm SI] connect [[$best findITerm QN] getNet]
    $best_load disconnect
    $best_load connect [[$inst findITerm QN] getNet]
    set chain [dict get $chain_of [$best getName]]
    dict set chain_of $name $chain
    dict incr chain_added $chain
    lappend inserted [list $name $chain [$best getName] [expr {$best_distance / double($dbu)}]]
    lassign [$best getLocation] bx by
    dict set position $name [list $bx $by]
  }

  # Write the chain report with the new lengths, and the list of new registers
  set record [open $::env(DCC_CHAINS) w]
  set start_report [open $::env(DCC_START_CHAINS)]
  foreach line [split [string trimright [read $start_report] \n] \n] {
    if {[regexp {^chain (\d+) length (\d+) (.*)$} $line -> chain length rest]} {
      set added_here [expr {[dict exists $chain_added $chain] ? [dict get $chain_added $chain] : 0}]
      if {$length != [dict get $chain_lengths $chain]} {
        error "chain $chain has [dict get $chain_lengths $chain] flops, the start report says $length"
      }
      set line "chain $chain length [expr {$length + $added_here}] $rest"
    }
    puts $record $line
  }
  close $start_report
  close $record
  set record [open $::env(DCC_REPORTS)/faw_new_registers.txt w]
  foreach entry $inserted {
    lassign $entry name chain after distance
    puts $record [format "register %s chain %d after %s, %.1f um from it" $name $chain $after $distance]
  }
  close $record
  say "stitched [llength $inserted] registers into [dict size $chain_added] chains"

  # Check the chains again
  lassign [trace_chains $block] traced_chains traced_lengths
  dict for {chain length} $traced_lengths {
    set expected [expr {[dict get $chain_lengths $chain] + ([dict exists $chain_added $chain] ? [dict get $chain_added $chain] : 0)}]
    if {$length != $expected} {
      error "chain $chain traces to $length flops, expected $expected"
    }
  }

  # Legalise the new cells with every start cell locked
  remove_fill $block $::env(DCC_FILLERS)

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} {
      lassign [dict get $position [$inst getName]] px py
      $inst setLocation $px $py
      $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moves {}
  dict for {name cell} $added {
    lassign [[$block findInst $name] getLocation] px py
    lassign [dict get $position $name] tx ty
    lappend moves [expr {(abs($px - $tx) + abs($py - $ty)) / double($dbu)}]
  }
  set moves [lsort -real $moves]
  say [format "placed %d new cells, median %.1f um and largest %.1f um from their targets" [llength $moves] \
    [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]
  restore_fill $block $::env(DCC_FILLERS) ECO_FILLER_PATCH
  global_connect

  # Clear the wires of every changed net
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(DCC_IN)
  set changed [changed_nets $block [[$start_db getChip] getBlock]]
  set cleared 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  say "[dict size $changed] nets changed, $cleared of them lost their wires"
  write_db $::env(DCC_OUT)
  exit
}

# Report the worst setup and hold slack and the setup TNS at each corner
proc report_corners {label} {
  foreach corner $::repair_corners {
    set scene [sta::find_scene $corner]
    say [format "%s, %s corner: setup %.1f ps (TNS %.3f ns), hold %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] / 1000.0}] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Repair one mode on the placed patch, every start cell locked
# The routed parasitics stand for every net the ECO has not changed, and each changed net takes the placement
# estimate. Reading a SPEF replaces the parasitics of every net, so the changed nets are estimated after it.
if {$step eq "repair"} {
  set mode $::env(DCC_MODE)
  set_wire_models
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use $hold_cells

  # Remove the fill before any parasitics are read, since the timer keeps a view of every cell
  set root [file rootname $::env(DCC_OUT)]
  remove_fill $block ${root}_fill.txt
  estimate_parasitics -placement

  # Copy the routed parasitics without the nets changed since the database that they were extracted from
  # A second round reads the ECO's own extraction, and every start cell stays locked in both.
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(DCC_START)
  set start_block [[$start_db getChip] getBlock]
  set spef_block $start_block
  if {[info exists ::env(DCC_SPEF_DB)] && $::env(DCC_SPEF_DB) ne $::env(DCC_START)} {
    set spef_db [odb::dbDatabase_create]
    odb::read_db $spef_db $::env(DCC_SPEF_DB)
    set spef_block [[$spef_db getChip] getBlock]
  }
  set changed [changed_nets $block $spef_block]
  set names [open ${root}_changed_nets.txt w]
  puts $names [join [dict keys $changed] \n]
  close $names
  set summary [exec python3 flow/spef_nets.py $::env(DCC_SPEF) ${root}_changed_nets.txt ${root}_start.spef 2>@ stderr]
  say $summary
  set ::clock_tree_built 1
  read_constraints [dict get $mode_constraints $mode]
  if {$mode eq "SHIFT"} {
    time_gated_registers
  } else {
    unset_case_analysis [get_ports scan_en]
  }
  foreach corner $repair_corners {
    read_spef -corner $corner ${root}_start.spef
  }
  file delete ${root}_start.spef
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
  say "$mode reads the routed parasitics of unchanged nets, $estimated changed nets take the estimate"
  report_corners "$mode before the repair"

  # Record every start cell's master and place
  set start_cells {}
  foreach inst [$start_block getInsts] {
    if {![is_physical $inst]} {
      dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  odb::dbDatabase_destroy $start_db

  # Repair slew, capacitance and setup in the functional modes, then hold
  if {$mode ne "SHIFT"} {
    repair_design_free $mode -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_last_gasp -skip_buffer_removal -skip_pin_swap -verbose
  }
  repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal -skip_pin_swap -verbose
  repair_scan_hold $eco_hold_margin {}

  # Keep a start cell's new size only where its outline overlaps no other start cell, else give it its old master
  # A threshold swap keeps the outline and the pins, so it always stands. No start cell moves.
  set boxes {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  set swapped 0
  set resized 0
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      continue
    }
    set old [[ord::get_db] findMaster [lindex [dict get $start_cells $name] 0]]
    set new [$inst getMaster]
    if {$old eq $new} {
      continue
    }
    if {[$old getWidth] == [$new getWidth] && [pin_shapes $old] eq [pin_shapes $new]} {
      incr swapped
      continue
    }
    set box [$inst getBBox]
    set clear 1
    foreach span [dict get $boxes [$box yMin]] {
      lassign $span low high other
      if {$other ne $name && $low < [$box xMax] && $high > [$box xMin]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      incr resized
    } else {
      $inst swapMaster $old
      incr reverted
    }
  }
  say "$mode swapped $swapped start cells to another threshold, resized $resized in place, gave $reverted back their old size"

  # Legalise only the new cells, every start cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst $locked {
    if {[lrange [dict get $start_cells [$inst getName]] 1 2] ne [$inst getLocation]} {
      incr moved
    }
  }
  if {$moved} {
    error "$moved start cells moved"
  }
  restore_fill $block ${root}_fill.txt ECO_FILLER_[file tail $root]
  global_connect
  report_corners "$mode after the repair"
  set added [expr {[llength [lmap inst [$block getInsts] {expr {[is_physical $inst] ? [continue] : 1}}]] - [dict size $start_cells]}]
  say "$mode: [expr {$added}] cells more than the start database"
  write_db $::env(DCC_OUT)
  exit
}

# Mend a last setup miss on the routed database by threshold swaps alone
# A swap keeps the cell's outline and pins, so every wire stands and no cell moves.
if {$step eq "swap"} {
  set_wire_models
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints [dict get $mode_constraints FUNC_HI]
  unset_case_analysis [get_ports scan_en]
  foreach corner $repair_corners {
    read_spef -corner $corner $::env(DCC_SPEF)
  }
  report_corners "FUNC_HI before the swaps"
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # Load global routes for the router's database callbacks, which crash on a swap in a session without them (signal 11
  # in GlobalRouter::addDirtyNet), as in the timing ECO
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 30 -allow_congestion
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(DCC_SWAP_MARGIN) -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose
  set swaps {}
  foreach inst [$block getInsts] {
    set old [[ord::get_db] findMaster [dict get $before [$inst getName]]]
    if {$old ne [$inst getMaster]} {
      if {[$old getWidth] != [[$inst getMaster] getWidth] || [pin_shapes $old] ne [pin_shapes [$inst getMaster]]} {
        error "[$inst getName] changed its outline from [$old getName] to [[$inst getMaster] getName]"
      }
      dict set swaps [$inst getName] [[$inst getMaster] getName]
    }
  }
  say "swapped [dict size $swaps] cells to another threshold"
  report_corners "FUNC_HI after the swaps"

  # Write the swaps into a fresh copy of the routed database
  # This session's database lost the wires of every net on a swapped cell (run E12: 32 nets, each an open in sign-off's
  # LVS), so it is not written. A plain master swap in a database with no router or resizer attached keeps them.
  set target [odb::dbDatabase_create]
  odb::read_db $target $::env(DCC_IN)
  set target_block [[$target getChip] getBlock]
  dict for {name master} $swaps {
    [$target_block findInst $name] swapMaster [$target findMaster $master]
  }
  check_wired $target_block
  odb::write_db $target $::env(DCC_OUT)
  exit
}

# Mend each hold miss at the fast corner by a slower threshold for its launching register
# The session loads the fast corner alone, since with both corners loaded the clock latencies mix and hold read 8 ps
# better than a session of one corner (run E12). The scan inputs are timed with the scan enable free, as in shift.
# Setup is timed again in every mode afterwards, one corner a session.
if {$step eq "hold_swap"} {
  set_wire_models
  set ::clock_tree_built 1
  read_constraints [dict get $mode_constraints FUNC_HI]
  unset_case_analysis [get_ports scan_en]
  read_spef -corner fast $::env(DCC_SPEF)
  set slower {_SL _L _L _R}
  set mended 0
  foreach path [find_timing_paths -path_delay min -slack_max $::env(DCC_SWAP_HOLD_MARGIN) -group_path_count 100 \
      -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    set old [$inst getMaster]
    set new [[ord::get_db] findMaster [string map $slower [$old getName]]]
    if {$new eq "NULL" || $new eq $old || [$new getWidth] != [$old getWidth] || [pin_shapes $new] ne [pin_shapes $old]} {
      say [format "no slower twin for %s (%s), hold %.1f ps" $name [$old getName] [get_property $path slack]]
      continue
    }
    $inst swapMaster $new
    say [format "gave %s %s for a hold slack of %.1f ps" $name [$new getName] [get_property $path slack]]
    incr mended
  }
  say "mended $mended hold misses by a slower threshold"
  say [format "worst hold at the fast corner now %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  check_wired $block
  write_db $::env(DCC_OUT)
  exit
}

# List the nets that the route must route: every net whose pins changed since the start database
if {$step eq "nets"} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(DCC_START)
  set changed [changed_nets $block [[$start_db getChip] getBlock]]
  set names [lmap name [dict keys $changed] {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]
  set handle [open $::env(DCC_OUT) w]
  puts $handle [join [lsort $names] \n]
  close $handle
  say "[llength $names] nets to route, [expr {[dict size $changed] - [llength $names]}] start nets gone"

  # List the cells that the start database lacks, for the ECO's picture
  set start_block [[$start_db getChip] getBlock]
  set added [lmap inst [$block getInsts] {
    expr {![is_physical $inst] && [$start_block findInst [$inst getName]] eq "NULL" ? [$inst getName] : [continue]}
  }]
  set handle [open [file rootname $::env(DCC_OUT)]_cells.txt w]
  puts $handle [join [lsort $added] \n]
  close $handle
  say "[llength $added] cells that the start database lacks"

  # List the cells whose shapes are new where they stand, for the route to clear the held wires over them
  set drawn [lmap inst [$block getInsts] {
    expr {![is_physical $inst] && ![same_geometry $inst [$start_block findInst [$inst getName]]] ? [$inst getName] : [continue]}
  }]
  set handle [open [file rootname $::env(DCC_OUT)]_drawn.txt w]
  puts $handle [join [lsort $drawn] \n]
  close $handle
  say "[llength $drawn] cells new or changed in shape where they stand"
  exit
}

error "unknown step $step"
