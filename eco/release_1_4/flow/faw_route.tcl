# Route of the ECO's changed nets around the routed block

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/faw_common.tcl

set script [info script]
set work $::env(DCC_WORK)
set threads [expr {[info exists ::env(DCC_THREADS)] ? $::env(DCC_THREADS) : 8}]
set start [clock seconds]
proc progress {text} {
  puts [format "ECO route %5.1f min: %s" [expr {([clock seconds] - $::start) / 60.0}] $text]
}

# Read a whole file
proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Read the changed net names, one a line
proc read_names {path} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $file
  return $names
}

# Run each step in a session of its own, and fail when a step writes nothing
# The held nets are made special in a design read from DEF, since the router has crashed on the same edit made in a
# design read from the .odb.
proc run_step {step output} {
  file delete $output
  set ::env(DCC_ROUTE_STEP) $step
  progress "step $step"
  exec openroad -no_init -no_splash -exit $::script >@ stdout 2>@ stderr
  if {![file exists $output] || [file size $output] == 0} {
    error "the ECO route's $step step wrote nothing to $output"
  }
}

# Route in passes. Each pass routes its nets with every other net held, in rounds that release the held nets that the
# router's violations name. The router does not check corner spacing or end-of-line keep-out against held wires, so
# each pass ends with the router's checker on the merged database, where every net is an ordinary routed net, and
# the next pass routes again only the nets that its markers name, holding all the rest.
if {![info exists ::env(DCC_ROUTE_STEP)]} {
  file delete -force $work
  file mkdir $work
  set rounds [expr {[info exists ::env(DCC_ROUTE_ROUNDS)] ? $::env(DCC_ROUTE_ROUNDS) : 3}]
  set passes [expr {[info exists ::env(DCC_ROUTE_PASSES)] ? $::env(DCC_ROUTE_PASSES) : 4}]
  set input $::env(DCC_IN)
  file copy $::env(DCC_NETS) $work/nets_1.txt
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ::env(DCC_ROUTE_PASS) $pass
    set ::env(DCC_ROUTE_INPUT) $input
    run_step export $work/scratch_$pass.def
    for {set round 1} {$round <= $rounds} {incr round} {
      set ::env(DCC_ROUTE_ROUND) $round
      run_step route $work/round_${pass}_$round.txt
      if {[file exists $work/routed_$pass.odb]} {
        break
      }
    }
    run_step check $work/check_$pass.status
    set input $work/routed_$pass.odb
    lassign [split [string trim [read_file $work/check_$pass.status]]] markers named
    progress "pass $pass: $markers markers in the merged database, naming $named routable nets"
    if {$markers == 0} {
      break
    }
    if {$pass == $passes || $named == 0} {
      progress "pass $pass: $markers markers remain, left to sign-off's routing check"
      break
    }
    file copy $work/check_$pass.txt $work/nets_[expr {$pass + 1}].txt
  }
  set ::env(DCC_ROUTE_INPUT) $input
  run_step finish $::env(DCC_OUT)
  progress "wrote $::env(DCC_OUT)"
  exit
}
set step $::env(DCC_ROUTE_STEP)
set pass $::env(DCC_ROUTE_PASS)
set changed [read_names $work/nets_$pass.txt]
if {[file exists $work/released_$pass.txt]} {
  set changed [dict merge $changed [read_names $work/released_$pass.txt]]
}
source $::env(DCC_ORFS_VARS)

# Write the placed ECO database as DEF for the scratch session
if {$step eq "export"} {
  read_db $::env(DCC_ROUTE_INPUT)
  write_def $work/scratch_$pass.def
  progress "pass $pass: wrote $work/scratch_$pass.def, [dict size $changed] nets to route"
  exit
}

# List the shapes of a net's wire, patches included: {via VIA X Y} or {box LAYER X1 Y1 X2 Y2}
# The path iterator leaves out the router's patches, and the decoder gives their offsets to Tcl only as raw wire data
# (opcode 14 and three operands), so each patch is read from that data.
proc wire_shapes {wire} {
  set shapes {}
  $::iterator begin $wire
  while {[$::iterator getNextPath $::path]} {
    while {[$::iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set rects {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  $::decoder begin $wire
  set layer NULL
  while {1} {
    set code [$::decoder next]
    switch -- $code {
      0 - 1 - 2 - 3 {
        set layer [$::decoder getLayer]
      }
      4 {
        lassign [$::decoder getPoint] x y
      }
      5 {
        lassign [$::decoder getPoint_ext] x y
      }
      6 - 7 {
        set via [expr {$code == 6 ? [$::decoder getVia] : [$::decoder getTechVia]}]
        set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
      }
      8 {
        set rects [lassign $rects rect]
        lassign $rect x1 y1 x2 y2
        lappend shapes [list box $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
      12 {
        break
      }
    }
  }
  return $shapes
}

# Copy a net's wire into special wiring and drop the wire
proc hold_net {net shapes} {
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
}

# Index the pin and obstruction shapes of the cells that the ECO drew, grown by a keep-out, by layer and by square
proc drawn_index {block names keepout} {
  set index {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "the scratch design has no cell $name"
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x0 y0
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "$name has orientation $orient, which the ECO's rows do not use"
    }
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      # A row cell is mirrored about its own middle line (MX, MY) or turned (R180), its origin at its location
      set xs [list [$box xMin] [$box xMax]]
      set ys [list [$box yMin] [$box yMax]]
      if {$orient in {MY R180}} {
        set xs [lmap x $xs {expr {$width - $x}}]
      }
      if {$orient in {MX R180}} {
        set ys [lmap y $ys {expr {$height - $y}}]
      }
      lassign [lsort -integer $xs] x1 x2
      lassign [lsort -integer $ys] y1 y2
      set grown [list [expr {$x0 + $x1 - $keepout}] [expr {$y0 + $y1 - $keepout}] \
        [expr {$x0 + $x2 + $keepout}] [expr {$y0 + $y2 + $keepout}]]
      foreach key [squares [$layer getName] {*}$grown] {
        dict lappend index $key $grown
      }
    }
  }
  return $index
}

# Name the squares of 1 um that a box on a layer covers
proc squares {layer x1 y1 x2 y2} {
  set keys {}
  for {set x [expr {$x1 / 1000}]} {$x <= $x2 / 1000} {incr x} {
    for {set y [expr {$y1 / 1000}]} {$y <= $y2 / 1000} {incr y} {
      lappend keys $layer,$x,$y
    }
  }
  return $keys
}

# Tell whether a wire's shapes overlap an indexed box on the same layer
proc near_drawn {shapes index} {
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      set boxes [lmap box [$via getBoxes] {
        expr {[[$box getTechLayer] getType] eq "ROUTING" ? [list [$box getTechLayer] [expr {$x + [$box xMin]}] \
          [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] : [continue]}
      }]
    } else {
      set boxes [list [lrange $shape 1 end]]
    }
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      foreach key [squares [$layer getName] $x1 $y1 $x2 $y2] {
        if {![dict exists $index $key]} {
          continue
        }
        foreach other [dict get $index $key] {
          lassign $other ox1 oy1 ox2 oy2
          if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

if {$step eq "route"} {

  # Read the scratch design from DEF
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $work/scratch_$pass.def
  set block [ord::get_db_block]
  set_thread_count $threads
  progress "pass $pass: read $work/scratch_$pass.def"

  # Hold every unchanged routed net as special wiring, and clear every changed net
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  # In the first pass a held wire that comes within the layer's spacing of a new cell's pin or obstruction is released
  # too: the router takes both as fixed and reports no short or spacing between them (run E12: 20 shorts in sign-off's
  # LVS). Later passes hold the first pass's wires, which reach the new cells' pins by design.
  set drawn_keepout [[[ord::get_db_tech] findLayer M2] getSpacing]
  set drawn [expr {$pass == 1 ? [dict keys [read_names $::env(DCC_DRAWN)]] : {}}]
  set index [drawn_index $block $drawn $drawn_keepout]
  set held 0
  set boxes 0
  set cleared 0
  set near 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set wire [$net getWire]
    if {[dict exists $changed $name]} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
      continue
    }
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
      }
      continue
    }
    set shapes [wire_shapes $wire]
    if {[near_drawn $shapes $index]} {
      odb::dbWire_destroy $wire
      dict set changed $name 1
      incr near
      continue
    }
    hold_net $net $shapes
    incr boxes [llength $shapes]
    incr held
  }
  progress "held $held nets as $boxes special shapes, cleared $cleared changed nets and $near nets near new cell shapes"
  if {[llength $unrouted]} {
    puts "ECO route: [llength $unrouted] unchanged nets without a wire are routed too: [lrange $unrouted 0 19]"
  }

  # Route the changed nets, and release the held nets that the remaining violations name
  # A new cell sits where a filler was, often under held wires on M2 that leave its pins no clean access. Such a held
  # net is routed as a changed net in the next round, in a new session: a second global route in one session left the
  # released nets' pins outside their guides (DRT-0218).
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set round $::env(DCC_ROUTE_ROUND)
  set rounds [expr {[info exists ::env(DCC_ROUTE_ROUNDS)] ? $::env(DCC_ROUTE_ROUNDS) : 3}]
  set iterations [expr {[info exists ::env(DCC_ROUTE_ITERATIONS)] ? $::env(DCC_ROUTE_ITERATIONS) : 5}]
  global_route -congestion_iterations 30 -allow_congestion
  progress "round $round: global route done"
  set last [expr {$round == $rounds ? $route_iterations : $iterations}]
  detailed_route -droute_end_iter $last -output_drc $work/route_drc_${pass}_$round.rpt -verbose 1
  set text [read_file $work/route_drc_${pass}_$round.rpt]
  set markers [regexp -all -line {^\s*violation type} $text]
  progress "pass $pass, round $round: $markers violations after iteration $last"

  # List the held nets that the violations name
  set released {}
  foreach token [join [regexp -all -inline -line {^\s*srcs:(.*)$} $text]] {
    set net [$block findNet [regsub {^net:} $token {}]]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set released [$net getName] 1
    }
  }

  # Leave the release to the next round while one is left
  set status [open $work/round_${pass}_$round.txt w]
  if {$markers > 0 && [dict size $released] > 0 && $round < $rounds} {
    set out [open $work/released_$pass.txt a]
    puts $out [join [dict keys $released] \n]
    close $out
    puts $status "released [dict size $released] held nets"
    close $status
    progress "pass $pass, round $round: released [dict size $released] held nets for the next round"
    exit
  }
  puts $status "$markers violations"
  close $status

  # Copy the changed nets' wires into the placed ECO database
  # Both designs take their layers and vias from the same LEF files in the same order, so the wire data carries over.
  set target [odb::dbDatabase_create]
  odb::read_db $target $::env(DCC_ROUTE_INPUT)
  set target_block [[$target getChip] getBlock]
  set copied 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set other [$target_block findNet [$net getName]]
    if {$other eq "NULL"} {
      error "the placed ECO database has no net [$net getName]"
    }
    if {[$other getWire] ne "NULL"} {
      odb::dbWire_destroy [$other getWire]
    }
    [odb::dbWire_create $other] append [$net getWire]
    incr copied
  }
  odb::write_db $target $work/routed_$pass.odb
  progress "pass $pass: copied the wires of $copied nets into $work/routed_$pass.odb"
  exit
}

# Run the router's checker on the merged database, every net an ordinary routed net, and list the signal nets that
# its markers name. A marker on a tile's edge may be false; it only makes the next pass route a net again.
if {$step eq "check"} {
  read_db $work/routed_$pass.odb
  set_thread_count $threads
  set block [ord::get_db_block]

  # Check in tiles of 17 um and again of 21 um (seven cells of the grid each), without the guides, and keep the markers
  # that both find. The default grid of 0.57 um on the whole die took 44 GB and gave release 1.3's clean database
  # 1,094 false markers at the tiles' edges; tiles of 17 um gave it 144.
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set found {}
  foreach tile {17 21} {
    set cell [expr {$tile * [$block getDbUnitsPerMicron] / 7}]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $cell}] $cell
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $cell}] $cell
    drt::check_drc -output_file $work/check_${pass}_$tile.rpt -marker_name eco_check_$tile
    set markers {}
    foreach {all type sources box} [regexp -all -inline -line \
        {^\s*violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)$} [read_file $work/check_${pass}_$tile.rpt]] {
      dict set markers "$type|$box" $sources
    }
    lappend found $markers
    progress "pass $pass: the checker found [dict size $markers] markers in tiles of $tile um"
  }
  lassign $found first second
  set kept [dict filter $first script {key value} {dict exists $second $key}]
  set markers [dict size $kept]
  set named {}
  foreach token [join [dict values $kept]] {
    if {![string match net:* $token]} {
      continue
    }
    set net [$block findNet [string range $token 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set named [$net getName] 1
    }
  }
  set out [open $work/check_$pass.rpt w]
  dict for {key sources} $kept {
    lassign [split $key |] type box
    puts $out "violation type: $type\n\tsrcs: $sources\n\tbbox = $box"
  }
  close $out
  set out [open $work/check_$pass.txt w]
  puts $out [join [dict keys $named] \n]
  close $out
  set out [open $work/check_$pass.status w]
  puts $out "$markers [dict size $named]"
  close $out
  progress "pass $pass: the checker found $markers markers naming [dict size $named] signal nets"
  exit
}

# Check the placement, connect the supplies and check the antennas
# The ECO's placement steps have already filled every site that a new cell left free.
read_db $::env(DCC_ROUTE_INPUT)
set_thread_count $threads
set block [ord::get_db_block]
check_wired $block
check_placement -verbose
global_connect
set violations [check_antennas -report_file $work/antennas.rpt]
progress "antenna violations: $violations"
write_db $::env(DCC_OUT)
write_def [file rootname $::env(DCC_OUT)].def
