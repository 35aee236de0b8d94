# Floorplan of dcc

source flow/common.tcl
source flow/settings.tcl

# Read the synthesised netlist
read_views
read_verilog $::env(DCC_NETLIST)
link_design dcc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Measure the cells, each future scan flop at its scan size
set cell_area 0.0
set macro_area 0.0
set scan_flops [scan_candidates]
set scan_size {}
foreach inst $scan_flops {
  dict set scan_size [$inst getName] [[ord::get_db] findMaster [scan_master [[$inst getMaster] getName]]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_size [$inst getName]]} {
    set master [dict get $scan_size [$inst getName]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Count the buffers and flops as well
set buffers 0
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV)x} $master]} {
    incr buffers
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
}

# Take the core outline fixed at RTL freeze
# It was sized for the starting utilisation over the core less the keep-out, at the settings' aspect ratio.
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
lassign $core_size core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Record the measurements for the floorplan check
set record [open $::env(DCC_REPORTS)/floorplan.txt w]
puts $record "cells [llength [$block getInsts]]"
puts $record "buffers_and_inverters $buffers"
puts $record "cells_without_buffers [expr {[llength [$block getInsts]] - $buffers}]"
puts $record "flops $flops"
puts $record "future_scan_flops [llength $scan_flops]"
puts $record [format "cell_area_um2 %.1f" $cell_area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "core_um %.3f %.3f" $core_width $core_height]
puts $record [format "die_um %.3f %.3f" $die_width $die_height]
close $record
puts [exec cat $::env(DCC_REPORTS)/floorplan.txt]

# Create the rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(MAKE_TRACKS)
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Block the TSV field west of the middle
set keepout_x0 [expr {$core_x0 + [snap [expr {[lindex $keepout_x 0] * $core_width}] $site_width]}]
set keepout_x1 [expr {$core_x0 + [snap [expr {[lindex $keepout_x 1] * $core_width}] $site_width]}]
set keepout_y0 [expr {$core_y0 + [snap [expr {[lindex $keepout_y 0] * $core_height}] $row_height]}]
set keepout_y1 [expr {$core_y0 + [snap [expr {[lindex $keepout_y 1] * $core_height}] $row_height]}]
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1

# Cut the rows out of the keep-out, so that no tap or cell lands in it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y1 || [$box yMax] <= $keepout_y0} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $row_site $row_x0 $row_y $orient HORIZONTAL [expr {($keepout_x0 - $row_x0) / $step}] $step
  odb::dbRow_create $block ${name}_east $row_site $keepout_x1 $row_y $orient HORIZONTAL [expr {($row_x1 - $keepout_x1) / $step}] $step
}
puts [format "Keep-out %.3f %.3f %.3f %.3f um" [expr {$keepout_x0 / double($dbu)}] [expr {$keepout_y0 / double($dbu)}] \
  [expr {$keepout_x1 / double($dbu)}] [expr {$keepout_y1 / double($dbu)}]]

# Find the buffer macros, write buffer then response buffer, each by its index
set macros {}
foreach group {g_wbuf g_rbuf} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master && [regexp [format {^%s\\?\[(\d+)\\?\]} $group] [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  if {[llength $found] != 4} {
    error "expected four $macro_master under $group, found [llength $found]"
  }
  foreach entry [lsort -integer -index 0 $found] {
    lappend macros [lindex $entry 1]
  }
}

# Place one facing pair of register files with its south-west corner at x y
# The west macro is mirrored and the east one upright, so that their pins face each other across the channel.
# The pair moves by up to half a stripe pitch, so that the channel's middle meets a VDD and VSS pair of the core's M5
# stripes: the clock and hold buffers in the channel reach the grid through them.
proc place_pair {west east x y} {
  global macro_channel macro_width stripe_pitch stripe_offset core_x0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set stripe_middle [expr {$core_x0 / double($dbu) + $stripe_offset + 0.156}]
  set channel_middle [expr {$x + $macro_width + $macro_channel / 2.0}]
  set x [expr {$x + $stripe_middle + round(($channel_middle - $stripe_middle) / $stripe_pitch) * $stripe_pitch - $channel_middle}]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  set east_x [expr {[[$west getBBox] xMax] / double($dbu) + $macro_channel}]
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
}

# Stand each buffer's register files as two stacked facing pairs beside the pins that it serves
# The write buffer's group stands west of the keep-out against its edge, under the request pins and beside the intake.
# The response buffer's group stands under the middle of the response pins. The band east of the keep-out stays open
# to cells and to M1 to M4 for the traffic between the DFI and the L3 ports, which a single row of eight files had
# crowded into the gap beside the keep-out (runs/c1).
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set group_height [expr {2 * $macro_height + $macro_group_gap}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0 / $dbu}]
set low_y [expr {($core_y0 + [snap [expr {$middle_y - $group_height / 2 - $core_y0 / double($dbu)}] $row_height]) / double($dbu)}]
set high_y [expr {$low_y + $macro_height + $macro_group_gap}]
set write_x [expr {$keepout_x0 / double($dbu) - $macro_halo - $pair_width - $stripe_pitch / 2}]
set response_middle [expr {(3 * $core_x1 + $keepout_x1) / 4.0 / $dbu}]
set response_x [expr {$response_middle - $pair_width / 2}]
foreach {first second third fourth} $macros x [list $write_x $response_x] {
  place_pair $first $second $x $low_y
  place_pair $third $fourth $x $high_y
}

# Check that the register files keep clear of the keep-out, the core's edge and each other
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  if {[$box xMin] < $core_x0 || [$box xMax] > $core_x1 || [$box yMin] < $core_y0 || [$box yMax] > $core_y1} {
    error "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] < $keepout_x1 + $halo && $keepout_x0 - $halo < [$box xMax] && [$box yMin] < $keepout_y1 + $halo && $keepout_y0 - $halo < [$box yMax]} {
    error "macro [$inst getName] comes within its halo of the keep-out"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  puts [format "Macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Keep the global placer out of the pin channels, which stay for the wires into the macros and for hold buffers
foreach west [lrange $macros 0 end] east [lrange $macros 1 end] {
  if {$east eq "" || [$west getOrient] ne "MY"} {
    continue
  }
  set channel [odb::dbBlockage_create $block [expr {[[$west getBBox] xMax] + round($macro_halo * $dbu)}] [[$west getBBox] yMin] \
    [expr {[[$east getBBox] xMin] - round($macro_halo * $dbu)}] [[$west getBBox] yMax]]
  $channel setSoft
}

# Place a list of pins evenly along an edge, alternating between two layers
# The position of each pin is snapped to its own layer's track grid.
proc place_edge {names edge from to layers} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pitch [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set along [expr {$from + ($index + 0.5) * $pitch}]
    if {$edge in {south north}} {
      set track_origin [lindex [$grid getGridPatternX 0] 0]
      set track_step [lindex [$grid getGridPatternX 0] 2]
    } else {
      set track_origin [lindex [$grid getGridPatternY 0] 0]
      set track_step [lindex [$grid getGridPatternY 0] 2]
    }
    set along [expr {($track_origin + round(($along * $dbu - $track_origin) / double($track_step)) * $track_step) / double($dbu)}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      west { set location [list 0 $along] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size [list $width 0.2] -force_to_die_boundary
    incr index
  }
}

# Name the bits of a bus, lowest first
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Order the DFI data pins by byte lane, with the command pins between lanes 31 and 32
set dfi_command [concat [bits dfi_address_p0 14] [bits dfi_address_p1 14] [bits dfi_bank_p0 4] [bits dfi_bank_p1 4] \
  dfi_cs_n_p0 dfi_cs_n_p1 dfi_ras_n_p0 dfi_ras_n_p1 dfi_cas_n_p0 dfi_cas_n_p1 dfi_we_n_p0 dfi_we_n_p1 dfi_cke_p0 dfi_cke_p1 \
  dfi_wrdata_en_p0 dfi_wrdata_en_p1 dfi_rddata_en_p0 dfi_rddata_en_p1 [bits dfi_rddata_valid 2] \
  dfi_init_start dfi_init_complete dfi_frequency]
set south {}
for {set lane 0} {$lane < 64} {incr lane} {
  if {$lane == 32} {
    lappend south {*}$dfi_command
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend south "dfi_rddata\[[expr {8 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend south "dfi_wrdata\[[expr {8 * $lane + $bit}]\]"
  }
  lappend south "dfi_wrdata_mask\[$lane\]"
}

# Place the DFI pins along the south edge
place_edge $south south [expr {$core_x0 / double($dbu)}] [expr {$core_x1 / double($dbu)}] $pin_layers_south_north

# Place the L3 request pins over the west half of the north edge and the response pins over the east half
set core_middle [expr {($core_x0 + $core_x1) / 2.0 / $dbu}]
set request [concat l3_req_valid l3_req_ready l3_req_last [bits l3_req_op 2] [bits l3_req_id 8] [bits l3_req_addr 42] [bits l3_req_data 256]]
set response [concat [bits l3_rsp_data 256] [bits l3_rsp_addr 42] [bits l3_rsp_id 8] [bits l3_rsp_type 2] l3_rsp_last l3_rsp_ready l3_rsp_valid]
place_edge $request north [expr {$core_x0 / double($dbu)}] [expr {$core_middle - 1.0}] $pin_layers_south_north
place_edge $response north [expr {$core_middle + 1.0}] [expr {$core_x1 / double($dbu)}] $pin_layers_south_north

# Place the fabric clock at the north centre
place_edge ck_fab north [expr {$core_middle - 0.5}] [expr {$core_middle + 0.5}] {M7}

# Place the PHY clocks at the southwest corner
place_edge {ck_ctl_hi ck_ctl_lo} west [expr {$core_y0 / double($dbu)}] [expr {$core_y0 / double($dbu) + 2.0}] $pin_layers_west

# Place the controller reset and the test pins on the lower west edge, the ring in the middle and the fabric reset above
set west_low [concat rst_ctl_n test_mode scan_en ck_scan [bits scan_in 8] [bits scan_out 8]]
set west_middle [concat ck_ring rst_ring_n [bits ring_node_id 4] ring_in_valid [bits ring_in_data 8] ring_out_valid [bits ring_out_data 8]]
place_edge $west_low west [expr {$core_y0 / double($dbu) + 4.0}] [expr {$keepout_y0 / double($dbu)}] $pin_layers_west
place_edge $west_middle west [expr {$keepout_y0 / double($dbu)}] [expr {$keepout_y1 / double($dbu)}] $pin_layers_west
place_edge rst_fab_n west [expr {$keepout_y1 / double($dbu)}] [expr {$core_y1 / double($dbu)}] $pin_layers_west

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}


write_db $::env(DCC_OUT)
