# Constraint coverage over the modes

# Gather each mode's findings and clock sources
set clocks {}
set found {}
foreach mode {FUNC_HI FUNC_LO SHIFT} {
  set file $::env(DCC_REPORTS)/unconstrained_$mode.txt
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line kind name
    if {$kind eq "clock"} {
      dict set clocks $name 1
    } else {
      dict lappend found $line $mode
    }
  }
  close $in
}

# Fail on a port without a budget in any mode, a loop or a generated clock, and on an endpoint or register that no mode times
# A port that clocks some mode needs no budget in the others.
set misses {}
dict for {line modes} $found {
  lassign $line kind name
  if {$kind in {input output} && ![dict exists $clocks $name]} {
    lappend misses "$line in [join $modes {, }]"
  } elseif {$kind in {loop generated}} {
    lappend misses "$line in [join $modes {, }]"
  } elseif {$kind in {endpoint unclocked} && [llength $modes] == 3} {
    lappend misses "$line in every mode"
  }
}
set out [open $::env(DCC_REPORTS)/unconstrained.txt w]
puts $out [join $misses \n]
close $out
if {[llength $misses]} {
  puts "FAIL: [llength $misses] unconstrained, the first of them:"
  puts [join [lrange $misses 0 19] \n]
  exit 1
}
puts "PASS: every port has a budget and every endpoint is timed in some mode"
