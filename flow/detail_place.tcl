# Repair and detailed placement of dcc

source flow/common.tcl
source flow/settings.tcl

# Read the stitched placement and the functional constraints at 850 MHz
read_views 0
read_db $::env(DCC_IN)
read_constraints {constraints/dcc_func_hi.sdc constraints/scan_func.sdc}
source $::env(SET_RC_TCL)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(DCC_THREADS)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Free the scan enable, so that the repair builds its tree and sees the shift paths
unset_case_analysis [get_ports scan_en]

# Repair slew and capacitance
estimate_parasitics -placement
repair_design

# Legalise, then check the placement
detailed_placement
improve_placement
check_placement -verbose

# Check that nothing overlaps the keep-out, and that the macros stay in the core and clear of each other
# check_placement judges the standard cells only.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
    error "[$inst getName] overlaps the keep-out"
  }
  if {[[$inst getMaster] isBlock]} {
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}
global_connect

# Check that every supply pin is on its supply net
# check_power_grid follows the grid's shapes only, so a cell whose supply pin has no net would pass it.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins are off their nets: [lrange $unconnected 0 9]"
}

# Check that the grid reaches every supply pin
check_power_grid -net VDD -error_file $::env(DCC_REPORTS)/grid_VDD.rpt
check_power_grid -net VSS -error_file $::env(DCC_REPORTS)/grid_VSS.rpt

# Count the cells, the utilisation over the core less the keep-out, and the SLVT share
set cells 0
set taps 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set free [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set free [expr {$free - [$keepout getDX] * double([$keepout getDY]) / ($dbu * $dbu)}]
set report [open $::env(DCC_REPORTS)/placement.txt w]
puts $report [format "placed cells %d and taps %d" $cells $taps]
puts $report [format "cell area %.1f um2" $cell_area]
puts $report [format "macro area %.1f um2" $macro_area]
puts $report [format "utilisation %.1f %%" [expr {100 * ($cell_area + $macro_area) / $free}]]
puts $report [format "SLVT share of the cells %.1f %%" [expr {100.0 * $slvt / $cells}]]
close $report
puts [exec cat $::env(DCC_REPORTS)/placement.txt]

# Save a picture of the placement, supply nets hidden
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} $::env(DCC_PICTURE)

write_db $::env(DCC_OUT)
