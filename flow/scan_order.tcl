# Scan chain order along the clock tree

# Chains are stitched after global placement from a serpentine order that knows nothing of the tree, so that neighbours
# on a chain often hang on different leaves, and where the capturing leaf comes later than the launching one the shift
# path needs delay for hold. Each chain keeps its flops, its length and its lockup latches. Within each run of flops on
# one clock root, the flops are taken leaf by leaf: the leaves pass in falling order of arrival, in bands of
# scan_arrival_band, and in each band by the nearest next leaf. A capturing flop then never waits for its clock much
# longer than its launching flop did. The first run of a chain starts at the leaf of the flop nearest scan_in, and the last
# run ends at the leaf of the flop nearest scan_out.

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc scan_location {inst} {
  global scan_locations
  if {![info exists scan_locations($inst)]} {
    set box [$inst getBBox]
    set scan_locations($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $scan_locations($inst)
}

proc scan_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Find the next chain element on a net, through buffers
proc scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* $master] && $pin eq "SI") || ([regexp {^D[HL]L} $master] && $pin eq "D") \
        || ([string match scan_out_*_buffer [$inst getName]] && $pin eq "A")} {
      lappend found $iterm
    } elseif {[string match BUF* $master]} {
      lappend found {*}[scan_next [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc scan_nearest {flops point} {
  set best ""
  set best_distance inf
  foreach flop $flops {
    set distance [scan_distance $point [scan_location $flop]]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# Take a set of flops nearest next from a point
proc scan_walk {flops start} {
  set order {}
  set here $start
  while {[llength $flops]} {
    set flop [scan_nearest $flops $here]
    lappend order $flop
    set here [scan_location $flop]
    set flops [lsearch -all -inline -not -exact $flops $flop]
  }
  return $order
}

# Read each flop's clock arrival once, before any stitch changes, since a query after an edit times the design again
proc scan_arrival {flop} {
  global scan_arrivals
  if {![info exists scan_arrivals($flop)]} {
    set arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
    set scan_arrivals($flop) [expr {abs($arrival) < 1e6 ? $arrival : ""}]
  }
  return $scan_arrivals($flop)
}

# Order one run of flops on a clock root from an entry point, ending near an exit point when one is given
proc scan_order_run {flops entry exit} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set arrivals {}
  dict for {leaf members} $leaves {
    set values [lmap flop $members {expr {[set value [scan_arrival $flop]] eq "" ? [continue] : $value}}]
    dict set arrivals $leaf [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
  }

  # Find the first and last leaves
  set first [[[scan_nearest $flops $entry] findITerm CLK] getNet]
  set last ""
  if {$exit ne ""} {
    set last [[[scan_nearest $flops $exit] findITerm CLK] getNet]
    if {$last eq $first} {
      set last ""
    }
  }

  # Band the other leaves by arrival, latest band first
  set bands {}
  dict for {leaf arrival} $arrivals {
    if {$leaf ne $first && $leaf ne $last} {
      dict lappend bands [expr {int(floor($arrival / $::scan_arrival_band))}] $leaf
    }
  }
  set leaf_order [list $first]
  set here [scan_location [lindex [scan_walk [dict get $leaves $first] $entry] end]]
  foreach band [lsort -integer -decreasing [dict keys $bands]] {
    set pending [dict get $bands $band]
    while {[llength $pending]} {
      set candidates {}
      foreach leaf $pending {
        lappend candidates {*}[dict get $leaves $leaf]
      }
      set leaf [[[scan_nearest $candidates $here] findITerm CLK] getNet]
      lappend leaf_order $leaf
      set here [scan_location [lindex [scan_walk [dict get $leaves $leaf] $here] end]]
      set pending [lsearch -all -inline -not -exact $pending $leaf]
    }
  }
  if {$last ne ""} {
    lappend leaf_order $last
  }

  # Walk each leaf from the previous flop, the last one backwards from the exit
  set order {}
  set here $entry
  foreach leaf $leaf_order {
    if {$leaf eq $last} {
      set walked [lreverse [scan_walk [dict get $leaves $leaf] $exit]]
    } else {
      set walked [scan_walk [dict get $leaves $leaf] $here]
    }
    lappend order {*}$walked
    set here [scan_location [lindex $walked end]]
  }
  return $order
}

# Sum the stitch lengths of an order and count the leaf changes whose capture comes later than its launch
proc scan_measure {elements start end} {
  set length 0
  set changes 0
  set late 0
  set here $start
  set previous ""
  foreach element $elements {
    set length [expr {$length + [scan_distance $here [scan_location $element]]}]
    set here [scan_location $element]
    if {[string match SDF* [[$element getMaster] getName]]} {
      if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$element findITerm CLK] getNet]} {
        incr changes
        set launch [scan_arrival $previous]
        set capture [scan_arrival $element]
        if {$launch ne "" && $capture ne "" && $capture - $launch > $::scan_arrival_band} {
          incr late
        }
      }
      set previous $element
    } else {
      set previous ""
    }
  }
  set length [expr {$length + [scan_distance $here $end]}]
  list $length $changes $late
}

# Trace, order and stitch each chain again
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    scan_arrival $inst
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set instances [llength [$block getInsts]]
set record [open $::env(DCC_REPORTS)/scan_order.txt w]
puts $record [format "%-6s %7s %8s %12s %12s %8s %8s %10s %10s" chain flops latches "before um" "after um" changes "late" "start um" "end um"]
set totals {0 0 0 0}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_buffer [$block findInst scan_in_${chain}_buffer]
  set out_buffer [$block findInst scan_out_${chain}_buffer]
  set feed [[$in_buffer findITerm Y] getNet]
  set elements {}
  set scan_inputs {}
  set net $feed
  while {1} {
    set loads [scan_next $net]
    if {[llength $loads] != 1} {
      error "chain $chain breaks at net [$net getName] with [llength $loads] next elements"
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    if {$inst eq $out_buffer} {
      lappend scan_inputs $iterm
      break
    }
    lappend elements $inst
    lappend scan_inputs $iterm
    set net [[$inst findITerm [expr {[string match SDF* [[$inst getMaster] getName]] ? "QN" : "Q"}]] getNet]
    if {[llength $elements] > $instances} {
      error "chain $chain loops"
    }
  }
  set start [scan_location $in_buffer]
  set end [scan_location $out_buffer]
  lassign [scan_measure $elements $start $end] length_before

  # Split the chain at its lockup latches
  set runs {}
  set run {}
  set latches {}
  foreach inst $elements {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend run $inst
    } else {
      lappend runs $run
      lappend latches $inst
      set run {}
    }
  }
  lappend runs $run

  # Order each run, the last one ending near scan_out
  set ordered {}
  set entry $start
  set index 0
  foreach run $runs {
    set exit [expr {$index == [llength $runs] - 1 ? $end : ""}]
    set order [scan_order_run $run $entry $exit]
    lappend ordered {*}$order
    if {$index < [llength $latches]} {
      set latch [lindex $latches $index]
      set last [lindex $order end]
      [$latch findITerm CLK] disconnect
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      $latch setLocation {*}[$last getLocation]
      unset -nocomplain scan_locations($latch)
      $latch setPlacementStatus PLACED
      lappend ordered $latch
      set entry [scan_location $last]
    }
    incr index
  }

  # Stitch the new order from the chain's own nets
  foreach iterm $scan_inputs {
    $iterm disconnect
  }
  set net $feed
  foreach inst $ordered {
    set flop [string match SDF* [[$inst getMaster] getName]]
    [$inst findITerm [expr {$flop ? "SI" : "D"}]] connect $net
    set output [$inst findITerm [expr {$flop ? "QN" : "Q"}]]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_net_[$inst getId]]
      $output connect $net
    }
  }
  [$out_buffer findITerm A] connect $net

  lassign [scan_measure $elements $start $end] - changes_before late_before
  lassign [scan_measure $ordered $start $end] length_after changes late
  set flops [expr {[llength $ordered] - [llength $latches]}]
  puts $record [format "%-6d %7d %8d %12.1f %12.1f %8d %8d %10.1f %10.1f" $chain $flops [llength $latches] \
    [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}] $changes $late \
    [expr {[scan_distance $start [scan_location [lindex $ordered 0]]] / double($dbu)}] \
    [expr {[scan_distance $end [scan_location [lindex $ordered end]]] / double($dbu)}]]
  puts [format "Chain %d: %d flops, stitches %.1f um to %.1f um, leaf changes %d to %d, late captures %d to %d" $chain $flops \
    [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}] $changes_before $changes $late_before $late]
  set totals [lmap total $totals value [list $length_before $length_after $late_before $late] {expr {$total + $value}}]
}

# Remove the buffers that fed only scan inputs before
set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
}
lassign $totals before after late_before late
puts $record [format "total stitches %.1f um before, %.1f um after; late captures %d before, %d after; buffers removed %d" \
  [expr {$before / double($dbu)}] [expr {$after / double($dbu)}] $late_before $late $removed]
close $record
puts [exec cat $::env(DCC_REPORTS)/scan_order.txt]
