# Cell count and area by class

if {![info exists ::env(DCC_IN)] || ![file exists $::env(DCC_IN)]} {
  puts "FAIL input: DCC_IN does not name a database"
  exit 1
}
read_db $::env(DCC_IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc value_of {values key default} {
  expr {[dict exists $values $key] ? [dict get $values $key] : $default}
}

# Sort each standard cell into a class by its master and the name that its stage gave it
# Taps, fill, decap and the register files are left out, as the SLVT share check leaves them out.
set classes {
  registers {master {^(SDF|DFF|DHL|DLL|ICG)}}
  "hold buffers" {name {^hold[0-9]}}
  "scan-input delay cells" {name {^scan_hold}}
  "clock tree" {name {^(clkbuf|clkload|delaybuf|clock_trunk|macro_clock|macro_repeater|leaf_clock|leaf_repeater|scan_balance)}}
  "repair and port buffers" {name {^(place|rebuffer|split|wire|max_|load|input|output|port_|scan_(in|out)_|scan_en_|test_mode_|clone|gate)}}
  "tie cells" {master {^TIE}}
  logic {name {}}
}
set counts {}
set areas {}
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|FILL|DECAP)} $master_name]} {
    continue
  }
  set name [$inst getName]
  foreach {class rule} $classes {
    lassign $rule key pattern
    if {[regexp $pattern [expr {$key eq "master" ? $master_name : $name}]]} {
      break
    }
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr counts $class
  dict set areas $class [expr {[value_of $areas $class 0.0] + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    dict incr flavours "$class $flavour"
  } else {
    puts "FAIL master $master_name of $name has no known threshold flavour"
    exit 1
  }
}

# Report each class with its flavours
set total_count 0
set total_area 0.0
puts [format "%-24s %8s %10s  %s" class cells "area um2" "SLVT / LVT / RVT"]
foreach {class rule} $classes {
  set count [value_of $counts $class 0]
  set area [value_of $areas $class 0.0]
  puts [format "%-24s %8d %10.1f  %d / %d / %d" $class $count $area [value_of $flavours "$class SL" 0] \
    [value_of $flavours "$class L" 0] [value_of $flavours "$class R" 0]]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
}
puts [format "%-24s %8d %10.1f" total $total_count $total_area]

# List the masters of the delay cells
foreach class {"hold buffers" "scan-input delay cells"} {
  set masters {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp [lindex [dict get $classes $class] 1] $name]} {
      dict incr masters [[$inst getMaster] getName]
    }
  }
  dict for {master count} $masters {
    puts [format "%-24s %8d  %s" $class $count $master]
  }
}
