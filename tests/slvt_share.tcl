# SLVT share of the standard cells

# Read the database
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "slvt_share: read $::env(CHECK_DB)"

# Count the cells by threshold flavour
# Taps, fill and decap are left out, and so are the register file macros. Tie cells count.
set counts [dict create SLVT 0 LVT 0 RVT 0]
set skipped [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set physical [regexp {^(TAPCELL|FILLER|FILL|DECAP)} $name]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER} || $physical} {
    dict incr skipped "$type [regsub {_ASAP7.*} $name {}]"
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_SL$} {
      dict incr counts SLVT
    }
    {_ASAP7_75t_L$} {
      dict incr counts LVT
    }
    {_ASAP7_75t_R$} {
      dict incr counts RVT
    }
    default {
      lappend unknown $name
    }
  }
}

# Report the counts
dict for {kind count} $skipped {
  puts "slvt_share: left out $count $kind"
}
if {[llength $unknown]} {
  puts "slvt_share: cells of no known flavour: [lsort -unique $unknown]"
  exit 1
}
set total [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT]}]
if {$total == 0} {
  puts "slvt_share: no standard cells"
  exit 1
}
dict for {kind count} $counts {
  puts [format "slvt_share: %-4s %6d cells %5.1f%%" $kind $count [expr {100.0 * $count / $total}]]
}
puts [format "SHARE %.2f %d %d" [expr {100.0 * [dict get $counts SLVT] / $total}] [dict get $counts SLVT] $total]
