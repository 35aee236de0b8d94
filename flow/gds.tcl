# GDS of dcc

# Read the platform's paths
source $::env(DCC_ORFS_VARS)
set def [file normalize $::env(DCC_DEF)]
set gds [file normalize $::env(DCC_GDS)]
set folder [file dirname $def]

# Write the KLayout technology with the LEFs named from the DEF's folder
# KLayout resolves them from there, and a LEF that it misses costs the GDS its vias with only a warning.
set lyt $folder/klayout.lyt
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py --template [glob $::env(PLATFORM_DIR)/KLayout/*.lyt] --output $lyt \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) --reference-dir $folder >@ stdout 2>@ stderr
puts "Wrote $lyt"

# Copy the DEF without the router's short end segments
# Each zero-extension segment at a wire's end that lies within the extension of the segment before it is left out.
# KLayout's DEF reader would join the two into one path with a zero extension and drop the wire's last 6 nm (run B5).
read_lef $::env(TECH_LEF)
set tech [ord::get_db_tech]
set widths {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend widths [$layer getWidth]
  }
}
set input [open $def]
set text [read $input]
close $input
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
set reach [expr {[tcl::mathfunc::min {*}$widths] / 2.0 / [$tech getDbUnitsPerMicron] * $def_units}]
set pattern {\(\s*(\d+)\s+\*\s*\)\s*(\(\s*(\d+)\s+\*\s+0\s*\))(?=\s*(?:NEW\s|;))|\(\s*\*\s+(\d+)\s*\)\s*(\(\s*\*\s+(\d+)\s+0\s*\))(?=\s*(?:NEW\s|;))}
set pieces {}
set start 0
set dropped 0
foreach {whole x_from x_end x_to y_from y_end y_to} [regexp -all -indices -inline $pattern $text] {
  if {[lindex $x_end 0] >= 0} {
    lassign [list $x_from $x_end $x_to] from end to
  } else {
    lassign [list $y_from $y_end $y_to] from end to
  }
  set distance [expr {abs([string range $text {*}$to] - [string range $text {*}$from])}]
  if {$distance > $reach} {
    continue
  }
  lappend pieces [string range $text $start [expr {[lindex $end 0] - 1}]]
  set start [expr {[lindex $end 1] + 1}]
  incr dropped
}
lappend pieces [string range $text $start end]
set stream_def [file rootname $def]_stream.def
set output [open $stream_def w]
puts -nonewline $output [join $pieces {}]
close $output
puts "Left $dropped short end segments out of $stream_def"

# Merge the DEF with the cell GDS
# The register file has no layout, so the merge leaves its cell empty, as GDS_ALLOW_EMPTY in the variables allows.
set log $folder/logs/gds_merge.log
set status [catch {
  exec klayout -zz -rd design_name=dcc -rd in_def=$stream_def -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd out_file=$gds \
    -rd tech_file=$lyt -rd layer_map= -r $::env(UTILS_DIR)/def2stream.py > $log 2>@1
} message]
puts [exec cat $log]
if {$status} {
  error "the GDS merge failed: $message"
}

# Fail on any missing LEF, via or cell, or any joined path, that the merge only warned about
set text [exec cat $log]
foreach pattern {{\[ERROR\]} {Could not find} {not found} {Unknown} {Joining path}} {
  if {[regexp -line -- "^.*$pattern.*\$" $text line]} {
    error "the GDS merge reported: $line"
  }
}
puts "Wrote $gds, [file size $gds] bytes"
