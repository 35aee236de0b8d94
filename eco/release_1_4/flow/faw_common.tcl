# Procedures that the ECO's stage scripts share

# List the signal nets with two or more pins and no wire
proc unwired_nets {block} {
  set unwired {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unwired [$net getName]
    }
  }
  return $unwired
}

# Stop when a routed database has a signal net with two or more pins and no wire
proc check_wired {block} {
  set unwired [unwired_nets $block]
  if {[llength $unwired]} {
    error "[llength $unwired] nets have no wire: [lrange $unwired 0 9]"
  }
  puts "ECO: every signal net with two or more pins has a wire"
}
