#!/bin/sh
# Hand-off manifest

# Name the folder, the database and the checkout
set -eu
views=$1
database=$2
if [ ! -s "$database" ]; then
  echo "manifest: $database is missing" >&2
  exit 1
fi
commit=$(git rev-parse HEAD)
changed=$(git --no-optional-locks status --porcelain)

# Name the record that sign-off's --record rewrites apart from other changes
if [ "$changed" = " M runs/signoff.csv" ]; then
  commit="$commit, runs/signoff.csv renewed by this run's sign-off"
elif [ -n "$changed" ]; then
  commit="$commit-dirty"
fi
openroad_version="OpenROAD $(openroad -version | tr -d ' ')"
klayout_version=$(klayout -v)
signoff_version=$(signoff --version)

# Write the header
manifest=$views/MANIFEST
{
  echo "Hand-off views of dcc"
  echo
  echo "database  $database, $(stat -L -c %s "$database") bytes"
  echo "commit    $commit"
  echo
  printf "%-32s %12s  %s\n" file bytes "written by"
} > "$manifest"

# List every view with the tool and script that wrote it
count=0
for path in $(cd "$views" && find . -type f ! -name MANIFEST ! -name '*.log' ! -name '*.stamp' ! -name '*.done' ! -path './model_*' | sort); do
  file=${path#./}
  case $file in
    dcc.lef) writer="$openroad_version, write_abstract_lef in flow/views.tcl" ;;
    dcc_*.lib) writer="$openroad_version, write_timing_model in flow/views.tcl" ;;
    dcc_*_clocks.txt) writer="$openroad_version, mean_clock_arrival in flow/views.tcl" ;;
    dcc_*.sdc) writer="$openroad_version, write_sdc in flow/views.tcl" ;;
    dcc.v) writer="$openroad_version, write_verilog in flow/final.tcl" ;;
    dcc.spef) writer="$openroad_version, write_spef in flow/final.tcl" ;;
    dcc.gds) writer="$klayout_version, def2stream.py in flow/gds.tcl" ;;
    timing/*) writer="$signoff_version, a copy of its own report" ;;
    checks/*) writer="the read-back check of the same name in scripts/" ;;
    *) echo "manifest: no writer known for $file" >&2; exit 1 ;;
  esac
  printf "%-32s %12s  %s\n" "$file" "$(stat -L -c %s "$views/$file")" "$writer" >> "$manifest"
  count=$((count + 1))
done
echo "manifest: $count files listed in $manifest"
