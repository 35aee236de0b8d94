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
  "pipeline:FAW=6,REFI=4,ENTRIES=2,RLINES=2,TAG_CONTEXTS=1,READY_STAGE=false"
  "pipeline:REFI=4,ENTRIES=2,RLINES=2,TAG_CONTEXTS=1"
)

# Each fault is a patch in model/faults, the run it is checked in, and the error it must raise
# The liveness faults run with two banks, because a liveness verdict needs the whole proof.
faults=(
  "grant_any_order messages same-set requests executed out of arrival order"
  "start_oldest_first pipeline:REFI=4,ENTRIES=2,RLINES=2,TAG_CONTEXTS=1 tag reads started ahead of a due bank's open row"
  "ref_first_with_window pipeline:REFI=4,ENTRIES=2,RLINES=2,TAG_CONTEXTS=1 ACT ahead of a late bank's waiting REF"
  "context_at_start pipeline an access that writes tags holds a tag context from its ACT to its last write"
  "hold_oldest_writes pipeline a waiting write issues within the bound"
  "hold_while_overdue pipeline cover \"the hold outlasts the overdue write\" not hit"
  "ref_after_access pipeline:REFI=4,ENTRIES=2,RLINES=2,TAG_CONTEXTS=1 a late bank's REF issues within the bound"
  "due_act_allowed pipeline:REFI=4,ENTRIES=2,RLINES=2,TAG_CONTEXTS=1 ACT of a due bank's access ahead of its REF"
  "due_bank_granted pipeline:REFI=4,ENTRIES=2,RLINES=2,TAG_CONTEXTS=1 new access to a due bank"
  "due_access_holds_acts pipeline:REFI=4,ENTRIES=2,RLINES=2,TAG_CONTEXTS=1 ACT held back from a free row slot"
  "ready_ref_first pipeline:REFI=4,ENTRIES=2,RLINES=2,TAG_CONTEXTS=1 only a late bank's REF holds back ACTs"
  "ref_after_act pipeline:REFI=4,ENTRIES=2,RLINES=2,TAG_CONTEXTS=1 a ready REF takes a place that an ACT could take"
  "ref_open_row pipeline:REFI=4,ENTRIES=2,RLINES=2,TAG_CONTEXTS=1 a REF is requested only for a ready bank with a closed row"
  "ref_ignores_window pipeline:FAW=6,REFI=4,ENTRIES=2,RLINES=2,TAG_CONTEXTS=1,READY_STAGE=false more than WINDOW ACT or REF commands within FAW cycles"
  "ready_ref_next_place pipeline:FAW=6,REFI=4,ENTRIES=2,RLINES=2,TAG_CONTEXTS=1,READY_STAGE=false a ready REF takes no window place that an ACT waits for"
  "dependency_kept pipeline:BANKS=2,REFI=4,ENTRIES=2,RLINES=2,TAG_CONTEXTS=1 liveness property \"the queue drains\" violated"
  "ref_keeps_ready pipeline:BANKS=2,REFI=4,ENTRIES=2,RLINES=2,TAG_CONTEXTS=1 liveness property \"every ready bank is refreshed\" violated"
)

mode=models
if [[ ${1:-} == faults ]]; then
  mode=faults
fi

fail() {
  echo "model: FAIL: $*" >&2
  exit 1
}

# Check the tools
for tool in rumur gcc timeout stdbuf patch; do
  command -v "$tool" >/dev/null || fail "$tool not found (rumur is Debian's package rumur)"
done
mkdir -p "$work"
echo "model: $(rumur --version 2>&1 | head -n 1), limit ${limit} s per run, $threads threads"

# Build and run one verifier: run spec, fault name or empty; sets label, log and status
check() {
  local run=$1
  local fault=$2
  local name=${run%%:*}
  local overrides=""
  if [[ $run == *:* ]]; then
    overrides=${run#*:}
  fi
  label=$name
  local source_file=$model_dir/dcc_$name.m
  [[ -f $source_file ]] || fail "missing model $source_file"

  # Apply the constant overrides to a copy
  local model_file=$work/dcc_$name.m
  cp "$source_file" "$model_file"
  if [[ -n $overrides ]]; then
    local pairs pair const value
    IFS=, read -ra pairs <<< "$overrides"
    for pair in "${pairs[@]}"; do
      const=${pair%%=*}
      value=${pair#*=}
      grep -qE "^  $const: [^;]+;" "$model_file" || fail "$label: no constant $const in $source_file"
      sed -i -E "s/^  $const: [^;]+;/  $const: $value;/" "$model_file"
      label=$label.$const$value
    done
  fi

  # Plant the fault
  if [[ -n $fault ]]; then
    patch --quiet --no-backup-if-mismatch "$model_file" "$model_dir/faults/$fault.diff" \
      || fail "$fault: the patch does not apply to $source_file"
    label=$label.$fault
  fi
  if [[ $label != "$name" ]]; then
    mv "$model_file" "$work/dcc_$label.m"
    model_file=$work/dcc_$label.m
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
  [[ $status -ne 124 ]] || fail "$label: no result within $limit s (log $log)"
}

# Read the final state count and time of a log
result() {
  local line
  line=$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9.]+s" "$log" | tail -n 1) \
    || fail "$label: no state count in $log"
  echo "$(echo "$line" | awk '{print $1}') states in $(echo "$line" | sed -E 's/.* in ([0-9.]+)s.*/\1/') s"
}

summary=()
if [[ $mode == models ]]; then
  for run in "${runs[@]}"; do
    check "$run" ""
    if grep -q "error(s) found" "$log" || [[ $status -ne 0 ]]; then
      grep -A 3 "error trace for" "$log" >&2 || true
      fail "$label: the checker found an error, exit status $status (trace in $log)"
    fi
    grep -q "No error found" "$log" || fail "$label: no verdict in $log"
    summary+=("model: $label: PASS $(result)")
  done
  printf '%s\n' "${summary[@]}"
  echo "model: ${#summary[@]} passed, 0 failed"
  exit 0
fi

# Each planted fault must make its run fail with its own error
for entry in "${faults[@]}"; do
  read -r fault run expect <<< "$entry"
  check "$run" "$fault"
  [[ $status -ne 0 ]] || fail "$label: the fault was not found (log $log)"
  grep -qF "$expect" "$log" || fail "$label: failed without \"$expect\" (log $log)"
  steps=$(grep -c "^Rule " "$log" || true)
  summary+=("model: $label: caught, \"$expect\", trace of $steps rules, $(result)")
done
printf '%s\n' "${summary[@]}"
echo "model: ${#summary[@]} faults caught, 0 missed"
