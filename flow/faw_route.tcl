# Route of the ECO's changed nets around the routed block

source flow/settings.tcl
source flow/backend_settings.tcl

set script [info script]
set work $::env(DCC_WORK)
set threads [expr {[info exists ::env(DCC_THREADS)] ? $::env(DCC_THREADS) : 8}]
set start [clock seconds]
proc progress {text} {
  puts [format "ECO route %5.1f min: %s" [expr {([clock seconds] - $::start) / 60.0}] $text]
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
if {![info exists ::env(DCC_ROUTE_STEP)]} {
  file mkdir $work
  file delete $work/released_nets.txt $work/routed.odb
  run_step export $work/scratch.def
  set rounds [expr {[info exists ::env(DCC_ROUTE_ROUNDS)] ? $::env(DCC_ROUTE_ROUNDS) : 3}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set ::env(DCC_ROUTE_ROUND) $round
    run_step route $work/round_$round.txt
    if {[file exists $work/routed.odb]} {
      break
    }
  }
  run_step finish $::env(DCC_OUT)
  progress "wrote $::env(DCC_OUT)"
  exit
}
set step $::env(DCC_ROUTE_STEP)
set changed [read_names $::env(DCC_NETS)]
if {[file exists $work/released_nets.txt]} {
  set changed [dict merge $changed [read_names $work/released_nets.txt]]
}
source $::env(DCC_ORFS_VARS)

# Write the placed ECO database as DEF for the scratch session
if {$step eq "export"} {
  read_db $::env(DCC_IN)
  write_def $work/scratch.def
  progress "wrote $work/scratch.def, [dict size $changed] changed nets listed"
  exit
}

# Copy a net's wire into special wiring, patches included, and drop the wire
# The path iterator leaves out the router's patches, and the decoder gives their offsets to Tcl only as raw wire data
# (opcode 14 and three operands), so each patch is read from that data.
proc hold_net {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set boxes 0
  $::iterator begin $wire
  while {[$::iterator getNextPath $::path]} {
    while {[$::iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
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
        odb::dbSBox_create $special $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
        incr boxes
      }
      12 {
        break
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $boxes
}

if {$step eq "route"} {

  # Read the scratch design from DEF
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $work/scratch.def
  set block [ord::get_db_block]
  set_thread_count $threads
  progress "read $work/scratch.def"

  # Hold every unchanged routed net as special wiring, and clear every changed net
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  set held 0
  set boxes 0
  set cleared 0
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
    incr boxes [hold_net $net]
    incr held
  }
  progress "held $held nets as $boxes special shapes, cleared $cleared changed nets"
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
  detailed_route -droute_end_iter $last -output_drc $work/route_drc_$round.rpt -verbose 1
  set report [open $work/route_drc_$round.rpt]
  set text [read $report]
  close $report
  set markers [regexp -all -line {^\s*violation type} $text]
  file copy -force $work/route_drc_$round.rpt $work/route_drc.rpt
  progress "round $round: $markers violations after iteration $last"

  # List the held nets that the violations name
  set released {}
  foreach token [join [regexp -all -inline -line {^\s*srcs:(.*)$} $text]] {
    set net [$block findNet [regsub {^net:} $token {}]]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set released [$net getName] 1
    }
  }

  # Leave the release to the next round while one is left
  set status [open $work/round_$round.txt w]
  if {$markers > 0 && [dict size $released] > 0 && $round < $rounds} {
    set out [open $work/released_nets.txt a]
    puts $out [join [dict keys $released] \n]
    close $out
    puts $status "released [dict size $released] held nets"
    close $status
    progress "round $round: released [dict size $released] held nets for the next round"
    exit
  }
  puts $status "$markers violations"
  close $status
  write_def $work/scratch_routed.def

  # Copy the changed nets' wires into the placed ECO database
  # Both designs take their layers and vias from the same LEF files in the same order, so the wire data carries over.
  set target [odb::dbDatabase_create]
  odb::read_db $target $::env(DCC_IN)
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
  odb::write_db $target $work/routed.odb
  progress "copied the wires of $copied nets into $work/routed.odb"
  exit
}

# Check the placement, connect the supplies and check the antennas
# The ECO's placement steps have already filled every site that a new cell left free.
read_db $work/routed.odb
set_thread_count $threads
set block [ord::get_db_block]
check_placement -verbose
global_connect
set violations [check_antennas -report_file $work/antennas.rpt]
progress "antenna violations: $violations"
write_db $::env(DCC_OUT)
write_def [file rootname $::env(DCC_OUT)].def
