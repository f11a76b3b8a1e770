#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:?output folder}
rtl=${2:-rtl}
design=${3:-designs/ctc_top.json}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PYTHON=${PYTHON:-python3}
models=$FLOW_HOME/platforms/asap7/verilog
seeds=${POWERUP_SEEDS:-24}
jobs=${POWERUP_JOBS:-3}
build_limit=${POWERUP_BUILD_SECONDS:-900}
run_limit=${POWERUP_RUN_SECONDS:-60}
tests=(power_up_running power_up_cfg_idle)

fail() {
  echo "FAIL power-up: $*"
  exit 1
}

[ "$jobs" -ge 1 ] && [ "$jobs" -le 3 ] || fail "POWERUP_JOBS must lie between 1 and 3"
[ "$seeds" -ge 1 ] || fail "POWERUP_SEEDS must be at least 1"
command -v verilator > /dev/null || fail "no verilator on the path"
[ -d "$rtl" ] || fail "no RTL folder $rtl"
[ -f "$design" ] || fail "missing $design"

mkdir -p "$out"
rm -rf "$out/obj" "$out/runs" "$out"/*.log "$out"/*.v "$out"/*.txt

# SOURCES
# The design's own files with rtl/ read from the given folder, and the bench of the working tree.
"$PYTHON" - "$rtl" "$out" "$design" <<'EOF' || fail "cannot read $design"
import json, sys

rtl, out, name = sys.argv[1:]
design = json.load(open(name))
bench = design["bench"]
files = []
for path in design["files"] + bench["files"]:
    if path.startswith("rtl/"):
        path = rtl + path[3:]
    files.append(path)
with open(f"{out}/files.txt", "w") as stream:
    stream.write("\n".join(files) + "\n")
with open(f"{out}/include.txt", "w") as stream:
    stream.write("\n".join(bench["inc"] + [rtl]) + "\n")
with open(f"{out}/bench.txt", "w") as stream:
    stream.write(f"{bench['top']}\n{design['clocks'][0]['period_ns']}\n")
EOF
mapfile -t files < "$out/files.txt"
mapfile -t includes < "$out/include.txt"
{ read -r bench_top; read -r period_ns; } < "$out/bench.txt"
[ "${#files[@]}" -gt 0 ] || fail "no source files"
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# KIT MODELS
source checks/common/kit_models.sh
kit_models "$out"

# BUILD
# As sign-off builds the bench, with every flop and variable left unset given a value at start-up.
include_flags=()
for folder in "${includes[@]}"; do
  include_flags+=("-I$folder")
done
start=$SECONDS
if ! timeout "$build_limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j "$jobs" --build-jobs "$jobs" --Mdir "$out/obj" -o bench \
    --top-module "$bench_top" "${include_flags[@]}" "$out/fakeram_256x128.v" "$out/fakeram_256x64.v" \
    "$out/clock_gate_cell.v" "${files[@]}" > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -n 20
  fail "verilator could not build the bench, see $out/build.log"
fi
[ -x "$out/obj/bench" ] || fail "no bench binary in $out/obj"
echo "built in $((SECONDS - start)) s"

# RUNS
# Each run starts from its own random flop values.
run_seed() {
  local test=$1 seed=$2
  local log=$out/runs/$test.$seed.log
  local status=0 problem="" start=$SECONDS
  timeout "$run_limit" "$out/obj/bench" +verilator+rand+reset+2 +verilator+seed+"$seed" +test="$test" \
    +period_ns="$period_ns" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    problem="timed out after $run_limit s"
  elif grep -q '%Error' "$log"; then
    problem="simulator error: $(grep -m 1 '%Error' "$log")"
  elif grep -q '^BENCH FAIL' "$log"; then
    problem=$(grep -m 1 ' ERROR ' "$log" | sed 's/^.* ERROR //' || true)
    problem=${problem:-BENCH FAIL with no error line}
  elif [ "$status" -ne 0 ]; then
    problem="exit status $status"
  elif ! grep -qx 'BENCH PASS' "$log"; then
    problem="no verdict"
  fi
  if [ -n "$problem" ]; then
    echo "FAIL $test seed $seed ($((SECONDS - start)) s): $problem"
    grep ' ERROR ' "$log" | sed -n '2,4s/^/    /p' || true
  else
    echo "PASS $test seed $seed ($((SECONDS - start)) s): $(grep -m 1 'ld_ready high at [0-9]' "$log" | sed 's/^[^:]*: //')"
  fi
}

mkdir -p "$out/runs"
start=$SECONDS
for test in "${tests[@]}"; do
  for seed in $(seq 1 "$seeds"); do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    run_seed "$test" "$seed" > "$out/runs/$test.$seed.result" 2>&1 &
  done
done
wait

# VERDICT
failed=0
for test in "${tests[@]}"; do
  test_failed=0
  for seed in $(seq 1 "$seeds"); do
    result=$out/runs/$test.$seed.result
    if [ -s "$result" ]; then
      cat "$result"
    else
      echo "FAIL $test seed $seed: no result"
    fi
    grep -q "^PASS $test seed $seed " "$result" 2> /dev/null || test_failed=$((test_failed + 1))
  done
  echo "$test: $((seeds - test_failed)) of $seeds seeds passed"
  failed=$((failed + test_failed))
done
runs=$((${#tests[@]} * seeds))
echo "runs took $((SECONDS - start)) s"
[ "$failed" -eq 0 ] || fail "$failed of $runs runs failed"
echo "PASS power-up: $runs of $runs runs passed"
