# Hold slack of the near-critical endpoints by class

source flow/common.tcl
source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_common.tcl

foreach variable {DCC_IN DCC_ORFS_VARS DCC_OUT} {
  if {![info exists ::env($variable)]} {
    puts "FAIL input: $variable is not set"
    exit 1
  }
}
foreach variable {DCC_IN DCC_ORFS_VARS} {
  if {![file exists $::env($variable)]} {
    puts "FAIL input: $variable does not name a file"
    exit 1
  }
}
set mode [expr {[info exists ::env(DCC_MODE)] ? $::env(DCC_MODE) : "SHIFT"}]
set limit [expr {[info exists ::env(DCC_LIMIT)] ? $::env(DCC_LIMIT) : 40.0}]

# Read the database in one mode at both corners, from the placement estimate or from DCC_SPEF
read_corners $repair_corners
read_db $::env(DCC_IN)
set_wire_models
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints [dict get $mode_constraints $mode]
if {$mode eq "SHIFT"} {
  time_gated_registers
}
# A SPEF name with CORNER in it names one file for each corner
if {[info exists ::env(DCC_SPEF)] && $::env(DCC_SPEF) ne ""} {
  foreach corner $repair_corners {
    set spef [string map [list CORNER $corner] $::env(DCC_SPEF)]
    if {![file exists $spef]} {
      puts "FAIL input: $spef does not exist"
      exit 1
    }
    read_spef -corner $corner $spef
  }
}

# Write each endpoint under the limit with its class and worst slack
# A scan input counts as "scan same leaf" when its launching register hangs on the same clock net. scripts/hold_shift.py
# compares two such lists endpoint by endpoint.
proc clock_net {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  foreach name {CLK CLKW CLKR} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}
set paths [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]
set out [open $::env(DCC_OUT) w]
set counts {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  if {[get_property $end is_port]} {
    set class "output port"
  } elseif {[get_property $start is_port]} {
    set class "from input port"
  } elseif {[get_property $end lib_pin_name] eq "SI"} {
    set launch [clock_net $start]
    if {[string match DLL* [get_property [get_cells -of_objects $start] ref_name]]} {
      set class "scan from lockup"
    } elseif {$launch ne "" && $launch eq [clock_net $end]} {
      set class "scan same leaf"
    } else {
      set class "scan other leaf"
    }
  } elseif {[[sta::sta_to_db_inst [get_cells -of_objects $end]] getMaster] eq "NULL"} {
    set class other
  } elseif {[[[sta::sta_to_db_inst [get_cells -of_objects $end]] getMaster] isBlock]} {
    set class "register file"
  } else {
    set class "register data"
  }
  puts $out [format "%s\t%s\t%.2f" [get_full_name $end] $class $slack]
  dict incr counts $class
}
close $out
puts "$mode: [llength $paths] endpoints under $limit ps written to $::env(DCC_OUT)"
dict for {class count} $counts {
  puts [format "%6d %s" $count $class]
}
