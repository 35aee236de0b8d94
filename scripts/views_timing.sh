#!/bin/sh
# Signed-off timing reports for the hand-off

# Name the sign-off run, the database and the folder for the copies
set -eu
signoff_run=$1
database=$2
timing=$3

# Check that the sign-off timed this database
report=$signoff_run/report.json
if [ ! -s "$report" ]; then
  echo "FAIL timing: $report is missing"
  exit 1
fi
hash=$(sha256sum "$database" | cut -d' ' -f1)
if ! grep -q "\"build/backend/10_final.odb\": \"$hash\"" "$report"; then
  echo "FAIL timing: $report was not made from $database"
  exit 1
fi

# Copy the setup and hold reports of each mode at the slow and fast corners
for mode in FUNC_HI FUNC_LO SHIFT; do
  for corner in SS FF; do
    mkdir -p "$timing/$mode/$corner"
    for file in setup.rpt hold.rpt; do
      if [ ! -s "$signoff_run/timing/$mode/$corner/$file" ]; then
        echo "FAIL timing: $signoff_run/timing/$mode/$corner/$file is missing"
        exit 1
      fi
      cp "$signoff_run/timing/$mode/$corner/$file" "$timing/$mode/$corner/$file"
    done
    setup=$(awk '/slack \(/ {if (worst == "" || $1 < worst) worst = $1} END {print worst}' "$timing/$mode/$corner/setup.rpt")
    hold=$(awk '/slack \(/ {if (worst == "" || $1 < worst) worst = $1} END {print worst}' "$timing/$mode/$corner/hold.rpt")
    echo "Copied $mode $corner: worst setup slack $setup ns, worst hold slack $hold ns in the reports"
  done
done
