# Fill, final database and parasitics of dcc

source flow/common.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_common.tcl

# Read the routed design
read_corners slow
read_db $::env(DCC_IN)
set_thread_count $::env(DCC_THREADS)
set block [ord::get_db_block]

# Fill every empty site with the platform's filler cells
# The decap cells are left out, since they carry M1 shapes that the routed wires do not avoid.
set fillers [lsearch -all -inline -not -glob $::env(FILL_CELLS) DECAP*]
filler_placement $fillers
check_placement -verbose

# Connect the supply pins of every cell, fill and repair cells included
global_connect

# Save the database, the DEF and the netlist before extraction, which drops the router's patches
write_db $::env(DCC_OUT)
write_def $::env(DCC_DEF)
write_verilog -remove_cells [concat $fillers $::env(TAP_CELL_NAME)] $::env(DCC_NETLIST_OUT)

# Extract the parasitics with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(DCC_SPEF)

# Count the cells and their area, fill, taps and macros aside
proc cell_count {block} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return [list $cells $area]
}

# Compare them with the placement
set placed [odb::dbDatabase_create]
odb::read_db $placed $::env(DCC_PLACED)
lassign [cell_count [[$placed getChip] getBlock]] placed_cells placed_area
lassign [cell_count $block] final_cells final_area
set record [open $::env(DCC_REPORTS)/cells.txt w]
puts $record [format "placed cells %d, area %.1f um2" $placed_cells $placed_area]
puts $record [format "final cells %d, area %.1f um2" $final_cells $final_area]
puts $record [format "growth %.1f %% in cells, %.1f %% in area" [expr {100.0 * $final_cells / $placed_cells - 100}] \
  [expr {100.0 * $final_area / $placed_area - 100}]]
close $record
puts [exec cat $::env(DCC_REPORTS)/cells.txt]

# Save a picture of the routed layout, supply nets hidden
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(DCC_PICTURE)
