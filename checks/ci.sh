#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
PYTHON=${PYTHON:-python3}

passed=0
failed=0
failures=""

source checks/step.sh

cases_unchanged() {
  make --no-print-directory cases PYTHON="$PYTHON" && git diff --exit-code --stat -- tests/cases \
    && test -z "$(git status --porcelain -- tests/cases)"
}

# FUNCTION
# The bench, coverage and mutants of each level run beside the tile's flow.
function_checks() {
  step model-test make --no-print-directory model-test PYTHON="$PYTHON"
  step cases-unchanged cases_unchanged
  step check-xcheck make --no-print-directory check-xcheck
  step check-xcheck-fails make --no-print-directory check-xcheck-fails
  step check-xcheck-generic make --no-print-directory check-xcheck-generic
  step check-xcheck-generic-fails make --no-print-directory check-xcheck-generic-fails
  step check-power-up make --no-print-directory check-power-up
  step check-power-up-fails make --no-print-directory check-power-up-fails
  step assertions make --no-print-directory check-assertions
  step assertions-fails make --no-print-directory check-assertions-fails
  step signoff-top-function signoff run signoff/ctc_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/so_top_function
  step signoff-tile-function signoff run signoff/ctc_tile.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/so_tile_function
}

# The tile's chains are stitched at placement, so its placed netlist stands in for the final one.
scan_placed_tile() {
  local netlist=build/scan/ctc_tile_placed.v
  make --no-print-directory scan-netlist SCAN_ODB=build/ctc_tile/results/asap7/ctc_tile/base/3_place.odb \
    SCAN_ODB_NETLIST=$netlist \
    && make --no-print-directory check-scan-tile SCAN_TILE_NETLIST=$netlist \
    && make --no-print-directory check-scan-fails SCAN_TILE_NETLIST=$netlist
}

# FLOW
flow_checks() {
  step tile-place make --no-print-directory ci-tile
  step signoff-tile-early signoff run signoff/ctc_tile.toml --early build/ctc_tile/results/asap7/ctc_tile/base/3_place.odb -j 4 --out build/ci/so_tile_early
  step check-floorplan-tile make --no-print-directory check-floorplan-tile
  step check-floorplan-fails-tile make --no-print-directory check-floorplan-fails-tile
  step check-scan-tile scan_placed_tile
  step top-synth make --no-print-directory top-synth
  step check-xcheck-netlist make --no-print-directory check-xcheck-netlist XCHECK_NETLIST=build/ctc_top/results/asap7/ctc_top/base/1_2_yosys.v
  step check-xcheck-netlist-fails make --no-print-directory check-xcheck-netlist-fails-flag \
    XCHECK_NETLIST=build/ctc_top/results/asap7/ctc_top/base/1_2_yosys.v
  step signoff-top-early signoff run signoff/ctc_top.toml --early build/ctc_top/results/asap7/ctc_top/base/1_2_yosys.v -j 4 --out build/ci/so_top_early
}

rm -f "$LOGS"/*.result
function_checks > "$LOGS/function.out" 2>&1 &
function_pid=$!
flow_checks > "$LOGS/flow.out" 2>&1 &
flow_pid=$!
wait $function_pid $flow_pid
cat "$LOGS/function.out" "$LOGS/flow.out"

for result in "$LOGS"/*.result; do
  if [ "$(cat "$result")" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
expected=21
if [ $((passed + failed)) -ne $expected ]; then
  echo "only $((passed + failed)) of $expected steps reported a result"
  failed=$((failed + expected - passed - failed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
