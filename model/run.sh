#!/usr/bin/env bash
# Murphi protocol model runs

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
model_dir=${MODEL_DIR:-$root/model}
work=${MODEL_WORK:-$root/build/model}
limit=${MODEL_LIMIT:-300}
threads=${MODEL_THREADS:-4}

# Each run is a model name, optionally with constants to override
runs=(
  "messages"
  "pipeline"
  "pipeline:RDLAT=2,TAG_1=2,TAG_2=3"
  "pipeline:FAW=6,REFI=4,ENTRIES=2,RLINES=2,TAG_CONTEXTS=1"
  "pipeline:REFI=4,ENTRIES=2,RLINES=2,TAG_CONTEXTS=1"
)

fail() {
  echo "model: FAIL: $*" >&2
  exit 1
}

# Check the tools
for tool in rumur gcc timeout stdbuf; do
  command -v "$tool" >/dev/null || fail "$tool not found (rumur is Debian's package rumur)"
done
mkdir -p "$work"
echo "model: $(rumur --version 2>&1 | head -n 1), limit ${limit} s per run, $threads threads"

summary=()
for run in "${runs[@]}"; do
  name=${run%%:*}
  overrides=""
  if [[ $run == *:* ]]; then
    overrides=${run#*:}
  fi
  label=$name
  source_file=$model_dir/dcc_$name.m
  [[ -f $source_file ]] || fail "missing model $source_file"

  # Apply the constant overrides to a copy
  model_file=$work/dcc_$name.m
  cp "$source_file" "$model_file"
  if [[ -n $overrides ]]; then
    IFS=, read -ra pairs <<< "$overrides"
    for pair in "${pairs[@]}"; do
      const=${pair%%=*}
      value=${pair#*=}
      grep -qE "^  $const: [^;]+;" "$model_file" || fail "$label: no constant $const in $source_file"
      sed -i -E "s/^  $const: [^;]+;/  $const: $value;/" "$model_file"
      label=$label.$const$value
    done
    model_file=$work/dcc_$label.m
    mv "$work/dcc_$name.m" "$model_file"
  fi

  # Generate and compile the verifier
  echo "model: $label: generating the verifier"
  rumur --threads "$threads" --output "$work/$label.c" "$model_file" \
    || fail "$label: rumur rejected the model"
  echo "model: $label: compiling"
  gcc -O2 -mcx16 -o "$work/$label" "$work/$label.c" -lpthread \
    || fail "$label: the verifier did not compile"

  # Check the model, printing progress about every 20 s
  echo "model: $label: checking"
  log=$work/$label.log
  set +e
  timeout "$limit" stdbuf -oL "$work/$label" 2>&1 | tee "$log" | awk '
    /states explored in/ {
      for (i = 1; i <= NF; i++) if ($i == "in") seconds = $(i + 1) + 0
      if (seconds >= next_report) {
        print "model: '"$label"': " $3 " states after " seconds " s"
        fflush()
        next_report = seconds + 20
      }
    }
    /trying to prove/ {
      print "model: '"$label"': proving the liveness property"
      fflush()
    }
    /further liveness constraints proved/ {
      if (++liveness_lines % 20 == 0) {
        print "model: '"$label"': " $(NF - 1) " states left to prove live"
        fflush()
      }
    }'
  status=${PIPESTATUS[0]}
  set -e
  if [[ $status -eq 124 ]]; then
    fail "$label: no result within $limit s (log $log)"
  fi
  if grep -q "error(s) found" "$log" || [[ $status -ne 0 ]]; then
    grep -A 3 "error trace for" "$log" >&2 || true
    fail "$label: the checker found an error, exit status $status (trace in $log)"
  fi
  grep -q "No error found" "$log" || fail "$label: no verdict in $log"
  line=$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9.]+s" "$log" | tail -n 1) \
    || fail "$label: no state count in $log"
  states=$(echo "$line" | awk '{print $1}')
  seconds=$(echo "$line" | sed -E 's/.* in ([0-9.]+)s.*/\1/')
  summary+=("model: $label: PASS $states states in $seconds s")
done

printf '%s\n' "${summary[@]}"
echo "model: ${#summary[@]} passed, 0 failed"
