# Scan chain trace and netlist

# Read the placed design
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
puts "scan_shift: read $::env(CHECK_DB), $instances instances"

# Write the netlist for simulation
write_verilog $::env(CHECK_NETLIST)
puts "scan_shift: wrote $::env(CHECK_NETLIST)"

# Find the next chain element on a net
# Buffers and inverters on the way are followed, and every other load is functional. The result lists the scan inputs,
# latch inputs and scan_out ports that the net reaches, each with the inversions on its way.
proc chain_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^D[HL]L} $master] && $pin eq "D"} {
      lappend found [list latch $inst $inverted]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[chain_loads [[$inst findITerm Y] getNet] $inverted]
    } elseif {[string match INV* $master]} {
      lappend found {*}[chain_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  return $found
}

# Trace each chain from scan_in to scan_out
set record [open $::env(CHECK_TRACE) w]
set chained 0
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$port getNet]
  set inverted 0
  set flops 0
  set latches 0
  set end ""
  while {$end eq ""} {
    set loads [chain_loads $net $inverted]
    if {[llength $loads] != 1} {
      set names {}
      foreach load $loads {
        lappend names [[lindex $load 1] getName]
      }
      set end "broken after $flops flops at net [$net getName], [llength $loads] next elements: $names"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    switch $kind {
      flop {
        incr flops
        set inverted [expr {!$inverted}]
        set net [[$object findITerm QN] getNet]
      }
      latch {
        incr latches
        set net [[$object findITerm Q] getNet]
      }
      port {
        set end "ends at [$object getName]"
      }
    }
    if {$net eq "NULL"} {
      set end "broken after $flops flops, an output without a net"
    }
    if {$flops > $instances} {
      set end "broken, a loop"
    }
  }
  puts $record "chain $chain length $flops latches $latches inverted $inverted $end"
  puts "scan_shift: chain $chain length $flops latches $latches inverted $inverted $end"
  incr chained $flops
}

# Find nets that carry a scan port's name but not the port
# A Verilog netlist names such a net like the port, so its driver drives the port as well.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_* $name]} {
    continue
  }
  set named [$block findNet $name]
  if {$named ne "NULL" && $named ne [$bterm getNet]} {
    set drivers {}
    foreach iterm [$named getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
      }
    }
    puts $record "stale $name net $name is not the port's net [[$bterm getNet] getName], driven by [join $drivers {, }]"
    puts "scan_shift: stale net $name beside the port's net [[$bterm getNet] getName], driven by [join $drivers {, }]"
  }
}
close $record

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan_shift: $chained flops in chains, $scan_flops scan flops in the design"
