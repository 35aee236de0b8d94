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

# Repair setup by Vt swaps only, which keep every cell's outline and pins, so that no wire moves
# A swap between the R, L and SL flavours of a cell changes only its implant layers. Any other move needs the detailed
# router again, and on run B4's database the detailed router spent as long on the changed nets as on the whole route
# (its first iteration had reached 10% after more than five minutes on 8 threads); rebuffering on the stored global
# routes also stopped the session with RSZ-0074. Hold is repaired before detailed routing and is not touched here.
# The global router's database callbacks see each swap, and without its routes loaded they crashed the session
# (signal 11 in GlobalRouter::addDirtyNet), so the stored routes are loaded and the router is put in incremental mode
# first; its routes are not used or changed.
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

write_db $::env(DCC_OUT)
