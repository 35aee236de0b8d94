# Taps, scan flops and global placement of dcc

source flow/common.tcl
source flow/settings.tcl

# Read the grid and the functional constraints at 850 MHz
read_views 0
read_db $::env(DCC_IN)
read_constraints constraints/dcc_func_hi.sdc
source $::env(SET_RC_TCL)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(DCC_THREADS)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Insert taps and end caps, with rows cut around the macro halos
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap each plain flop for its scan twin
# odb refuses swapMaster between masters with different pin counts, so each flop is built anew under its own name.
set swapped 0
foreach inst [scan_candidates] {
  set name [$inst getName]
  set master [[ord::get_db] findMaster [scan_master [[$inst getMaster] getName]]]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  $inst rename ${name}_plain
  set twin [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "Swapped $swapped flops for scan flops"
global_connect

# Buffer the ports, and test_mode, which buffer_ports leaves out under case analysis
buffer_ports -inputs -outputs
insert_buffer -net test_mode -buffer_cell $port_buffer -buffer_name test_mode_buffer -net_name test_mode_buffered

# Give each constant input its own tie cell, the register files' write masks among them
repair_tie_fanout [join $::env(TIEHI_CELL_AND_PORT) /]
repair_tie_fanout [join $::env(TIELO_CELL_AND_PORT) /]

# Place the cells, timing-driven against the functional constraints and routability-driven
# The routability loop takes its estimate from RUDY. With the global router as its estimate (-routability_use_grt),
# the timing-driven repair that follows stopped with a floating-point exception on every arrangement (runs/c1).
global_placement -timing_driven -routability_driven -density $place_density

# Find the root of the clock that reaches a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICGx} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
}

# Group the scan flops by clock root
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
dict for {root flops} $domains {
  puts "Scan flops on $root: [llength $flops]"
}

# Order each domain along bands that run east and west in turn, the largest domain first
set ordered {}
set band [expr {round($scan_band_height * $dbu)}]
set sizes {}
dict for {root flops} $domains {
  lappend sizes [list [llength $flops] $root]
}
foreach size [lsort -integer -decreasing -index 0 $sizes] {
  set root [lindex $size 1]
  set keyed {}
  foreach inst [dict get $domains $root] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  # Sort along the band first and by band last: lsort is stable, so the last sort decides the order
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
}

# Cut the order into chains of nearly equal length
set total [llength $ordered]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  lappend chains [lrange $ordered $first $last]
}

# Remove a net that nothing reads, with the cells that drive it and, in turn, their own unread inputs.
# The old scan_out nets hang from a port buffer fed by a tie cell, and would otherwise keep the port's
# name and drive it a second time in every netlist written from the database.
proc drop_unread_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && ![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] eq "SIGNAL" && [$pin isInputSignal]} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_unread_driver $input
    }
  }
  odb::dbNet_destroy $net
}

# Stitch each chain from scan_in to scan_out
# A DLLx1 lockup latch, open while the launching clock is low, joins two flops on different clock roots.
set scan_enable [[$block findBTerm scan_en] getNet]
set latches 0
set record [open $::env(DCC_REPORTS)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set feed [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  foreach inst $flops {
    if {$previous ne "" && [clock_root [$previous findITerm CLK]] ne [clock_root [$inst findITerm CLK]]} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_master] scan_lockup_$latches]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $feed
      set feed [odb::dbNet_create $block scan_lockup_net_$latches]
      [$latch findITerm Q] connect $feed
      puts $record "chain $chain lockup [$latch getName] after [$previous getName]"
      incr latches
    }
    [$inst findITerm SI] connect $feed
    [$inst findITerm SE] connect $scan_enable
    set feed [[$inst findITerm QN] getNet]
    if {$feed eq "NULL"} {
      set feed [odb::dbNet_create $block scan_chain_net_[$inst getId]]
      [$inst findITerm QN] connect $feed
    }
    set previous $inst
  }

  # Drive scan_out from the chain's last flop, and drop the port buffer and tie cell that held it low
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $feed
  drop_unread_driver $tied
  puts $record "chain $chain length [llength $flops] from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $record
puts "Stitched $scan_chains chains of $total flops with $latches lockup latches"

# Buffer each scan port
# The chains reach their ports after buffer_ports, so a port would meet a flop and its other loads directly. Each
# scan_in port keeps its own net, so that no other net carries the port's name into a written netlist.
set port_master [[ord::get_db] findMaster $port_buffer]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach {direction name} [list in "scan_in\[$chain\]" out "scan_out\[$chain\]"] {
    set port [$block findBTerm $name]
    set buffer [odb::dbInst_create $block $port_master scan_${direction}_${chain}_buffer]
    lassign [$port getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$direction eq "in"} {
      set outer [$port getNet]
      set inner [odb::dbNet_create $block scan_in_${chain}_buffered]
      foreach iterm [$outer getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $outer
      [$buffer findITerm Y] connect $inner
    } else {
      set inner [$port getNet]
      set outer [odb::dbNet_create $block scan_out_${chain}_port]
      $port disconnect
      $port connect $outer
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $outer
    }
  }
}
puts "Buffered [expr {2 * $scan_chains}] scan ports"

# Buffer the scan enable at its port, for the repair to build its tree
lassign [[$block findBTerm scan_en] getFirstPinLocation] found x y
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_buffer -net_name scan_en_buffered \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
global_connect

write_db $::env(DCC_OUT)
