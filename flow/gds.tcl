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

# Merge the DEF with the cell GDS
# The register file has no layout, so the merge leaves its cell empty, as GDS_ALLOW_EMPTY in the variables allows.
set log $folder/logs/gds_merge.log
set status [catch {
  exec klayout -zz -rd design_name=dcc -rd in_def=$def -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd out_file=$gds \
    -rd tech_file=$lyt -rd layer_map= -r $::env(UTILS_DIR)/def2stream.py > $log 2>@1
} message]
puts [exec cat $log]
if {$status} {
  error "the GDS merge failed: $message"
}

# Fail on any missing LEF, via or cell that the merge only warned about
set text [exec cat $log]
foreach pattern {{\[ERROR\]} {Could not find} {not found} {Unknown}} {
  if {[regexp -line -- "^.*$pattern.*\$" $text line]} {
    error "the GDS merge reported: $line"
  }
}
puts "Wrote $gds, [file size $gds] bytes"
