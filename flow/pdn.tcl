# Power grid of dcc

source flow/common.tcl
source flow/settings.tcl

# Read the floorplan
read_views 0
read_db $::env(DCC_IN)

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the rails off the register files
# pdngen runs each M1 and M2 rail across the whole core, over the files' M1 to M3 obstructions, although the rows end at
# each file's halo: sign-off counted a short for each supply net and file in run B8. An obstruction on M1 and M2 over
# each file and its halo, taken out again after pdngen, ends the rails where the rows end.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rail_stops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  foreach layer {M1 M2} {
    lappend rail_stops [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
  }
}
if {![llength $rail_stops]} {
  error "no register file to keep the rails off"
}

# Build the core grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Run rails on M1 and M2 along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins

# Cross them with M5 and M6 stripes
# The M5 offset puts one VDD and VSS pair inside each of the four pin channels between register files, where the rows
# end at the macro halo: at an offset of 0.3 um the channel at x 192.4 to 196.5 um had none, and its clock buffers'
# rails reached the grid only through the rows' ends (worst static drop of run B4). The check after pdngen holds it.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $stripe_pitch -offset $stripe_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $stripe_pitch -offset 0.513

# Join every M6 stripe to M8 with narrow M7 straps
add_pdn_stripe -grid core -layer M7 -width $joint_width -spacing 0.512 -pitch $joint_pitch -offset 2.7

# Carry the supply on M8 and M9 straps
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing 1.6 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing 1.6 -pitch $strap_pitch -offset 2.7

# Connect the layers
# The cut pitches on V6 and V8 keep pdngen's via arrays within the kit's cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Feed the register files over their own M5 and M7 stripes
# Each file draws about 7 mA through its 18 M4 rails, which the core's 5.4 um stripes reach with one or two cuts a rail.
# Dense M5 stripes over the file give every rail several cuts, and M7 stripes carry the current up to the M8 straps
# without a long run along M6.
define_pdn_grid -name macros -macro -cells $macro_master -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch $macro_stripe_pitch -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width $joint_width -spacing 1.616 -pitch $macro_joint_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
foreach obstruction $rail_stops {
  odb::dbObstruction_destroy $obstruction
}

# Check that each pin channel between two facing register files has a VDD and a VSS stripe on M5 that crosses its rows
set block [ord::get_db_block]
set files [lsearch -all -inline -exact -index 0 [lmap inst [$block getInsts] {list [[$inst getMaster] getName] $inst}] $macro_master]
set channels 0
foreach west $files {
  set west [lindex $west 1]
  if {[$west getOrient] ne "MY"} {
    continue
  }
  set east ""
  foreach other $files {
    set other [lindex $other 1]
    if {[$other getOrient] eq "R0" && [[$other getBBox] yMin] == [[$west getBBox] yMin] && [[$other getBBox] xMin] > [[$west getBBox] xMax]
        && ($east eq "" || [[$other getBBox] xMin] < [[$east getBBox] xMin])} {
      set east $other
    }
  }
  if {$east eq ""} {
    error "register file [$west getName] faces no other file"
  }
  set x0 [expr {[[$west getBBox] xMax] + round($macro_halo * $dbu)}]
  set x1 [expr {[[$east getBBox] xMin] - round($macro_halo * $dbu)}]
  incr channels
  foreach net_name {VDD VSS} {
    set found 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5" && [$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 \
            && [$sbox yMin] <= [[$west getBBox] yMin] && [$sbox yMax] >= [[$west getBBox] yMax]} {
          set found 1
        }
      }
    }
    if {!$found} {
      error [format "no %s stripe on M5 in the channel at x %.3f to %.3f um" $net_name [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
    }
  }
}
if {$channels != [expr {[llength $files] / 2}]} {
  error "found $channels pin channels between [llength $files] register files"
}
puts "Each of the $channels pin channels has a VDD and a VSS stripe on M5"

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Check that every supply pin reaches the grid
check_power_grid -net VDD -error_file $::env(DCC_REPORTS)/grid_VDD.rpt
check_power_grid -net VSS -error_file $::env(DCC_REPORTS)/grid_VSS.rpt

write_db $::env(DCC_OUT)
