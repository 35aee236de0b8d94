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
# In shift, every clock gate's test enable is set to 0 first, as in the flow's own reports. With the kit's clock gate
# views no edge passes a gate whose test enable is held at 1, which left the registers behind it untimed (run B5).
if {[dict exists $mode_constraints $view]} {
  read_constraints [dict get $mode_constraints $view]
  if {$view eq "SHIFT"} {
    time_gated_registers
  }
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
    exec sed -e {/ports_electrical.sdc/d} -e "s#constraints/clock_ctl.sdc#$folder/model_$corner/clock_ctl.sdc#" $file > $copy
    lappend files $copy
  }

  # Define ck_ctl at the live PHY clock port instead of the mux output
  # The model has arcs only for clocks that start at a port, so the generated clock left every DFI port without one
  # (run B5). A second clock on the same port reaches the same registers through the mux.
  exec sed {s/^create_generated_clock -name ck_ctl .*$/create_clock -name ck_ctl -period $ctl_period -add [get_ports $ctl_source]/} \
    constraints/clock_ctl.sdc > $folder/model_$corner/clock_ctl.sdc

  # Time the mode on the extracted layout and write the model
  read_constraints $files
  read_spef $::env(DCC_SPEF)
  write_timing_model -library_name dcc_$corner -cell_name dcc $folder/dcc_$corner.lib
  puts "Wrote $folder/dcc_$corner.lib"

  # Write each clock's mean arrival at its registers, from which the port budgets count
  # The model's arcs start at the clock pins, and a second clock on a pin costs the model that pin's clock tree path.
  set arrivals [open $folder/dcc_${corner}_clocks.txt w]
  puts $arrivals "# clock, port, mean arrival at the registers after the port (ps), $corner corner"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    puts $arrivals [format "%s %s %.1f" $name $port [mean_clock_arrival $name]]
  }
  close $arrivals
  puts "Wrote $folder/dcc_${corner}_clocks.txt"
}
