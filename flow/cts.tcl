# Clock trees of dcc

source flow/common.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_common.tcl

# Read the placement and the functional constraints at 850 MHz
read_corners slow
read_db $::env(DCC_IN)
read_constraints [dict get $mode_constraints FUNC_HI]
set_wire_models
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(DCC_THREADS)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Move each clock mux beside its clock pin
# Placement pulls the muxes towards their loads, which puts the pin-to-mux wire inside the insertion budget.
set mux_insts {}
dict for {port patterns} $mux_cells {
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  set margin [expr {round(1.0 * $dbu)}]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  set moved 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $inst setLocation $x $y
        lappend mux_insts $inst
        incr moved
        break
      }
    }
  }
  if {$moved == 0} {
    error "no cell matches the mux of $port"
  }
  puts [format "Moved %d cells of the %s mux to %.2f %.2f um" $moved $port [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
detailed_placement

# Hold the muxes in place
# The tree builder otherwise moves every clock gate, the muxes among them, to the middle of its loads.
foreach inst $mux_insts {
  $inst setPlacementStatus FIRM
}

# Take the register files' clock pins off their nets
# The builder would put the macros on a tree of their own, clocked apart from the registers, so they join the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port [get_lib_pins $master/*] {
    if {![get_property $port is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_name $port]]
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# Build every tree from its mux or port, gated and free branches balanced together
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -sink_clustering_buffer $cts_leaf_buffer -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets

# Collect the buffers that a tree net drives, and the buffers below them, not past a clock gate
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lappend found $inst
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} {
      lappend found {*}[tree_buffers $out]
    }
  }
  return $found
}

# Drive the mux's own registers and clock gates from one buffer at each PHY clock pin
# They stand within a few microns of the pins, so the builder's buffers there only add insertion to ck_ctl. One strong
# buffer at the pin keeps the port off the registers' clock pins.
foreach port {ck_ctl_hi ck_ctl_lo} {
  set names [lmap buffer [tree_buffers [[$block findBTerm $port] getNet]] {$buffer getName}]
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  set buffer [insert_buffer -net $port -buffer_cell $port_clock_buffer -buffer_name ${port}_buffer \
    -net_name ${port}_buffered -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  set output [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
  $output setSigType CLOCK
  puts "Replaced [llength $names] tree buffers on $port by [get_full_name $buffer], driving [$output getName]"
}

# Rebuild the trunk from each mux to the top of its tree
# The builder leaves one long wire from a mux at the edge to the middle of its sinks, and its wire repair buffers that
# wire for slew only. Strong buffers at even steps along it cut the insertion.
foreach mux $trunk_drivers {
  set index [lsearch $trunk_drivers $mux]
  set driver [[$block findInst $mux] findITerm Y]
  set net [$driver getNet]
  set wires {}
  while {[llength [$net getITerms]] == 2} {
    set load [lsearch -inline -not -exact [$net getITerms] $driver]
    if {![string match wire* [[$load getInst] getName]]} {
      break
    }
    lappend wires [[$load getInst] getName]
    set driver [[$load getInst] findITerm Y]
    set net [$driver getNet]
  }
  if {[llength $wires]} {
    remove_buffers {*}$wires
  }
  set net [[[$block findInst $mux] findITerm Y] getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] [[$block findInst $mux] findITerm Y]]
  lassign [[$block findInst $mux] getLocation] x0 y0
  set x1 0
  set y1 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    set x1 [expr {$x1 + $x / double([llength $loads])}]
    set y1 [expr {$y1 + $y / double([llength $loads])}]
  }
  set steps [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / ($trunk_spacing * $dbu))}]
  foreach load $loads {
    $load disconnect
  }
  for {set step 0} {$step < $steps} {incr step} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] clock_trunk_${index}_$step]
    $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $step / $steps)}] [expr {round($y0 + ($y1 - $y0) * $step / $steps)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_trunk_${index}_${step}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach load $loads {
    $load connect $net
  }
  puts [format "Trunk of %s: %d wire buffers replaced by %d %s over %.0f um" $mux [llength $wires] $steps $trunk_buffer \
    [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]]
}

# Take out the register tree's own root where a trunk drives it
# The builder gives the registers of a clock a root buffer of their own, which drives only the top of their tree. Behind
# a trunk buffer it is a stage with no branch, and on ck_ctl it held the latest registers 20 ps back (run B7).
set roots {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_regs_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {[llength [[$output getNet] getITerms]] == 2 && $driver ne "NULL" && [string match clock_trunk_* [[$driver getInst] getName]]} {
    lappend roots [$inst getName]
  }
}
if {[llength $roots]} {
  remove_buffers {*}$roots
}
puts "Removed [llength $roots] register roots behind trunks: [join $roots { }]"

# Buffer the scan clock from its port to each clock mux
# Only shift clocks ck_scan, so no tree is built for it, and the wire from the west port to the north muxes would break
# the slew limit. A strong buffer drives each step of the way.
set scan_port_buffer [[lindex [[[$block findBTerm ck_scan] getNet] getITerms] 0] getInst]
$scan_port_buffer swapMaster [[ord::get_db] findMaster $port_clock_buffer]
set scan_driver [$scan_port_buffer findITerm Y]
[$scan_driver getNet] setSigType CLOCK
lassign [$scan_driver getAvgXY] found driver_x driver_y
set inserted 0
foreach load [lsearch -all -inline -not -exact [[$scan_driver getNet] getITerms] $scan_driver] {
  lassign [$load getAvgXY] found load_x load_y
  set steps [expr {int((abs($load_x - $driver_x) + abs($load_y - $driver_y)) / ($scan_clock_spacing * $dbu))}]
  set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
  for {set step $steps} {$step >= 1} {incr step -1} {
    set x [expr {($driver_x + ($load_x - $driver_x) * $step / double($steps + 1)) / $dbu}]
    set y [expr {($driver_y + ($load_y - $driver_y) * $step / double($steps + 1)) / $dbu}]
    set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $port_clock_buffer -location [list $x $y] \
      -buffer_name scan_clock -net_name scan_clock_net]
    set pin [get_full_name $buffer]/A
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    incr inserted
  }
}
puts "Buffered ck_scan with $inserted buffers on its way to the muxes"

# Move each branch buffer of the trees between its driver and its loads
# The tree builder moves a branch point that falls in the keep-out to the nearest free row, which can lie on the far
# side from its loads, and leaves a detour of up to 80 um on the branch. Each branch buffer goes a quarter of the way
# from its loads towards its driver, or to the side of a blockage or macro that costs the least wire.
proc net_points {inst} {
  set points {}
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    lappend points [list $x $y 1.0]
  }
  set output [$inst findITerm Y]
  set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend points [list $x $y [expr {1.0 / [llength $loads]}]]
  }
  return $points
}
proc net_cost {points x y} {
  set cost 0
  foreach point $points {
    lassign $point px py weight
    set cost [expr {$cost + $weight * (abs($px - $x) + abs($py - $y))}]
  }
  return $cost
}
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set branches [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^clkbuf_[0-9]}]
set margin [expr {round(0.5 * $dbu)}]
set moved {}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach name $branches {
    set inst [$block findInst $name]
    set points [net_points $inst]
    if {[llength $points] < 2} {
      continue
    }
    lassign [lindex $points 0] driver_x driver_y
    set load_x 0.0
    set load_y 0.0
    foreach point [lrange $points 1 end] {
      set load_x [expr {$load_x + [lindex $point 0] * [lindex $point 2]}]
      set load_y [expr {$load_y + [lindex $point 1] * [lindex $point 2]}]
    }
    set x [expr {round(0.75 * $load_x + 0.25 * $driver_x)}]
    set y [expr {round(0.75 * $load_y + 0.25 * $driver_y)}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} {
        continue
      }
      set best ""
      foreach candidate [list [list [expr {$x0 - $width - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
          [list $x [expr {$y0 - $height - $margin}]] [list $x [expr {$y1 + $margin}]]] {
        set cost [net_cost $points {*}$candidate]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost {*}$candidate]
        }
      }
      lassign $best cost x y
    }
    lassign [$inst getLocation] old_x old_y
    if {[net_cost $points $old_x $old_y] - [net_cost $points $x $y] > 10.0 * $dbu} {
      $inst setLocation $x $y
      dict set moved $name 1
    }
  }
}
puts "Moved [dict size $moved] branch buffers towards their loads"

# Hang each register file clock pin on the register tree beside it
# A new leaf buffer, the same as a leaf that drives registers, shares that leaf's input net, so the pin sees one more leaf
# of the same level. The leaf is the one whose input net's driver is nearest to the pin, which adds the least wire to
# that net: choosing by the leaf's own place put the response buffer's read clocks 30 ps after every ck_fab register
# in the split arrangement, and 14 ps of ck_fab skew came off this way (runs/b6).
set hung 0
set hung_leaves {}
foreach entry $macro_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach buffer [tree_buffers $root] {
    set out [[$buffer findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set drives_register 0
    foreach load [$out getITerms] {
      if {[$load isInputSignal] && ![regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
        set drives_register 1
        break
      }
    }
    if {!$drives_register} {
      continue
    }
    set feeder [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$feeder eq "NULL"} {
      continue
    }
    lassign [[$feeder getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $buffer
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf of [$root getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set name "macro_clock_$hung"
  set leaf [odb::dbInst_create $block [$nearest getMaster] $name]
  $leaf setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$leaf findITerm Y] connect $net
  $iterm connect $net
  puts [format "Hung %s/%s on %s beside %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $name [$nearest getName] [expr {$best / double($dbu)}]]
  lappend hung_leaves [list $iterm $leaf $root]
  incr hung
}

# Feed each register file clock pin that arrives late from an earlier point of its tree
# A pin far from every leaf of its domain arrives after the domain's registers by the whole wire: the response buffer's
# read clocks lie 66 to 100 um from the nearest ck_fab leaf in the split arrangement and came 70 ps after the earliest
# ck_fab register (run B7). Such a pin is tried on the tree buffers whose arrival, plus one repeater stage for each step
# of the way, comes nearest the median arrival of its domain's registers, over repeaters at even steps. Each trial is
# timed, and the pin keeps the feed that brings it nearest the median, its first one if none does better.
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc pin_arrival {pin} {
  estimate_parasitics -placement
  return [get_property $pin arrival_max_rise]
}
proc feed_leaf {leaf buffer steps x y pin_x pin_y name} {
  set block [ord::get_db_block]
  [$leaf findITerm A] disconnect
  set net [[$buffer findITerm Y] getNet]
  set added {}
  for {set step 1} {$step <= $steps} {incr step} {
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] ${name}_$step]
    $repeater setLocation [expr {round($x + ($pin_x - $x) * $step / double($steps + 1))}] \
      [expr {round($y + ($pin_y - $y) * $step / double($steps + 1))}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_${step}_net]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    lappend added $repeater
  }
  [$leaf findITerm A] connect $net
  return $added
}
proc unfeed_leaf {leaf added feed} {
  [$leaf findITerm A] disconnect
  foreach repeater [lreverse $added] {
    set net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
  [$leaf findITerm A] connect $feed
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrivals {}
foreach pin [all_registers -edge_triggered -rise_clock [all_clocks] -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival) < 1e6} {
    foreach clock [get_property $pin clocks] {
      dict lappend register_arrivals [get_full_name $clock] $arrival
    }
  }
}
# Try a late sink's leaf on the tree buffers whose arrival, plus one repeater stage for each step of the way, comes
# nearest the target, and keep the feed whose measured arrival at the pin comes nearest it, the leaf's own if none does
# better. The arrival of a sink is read through the procedure in arrival_of.
proc refeed {pin leaf buffers target name arrival_of} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set arrival [{*}$arrival_of $pin]
  lassign [$leaf getLocation] pin_x pin_y
  set candidates {}
  foreach buffer $buffers {
    set feed [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
    lassign [[$buffer findITerm Y] getAvgXY] found x y
    set steps [expr {int((abs($x - $pin_x) + abs($y - $pin_y)) / ($::cts_buffer_distance * $dbu))}]
    set predicted [expr {$feed + ($steps + 1) * $::macro_clock_stage}]
    lappend candidates [list [expr {abs($predicted - $target)}] $buffer $steps $x $y $predicted]
  }
  set original [[$leaf findITerm A] getNet]
  set best [list [expr {abs($arrival - $target)}] "" $arrival]
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$::macro_clock_trials - 1}]] {
    lassign $candidate error buffer steps x y predicted
    set added [feed_leaf $leaf $buffer $steps $x $y $pin_x $pin_y $name]
    set measured [{*}$arrival_of $pin]
    unfeed_leaf $leaf $added $original
    if {abs($measured - $target) < [lindex $best 0]} {
      set best [list [expr {abs($measured - $target)}] $candidate $measured]
    }
  }
  lassign $best error candidate measured
  if {$candidate eq ""} {
    return [list "" 0 $arrival $arrival]
  }
  lassign $candidate error buffer steps x y predicted
  feed_leaf $leaf $buffer $steps $x $y $pin_x $pin_y $name
  return [list $buffer $steps $arrival $measured]
}
set refed 0
foreach entry $hung_leaves {
  lassign $entry iterm leaf root
  set pin [pin_of $iterm]
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  set sorted [lsort -real [dict get $register_arrivals $clock]]
  set target [lindex $sorted [expr {[llength $sorted] / 2}]]
  if {[pin_arrival $pin] - $target <= $macro_clock_tolerance} {
    continue
  }
  set buffers {}
  foreach buffer [tree_buffers $root] {
    if {![regexp {^macro_(clock|repeater)_} [$buffer getName]]} {
      lappend buffers $buffer
    }
  }
  lassign [refeed $pin $leaf $buffers $target macro_repeater_$refed pin_arrival] buffer steps arrival measured
  if {$buffer eq ""} {
    puts [format "Kept %s on its leaf: %.1f ps against the median %.1f ps of %s" [get_full_name $pin] $arrival $target $clock]
    continue
  }
  puts [format "Fed %s from %s over %d repeaters: %.1f ps, from %.1f ps, against the median %.1f ps of %s" \
    [get_full_name $pin] [$buffer getName] $steps $measured $arrival $target $clock]
  incr refed
}

# Feed each register leaf that arrives late from an earlier point of its tree, as the register file pins are fed
# The builder's clusters can hang a leaf on a branch buffer far across the die: the leaves of the response unit's
# release toggles, at x 133 to 193 um, hung on a branch buffer at x 72 um, and their registers came last in ck_fab,
# 70.0 ps after the earliest at the tree stage and 90.0 ps after it once routed (runs B9 and E8). A leaf whose latest
# register arrives more than leaf_clock_tolerance after its domain's median is tried on the buffers of its tree that
# drive no register, and the trial is measured at that latest register.
proc leaf_arrival {leaf} {
  set latest -1e9
  foreach load [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} {
      set arrival [get_property [pin_of $load] arrival_max_rise]
      if {abs($arrival) < 1e6} {
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  return $latest
}
proc leaf_latest {leaf} {
  estimate_parasitics -placement
  return [leaf_arrival $leaf]
}
proc drives_register {buffer} {
  set out [[$buffer findITerm Y] getNet]
  if {$out eq "NULL"} {
    return 0
  }
  foreach load [$out getITerms] {
    if {[$load isInputSignal] && ![regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set leaf_refed 0
foreach driver $trunk_drivers {
  set root [[[$block findInst $driver] findITerm Y] getNet]
  set branches {}
  set leaves {}
  foreach buffer [tree_buffers $root] {
    if {[regexp {^(macro|leaf)_(clock|repeater)_} [$buffer getName]]} {
      continue
    }
    if {[drives_register $buffer]} {
      lappend leaves $buffer
    } else {
      lappend branches $buffer
    }
  }
  if {![llength $leaves]} {
    continue
  }
  set clock ""
  foreach load [[[[lindex $leaves 0] findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && [llength [get_property [pin_of $load] clocks]]} {
      set clock [get_full_name [lindex [get_property [pin_of $load] clocks] 0]]
      break
    }
  }
  if {$clock eq "" || ![dict exists $register_arrivals $clock]} {
    error "no clock found on the leaves below $driver"
  }
  set sorted [lsort -real [dict get $register_arrivals $clock]]
  set target [lindex $sorted [expr {[llength $sorted] / 2}]]
  estimate_parasitics -placement
  set late {}
  foreach leaf $leaves {
    set latest [leaf_arrival $leaf]
    if {$latest - $target > $leaf_clock_tolerance} {
      lappend late [list $latest $leaf]
    }
  }
  foreach entry [lsort -real -decreasing -index 0 $late] {
    set leaf [lindex $entry 1]
    lassign [refeed $leaf $leaf $branches $target leaf_repeater_$leaf_refed leaf_latest] buffer steps arrival measured
    if {$buffer eq ""} {
      puts [format "Kept leaf %s of %s: %.1f ps against the median %.1f ps" [$leaf getName] $clock $arrival $target]
      continue
    }
    puts [format "Fed leaf %s of %s from %s over %d repeaters: latest register %.1f ps, from %.1f ps, against the median %.1f ps" \
      [$leaf getName] $clock [$buffer getName] $steps $measured $arrival $target]
    incr leaf_refed
  }
}
puts "Fed $leaf_refed register leaves from an earlier point of their trees"
estimate_parasitics -placement
foreach entry $hung_leaves {
  set pin [pin_of [lindex $entry 0]]
  puts [format "Register file clock pin %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
global_connect

# Order the scan chains along the trees
source flow/scan_order.tcl
global_connect

# Legalise the tree buffers and the moved lockup latches
detailed_placement
check_placement -verbose

# Report each tree at the slow corner with placement parasitics, and save them for the reports
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $::env(DCC_SPEF)
report_clock_tree $::env(DCC_REPORTS)/6_cts_trees.txt

write_db $::env(DCC_OUT)
