# Hand-off netlist and SDC check

# Name the inputs of one mode
set mode $::env(DCC_MODE)
set netlist $::env(DCC_VIEWS)/dcc.v
set sdc $::env(DCC_VIEWS)/dcc_[string tolower $mode].sdc
set spef $::env(DCC_VIEWS)/dcc.spef
foreach file [list $::env(DCC_ORFS_VARS) $netlist $sdc $spef] {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}
puts "Checking $netlist with $sdc and $spef"

# Read the cell and register file views at the slow corner, then the hand-off netlist
source $::env(DCC_ORFS_VARS)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog $netlist
link_design dcc

# Read the constraints, keeping every message, then the parasitics
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
read_spef $spef
set misses 0

# Fail on any object that a constraint names and the netlist lacks
set unmatched [regexp -all -inline -line {^.*STA-05\d\d.*$|^.*not found.*$} $messages]
if {[llength $unmatched]} {
  puts "FAIL names: [llength $unmatched] constraints match nothing"
  puts [join [lrange $unmatched 0 9] \n]
  incr misses
} else {
  puts "PASS names: every object that $sdc names exists"
}

# Fail on any endpoint that no constraint times
# OpenSTA lists an endpoint under a set_max_delay alone as unconstrained, so each one is looked up again.
set untimed {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    set port [get_ports -quiet $name]
    set object [expr {[llength $port] ? $port : [get_pins $name]}]
    if {![llength [find_timing_paths -to $object -path_delay max -group_path_count 1]]} {
      lappend untimed $name
    }
  }
}
if {[llength $untimed]} {
  puts "FAIL endpoints: [llength $untimed] endpoints untimed in $mode, the first [lrange $untimed 0 9]"
  incr misses
} else {
  puts "PASS endpoints: every endpoint is timed in $mode"
}

# Report the worst slack, which should be the sign-off's
report_worst_slack -max

puts "Checked with $misses misses"
if {$misses} {
  exit 1
}
