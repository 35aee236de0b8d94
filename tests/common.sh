# Shared settings of the check scripts

# Run from the repository root
cd "$(dirname "${BASH_SOURCE[0]}")/.." || exit 1
SCRATCH=${CHECK_SCRATCH:-${CHECK_ROOT:-build/checks}/$CHECK}
mkdir -p "$SCRATCH" || exit 1

say() {
  echo "$CHECK: $*"
}

fail() {
  echo "$CHECK FAIL: $*"
  exit 1
}

need_tool() {
  for tool in "$@"; do
    command -v "$tool" > /dev/null || fail "tool $tool not found"
  done
}

need_file() {
  for file in "$@"; do
    [ -s "$file" ] || fail "missing input $file"
  done
}

# Print each line of a log that matches none of the given patterns
unknown_lines() {
  local log=$1
  shift
  local pattern
  local args=()
  for pattern in "$@"; do
    args+=(-e "$pattern")
  done
  grep -v -E "${args[@]}" "$log"
}

# Name the kit's RVT cell models
need_kit_models() {
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  local directory=$FLOW_HOME/platforms/asap7/verilog/stdcell
  KIT_MODELS=(
    "$directory/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    "$directory/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    "$directory/asap7sc7p5t_AO_RVT_TT_201020.v"
    "$directory/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  )
  need_file "${KIT_MODELS[@]}"
}

# Read a file list from the design file, design.json unless DESIGN_FILE names another
DESIGN_FILE=${DESIGN_FILE:-design.json}
design_list() {
  python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
node = design
for key in sys.argv[2:]:
    node = node[key]
print("\n".join(node))' "$DESIGN_FILE" "$@" || fail "cannot read $* from $DESIGN_FILE"
}

# Name the databases with a clock tree, furthest first
# The signed-off database comes first, then the earlier back-end stages.
TREE_DATABASES=(
  build/backend/10_final.odb
  build/backend/9_route.odb
  build/backend/8_grt.odb
  build/backend/7_repair.odb
  build/backend/6_cts.odb
)
# Pick the first database that exists
first_database() {
  local database
  for database in "$@"; do
    if [ -s "$database" ]; then
      echo "$database"
      return 0
    fi
  done
  return 1
}
