# Hand-off LEF check

# Read the final database and the abstract beside it
foreach variable {DCC_IN DCC_LEF} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL input: $variable does not name a file"
    exit 1
  }
}
puts "Checking $::env(DCC_LEF) against $::env(DCC_IN)"
read_db $::env(DCC_IN)
read_lef -library $::env(DCC_LEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  puts "FAIL input: $::env(DCC_LEF) has no macro [$block getName]"
  exit 1
}
set misses 0

# Name the first few of a list
proc some {items} {
  expr {[llength $items] ? " ([join [lrange $items 0 4] {, }])" : ""}
}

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

# Check the outline
set die [$block getDieArea]
verdict outline [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  [format "macro %.3f x %.3f um, die %.3f x %.3f um" [expr {[$master getWidth] / double($dbu)}] \
  [expr {[$master getHeight] / double($dbu)}] [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# Check that every port is a pin of the same direction, and no pin more
set missing {}
set turned {}
foreach bterm [$block getBTerms] {
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL"} {
    lappend missing [$bterm getName]
  } elseif {[$mterm getIoType] ne [$bterm getIoType]} {
    lappend turned "[$bterm getName] [$mterm getIoType] for [$bterm getIoType]"
  }
}
set extra {}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend extra [$mterm getName]
  }
}
verdict ports [expr {![llength $missing] && ![llength $extra]}] \
  "[llength [$block getBTerms]] ports, [llength $missing] without a pin[some $missing], [llength $extra] pins without a port[some $extra]"
verdict directions [expr {![llength $turned]}] "[llength $turned] pins of another direction[some $turned]"

# Collect each pin's shapes in die coordinates
set shapes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] [expr {[$box xMin] + [$die xMin]}] \
        [expr {[$box yMin] + [$die yMin]}] [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}]]
    }
  }
}

# Tell the die edge that a pin's shapes touch
proc pin_edge {name} {
  global shapes die
  set edges {}
  foreach shape [dict get $shapes $name] {
    lassign $shape layer x0 y0 x1 y1
    if {$y0 == [$die yMin]} { lappend edges south }
    if {$y1 == [$die yMax]} { lappend edges north }
    if {$x0 == [$die xMin]} { lappend edges west }
    if {$x1 == [$die xMax]} { lappend edges east }
  }
  return [lsort -unique $edges]
}

# Check each signal pin's edge: DFI south, L3 and the fabric clock north, the rest west
# The PHY clocks must also be the two lowest pins of the west edge, at the southwest corner.
set signals {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND} && [dict exists $shapes [$mterm getName]]} {
    lappend signals [$mterm getName]
  }
}
set wrong {}
set west {}
foreach name $signals {
  set edge west
  if {[string match dfi_* $name]} {
    set edge south
  } elseif {[string match l3_* $name] || $name eq "ck_fab"} {
    set edge north
  }
  if {[pin_edge $name] ne $edge} {
    lappend wrong "$name on [expr {[llength [pin_edge $name]] ? [join [pin_edge $name] { and }] : {no edge}}]"
  }
  if {$edge eq "west"} {
    lappend west [list [lindex [dict get $shapes $name] 0 2] $name]
  }
}
verdict pin_edges [expr {![llength $wrong]}] "[llength $signals] signal pins, [llength $wrong] off their edge[some $wrong]"
set lowest [lsort [lmap entry [lrange [lsort -integer -index 0 $west] 0 1] {lindex $entry 1}]]
verdict phy_clocks [expr {$lowest eq {ck_ctl_hi ck_ctl_lo}}] "lowest west pins [join $lowest {, }]"

# Find the keep-out, the hard blockage whose area holds no row
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    continue
  }
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      incr rows
    }
  }
  if {!$rows} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
verdict keepout_found [expr {[llength $keepouts] == 1}] "[llength $keepouts] hard blockages without rows"

# Check that no signal pin lies in it
# The supply straps on M9 cross it by design and are left out.
set inside {}
foreach keepout $keepouts {
  lassign $keepout kx0 ky0 kx1 ky1
  foreach name $signals {
    foreach shape [dict get $shapes $name] {
      lassign $shape layer x0 y0 x1 y1
      if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
        lappend inside $name
      }
    }
  }
}
verdict keepout_pins [expr {[llength $keepouts] == 1 && ![llength $inside]}] "[llength $inside] signal pins inside[some $inside]"

# Check the pin layers: signals on M1 to M7, supplies on M9
set lowest_level [[$tech findLayer M1] getRoutingLevel]
set highest_level [[$tech findLayer M7] getRoutingLevel]
set high {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  if {![dict exists $shapes [$mterm getName]]} {
    continue
  }
  foreach shape [dict get $shapes [$mterm getName]] {
    set layer [lindex $shape 0]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supply_layers "[$mterm getName] $layer" 1
    } elseif {[[$tech findLayer $layer] getRoutingLevel] < $lowest_level || [[$tech findLayer $layer] getRoutingLevel] > $highest_level} {
      lappend high "[$mterm getName] $layer"
    }
  }
}
verdict signal_layers [expr {![llength $high]}] "[llength $high] signal pin shapes outside M1 to M7[some $high]"
set supplies [lsort [dict keys $supply_layers]]
verdict supply_layers [expr {[llength $supplies] == 2 && [lsort -unique [lmap entry $supplies {lindex $entry 1}]] eq "M9"}] \
  "supply pins on [join $supplies {, }]"

# Collect the routing layers that the block uses, supply wires first
set used {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set used [[$wire getTechLayer] getName] 1
      }
    }
  }
}

# Add the layers of the signal wires, until every routing layer has been seen
set routing [lmap layer [$tech getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[llength [dict keys $used]] == [llength $routing]} {
    break
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      dict set used [[$decoder getLayer] getName] 1
    }
  }
}

# Check that the abstract obstructs each of them
set obstructed {}
foreach box [$master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] 1
}
set open {}
foreach layer $routing {
  if {[dict exists $used $layer] && ![dict exists $obstructed $layer]} {
    lappend open $layer
  }
}
verdict obstructions [expr {[dict size $used] && ![llength $open]}] \
  "block uses [join [lsort [dict keys $used]] { }], [llength $open] of them unobstructed[some $open]"

puts "Checked with $misses misses"
if {$misses} {
  exit 1
}
