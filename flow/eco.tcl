# Timing ECO of dcc on the routed database

source flow/common.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_common.tcl

# Read the routed design at both corners
read_corners $repair_corners
read_db $::env(DCC_IN)
set_wire_models
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $hold_cells
set_thread_count $::env(DCC_THREADS)
set block [ord::get_db_block]

# Read the functional constraints at 850 MHz, with the shift paths timed on the functional clocks
set ::clock_tree_built 1
read_constraints [dict get $mode_constraints FUNC_HI]
unset_case_analysis [get_ports scan_en]

# Extract the routed wires, one set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(DCC_SPEF)
foreach corner $repair_corners {
  read_spef -corner $corner $::env(DCC_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Record each cell's master before the repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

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
set unwired_before [unwired_nets $block]

# Repair setup by Vt swaps only, which keep every cell's outline and pins, so that no wire moves
# A swap between the R, L and SL flavours of a cell changes only its implant layers. Any other move needs the detailed
# router again, and on run B4's database the detailed router spent as long on the changed nets as on the whole route
# (its first iteration had reached 10% after more than five minutes on 8 threads); rebuffering on the stored global
# routes also stopped the session with RSZ-0074. Hold is repaired before detailed routing and is not touched here.
# The global router's database callbacks see each swap, and without its routes loaded they crashed the session
# (signal 11 in GlobalRouter::addDirtyNet), so the stored routes are loaded and the router is put in incremental mode
# first. In that mode the router drops the wires of every net on a swapped cell, which left 367 nets open in run S4, so
# this session only chooses the swaps: they are made again on a second copy of the routed database, by odb alone, and
# that copy is written.
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_last_gasp -verbose

# Check that every changed cell kept its outline and each pin's shapes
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
set swapped 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    continue
  }
  set old [[ord::get_db] findMaster [dict get $masters $name]]
  set master [$inst getMaster]
  if {$old eq $master} {
    continue
  }
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] \
      || [pin_shapes $old] ne [pin_shapes $master]} {
    error "the ECO changed $name from [$old getName] to [$master getName], which differ in outline or pins"
  }
  incr swapped
}
if {$added > 0 || [dict size $masters] != [llength [$block getInsts]]} {
  error "the ECO added or removed cells ($added added)"
}
puts "ECO: $swapped cells swapped to another Vt, no cell added, moved or rewired"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "ECO: signal nets without a wire in this session: [unwired_nets $block], before the repair: $unwired_before"

# Make the same swaps on a second copy of the routed database, away from the global router
set out_db [odb::dbDatabase_create]
odb::read_db $out_db $::env(DCC_IN)
set out_block [[$out_db getChip] getBlock]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[dict get $masters $name] ne $master_name} {
    [$out_block findInst $name] swapMaster [$out_db findMaster $master_name]
  }
}

# Check that the written copy has the session's masters and every wire of the routed database
foreach inst [$block getInsts] {
  if {[[[$out_block findInst [$inst getName]] getMaster] getName] ne [[$inst getMaster] getName]} {
    error "the written database differs from the session at [$inst getName]"
  }
}
set unwired_after [unwired_nets $out_block]
if {$unwired_after != $unwired_before} {
  error "the ECO left $unwired_after signal nets without a wire, against $unwired_before before it"
}
puts "ECO: signal nets without a wire in the written database: $unwired_after, as before the repair"
odb::write_db $out_db $::env(DCC_OUT)
