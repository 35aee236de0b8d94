# Hand-off views of dcc

source flow/common.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_common.tcl

# Read the final layout at one corner
set view $::env(DCC_VIEW)
set corner $::env(DCC_CORNER)
set folder $::env(DCC_VIEWS)
read_corners $corner
read_db $::env(DCC_IN)
read_spef $::env(DCC_SPEF)
set ::clock_tree_built 1

# Write the abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $folder/dcc.lef
  puts "Wrote $folder/dcc.lef"
}

# Write one mode's constraints as the block reads them
if {[dict exists $mode_constraints $view]} {
  read_constraints [dict get $mode_constraints $view]
  write_sdc -no_timestamp $folder/dcc_[string tolower $view].sdc
  puts "Wrote $folder/dcc_[string tolower $view].sdc"
}

# Write the timing model of the functional mode at 850 MHz
# The port drivers and loads are left out, since the model's tables take the top level's own, and a driving cell on the
# clock ports would be counted into every arc.
if {$view eq "lib"} {
  set files {}
  file mkdir $folder/model_$corner
  foreach file [dict get $mode_constraints FUNC_HI] {
    set copy $folder/model_$corner/[file tail $file]
    exec sed {/ports_electrical.sdc/d} $file > $copy
    lappend files $copy
  }
  read_constraints $files
  read_spef $::env(DCC_SPEF)
  write_timing_model -library_name dcc_$corner -cell_name dcc $folder/dcc_$corner.lib
  puts "Wrote $folder/dcc_$corner.lib"
}
