# Floorplan and scan check

source flow/settings.tcl

# Take the placed database and the floorplan record
set database build/dcc/5_place.odb
set record build/dcc/reports/floorplan.txt
if {[info exists ::env(DCC_CHECK_DB)]} {
  set database $::env(DCC_CHECK_DB)
}
if {[info exists ::env(DCC_CHECK_RECORD)]} {
  set record $::env(DCC_CHECK_RECORD)
}
foreach file [list $database $record] {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}
puts "Checking $database against flow/settings.tcl and $record"
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0

# Report one check and count a miss
proc verdict {name passed detail} {
  global misses
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr misses
  }
}

# Read the synthesised areas from the floorplan record
set facts {}
set in [open $record]
foreach line [split [read $in] \n] {
  if {[llength $line] >= 2} {
    dict set facts [lindex $line 0] [lrange $line 1 end]
  }
}
close $in
foreach key {cell_area_um2 macro_area_um2} {
  if {![dict exists $facts $key]} {
    puts "FAIL input: $record has no $key"
    exit 1
  }
}

# Check the outline's aspect and orientation
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
verdict aspect [expr {abs($width / $height - $core_aspect) <= 0.01 * $core_aspect}] \
  [format "core %.3f x %.3f um, %.3f to 1 against %.1f" $width $height [expr {$width / $height}] $core_aspect]
verdict long_edges [expr {$width > $height}] "long edges [expr {$width > $height ? {north and south} : {east and west}}]"

# Check the keep-out's box against its share of the core
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages $blockage
  }
}
verdict keepout_present [expr {[llength $blockages] == 1}] "[llength $blockages] hard placement blockages"
if {[llength $blockages] != 1} {
  puts "Checked with $misses misses"
  exit 1
}
set blockage [lindex $blockages 0]
set box [$blockage getBBox]
set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set expected [list \
  [expr {[$core xMin] + [lindex $keepout_x 0] * [$core dx]}] [expr {[$core yMin] + [lindex $keepout_y 0] * [$core dy]}] \
  [expr {[$core xMin] + [lindex $keepout_x 1] * [$core dx]}] [expr {[$core yMin] + [lindex $keepout_y 1] * [$core dy]}]]
set worst 0.0
foreach have $keepout want $expected {
  set worst [expr {max($worst, abs($have - $want) / double($dbu))}]
}
verdict keepout_box [expr {$worst <= 0.3}] [format "%s um, %.3f um from the settings' fractions" \
  [lmap value $keepout {format %.3f [expr {$value / double($dbu)}]}] $worst]

# Tell whether a box overlaps the keep-out
proc inside_keepout {box} {
  global keepout
  lassign $keepout x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Check that no cell, macro, row or pin lies in the keep-out
set intruders {}
foreach inst [$block getInsts] {
  if {[inside_keepout [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
verdict keepout_cells [expr {![llength $intruders]}] "[llength $intruders] cells or macros inside [lrange $intruders 0 4]"
set rows {}
foreach row [$block getRows] {
  if {[inside_keepout [$row getBBox]]} {
    lappend rows [$row getName]
  }
}
verdict keepout_rows [expr {![llength $rows]}] "[llength $rows] rows inside"
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[inside_keepout $pin_box]} {
        lappend pins [$bterm getName]
      }
    }
  }
}
verdict keepout_pins [expr {![llength $pins]}] "[llength $pins] signal pins inside [lrange $pins 0 4]"

# Check the outline against the starting utilisation at RTL freeze
# The outline is fixed at freeze, so later RTL changes move today's figure and only the freeze's is held.
set free [expr {($width * $height) - [$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
set used [expr {[lindex [dict get $facts cell_area_um2] 0] + [lindex [dict get $facts macro_area_um2] 0]}]
set start [expr {$used / $free}]
set frozen_start [expr {$freeze_used_area / $free}]
verdict start_utilisation [expr {abs($frozen_start - $start_utilisation) <= 0.01}] \
  [format "%.1f%% at freeze (%.1f um2 of %.1f um2) against %.1f%%, %.1f%% now (%.1f um2)" [expr {100 * $frozen_start}] \
     $freeze_used_area $free [expr {100 * $start_utilisation}] [expr {100 * $start}] $used]

# Check the macros' masters, orientations and places
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros of [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]"
set turned {}
set loose {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose [$inst getName]
  }
}
verdict macro_orientation [expr {![llength $turned]}] "[llength $turned] macros rotated [join $turned {, }]"
verdict macro_fixed [expr {![llength $loose]}] "[llength $loose] macros free to move"

# Check that at every height of the middle band at least half of the core east of the keep-out is free of macros
# and their halos, so that cells and M1 to M4 keep a way through
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set east_width [expr {[$core xMax] - $keepout_x1}]
set narrowest 1.0
set narrowest_y 0
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
for {set y $keepout_y0} {$y < $keepout_y1} {incr y $row_height} {
  set closed 0
  foreach inst $macros {
    set macro_box [$inst getBBox]
    if {[$macro_box yMin] - $halo <= $y && $y < [$macro_box yMax] + $halo && [$macro_box xMax] > $keepout_x1} {
      incr closed [expr {[$macro_box getDX] + 2 * $halo}]
    }
  }
  set open [expr {1.0 - $closed / double($east_width)}]
  if {$open < $narrowest} {
    set narrowest $open
    set narrowest_y $y
  }
}
verdict middle_band_open [expr {$narrowest >= 0.5}] [format "at least %.0f%% of the core east of the keep-out open, narrowest at y %.3f um" \
  [expr {100 * $narrowest}] [expr {$narrowest_y / double($dbu)}]]

# Classify a pin by the die edge it stands on
set die [$block getDieArea]
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

# Check each interface's side of the die
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set sides {
  {dfi_* south all}
  {l3_req_* north west}
  {l3_rsp_* north east}
  {ck_fab north centre}
  {ck_ctl_* west southwest}
  {ring_* west all}
  {ck_ring west all}
  {ck_scan west all}
  {rst_* west all}
  {test_mode west all}
  {scan_* west all}
}
foreach side $sides {
  lassign $side pattern edge part
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set right [expr {[pin_edge $bterm] eq $edge}]
    switch $part {
      west { set right [expr {$right && $x < $middle}] }
      east { set right [expr {$right && $x > $middle}] }
      centre { set right [expr {$right && abs($x - $middle) <= 5 * $dbu}] }
      southwest { set right [expr {$right && $y - [$die yMin] <= 10 * $dbu}] }
    }
    if {!$right} {
      lappend wrong $name
    }
  }
  verdict "pins $pattern" [expr {$count > 0 && ![llength $wrong]}] "$count pins on the $edge edge ($part), [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

# Check that the DFI byte lanes run in order from west to east
set previous -1
set disorder 0
for {set lane 0} {$lane < 64} {incr lane} {
  set box [[$block findBTerm "dfi_wrdata_mask\[$lane\]"] getBBox]
  if {[$box xMin] <= $previous} {
    incr disorder
  }
  set previous [$box xMin]
}
verdict dfi_lane_order [expr {!$disorder}] "$disorder byte lanes out of order"

# Check the routing layers: signals from M1 to M7, M8 and M9 for supply only
set top [[ord::get_db_tech] findLayer M7]
set bottom [[ord::get_db_tech] findLayer M1]
set low [[ord::get_db_tech] findLayer [lindex $signal_layers 0]]
set high [[ord::get_db_tech] findLayer [lindex $signal_layers 1]]
verdict signal_layers [expr {[$low getRoutingLevel] >= [$bottom getRoutingLevel] && [$high getRoutingLevel] == [$top getRoutingLevel]}] \
  "signals on [join $signal_layers { to }]"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict signal_pins [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above M7"
set supply_top {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set supply_top [[$wire getTechLayer] getName] 1
      }
    }
  }
}
verdict supply_layers [expr {[dict exists $supply_top M8] && [dict exists $supply_top M9]}] "supply wires on [lsort [dict keys $supply_top]]"

# Check that no supply wire or via on M1 to M3 lies over a register file, whose obstruction covers those layers
set crossing 0
set crossed {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$wire getTechLayer] getName]]
      }
      if {[lsearch -regexp $layers {^M[123]$}] < 0} {
        continue
      }
      set over 0
      foreach macro $macros {
        set box [$macro getBBox]
        if {[$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax] && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
          set over 1
          dict set crossed [$macro getName] 1
        }
      }
      incr crossing $over
    }
  }
}
verdict supply_off_macros [expr {$crossing == 0}] "$crossing supply wires and vias on M1 to M3 over [dict size $crossed] register files"

# Find the scan inputs and ports that a net reaches, through the buffers and inverters that repair inserts
proc scan_loads {net} {
  set loads {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend waiting $out
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

# Follow each scan chain from scan_in to scan_out
set chained {}
set chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set latches 0
  set ending ""
  set synchronisers 0
  set forks 0
  while {$net ne "NULL" && $length <= 100000} {
    set steps {}
    foreach load [scan_loads $net] {
      if {[$load getObjectType] == $odb::dbInstObj} {
        lappend steps $load
      } elseif {[$load getName] eq "scan_out\[$chain\]"} {
        set ending [$load getName]
      }
    }
    if {[llength $steps] > 1} {
      incr forks
    }
    if {![llength $steps] || $ending ne ""} {
      break
    }
    set next [lindex $steps 0]
    if {[string match scan_lockup_* [$next getName]]} {
      incr latches
      set net [[$next findITerm Q] getNet]
    } else {
      incr length
      dict set chained [$next getName] $chain
      if {[string match *first_stage* [$next getName]]} {
        incr synchronisers
      }
      set net [[$next findITerm QN] getNet]
    }
  }
  set whole [expr {$ending ne "" && $length > 0 && !$synchronisers && !$forks}]
  if {$whole} {
    incr chains
  }
  verdict "scan_chain $chain" $whole \
    "$length flops and $latches lockup latches to [expr {$ending eq {} ? {no scan_out} : $ending}], $synchronisers synchroniser stages, $forks forks"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
verdict scan_chains [expr {$chains == $scan_chains && [dict size $chained] == $scan_flops}] \
  "$chains of $scan_chains chains whole, [dict size $chained] of $scan_flops scan flops on them"

puts "Checked with $misses misses"
if {$misses} {
  exit 1
}
