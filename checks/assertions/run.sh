#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:?output folder}
rtl=${2:-rtl}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PYTHON=${PYTHON:-python3}
models=$FLOW_HOME/platforms/asap7/verilog
build_limit=${ASSERTIONS_BUILD_SECONDS:-900}
run_limit=${ASSERTIONS_RUN_SECONDS:-120}
jobs=${ASSERTIONS_JOBS:-4}
bind_file=tb/ctc_bind_assertions.sv

fail() {
  echo "FAIL assertions: $*"
  exit 1
}

mkdir -p "$out"
rm -rf "$out/obj" "$out"/*.log "$out"/*.v "$out"/*.txt

# SOURCES AND RUNS
# The bench is the one in designs/ctc_top.json; the tile's design runs the same bench, so its runs join the list.
"$PYTHON" - "$rtl" "$out" designs/ctc_top.json designs/ctc_tile.json <<'EOF' || fail "cannot read the design files"
import json, sys

rtl, out, top, *others = sys.argv[1:]
designs = [json.load(open(name)) for name in [top] + others]
bench = designs[0]["bench"]
files = []
for design in designs:
    for name in design["files"] + design["bench"]["files"]:
        if name.startswith("rtl/"):
            name = rtl + name[3:]
        if name not in files:
            files.append(name)
runs = []
for design in designs:
    if design["bench"]["top"] != bench["top"]:
        sys.exit(f"{design['top']} has another bench top, {design['bench']['top']}")
    for entry in design["bench"]["plusargs"]:
        if entry not in runs:
            runs.append(entry)
with open(f"{out}/files.txt", "w") as stream:
    stream.write("\n".join(files) + "\n")
with open(f"{out}/include.txt", "w") as stream:
    stream.write("\n".join(bench["inc"] + [rtl]) + "\n")
with open(f"{out}/runs.txt", "w") as stream:
    stream.write("\n".join(runs) + "\n")
with open(f"{out}/bench.txt", "w") as stream:
    stream.write(f"{bench['top']}\n{designs[0]['clocks'][0]['period_ns']}\n")
EOF
mapfile -t files < "$out/files.txt"
mapfile -t includes < "$out/include.txt"
mapfile -t runs < "$out/runs.txt"
{ read -r bench_top; read -r period_ns; } < "$out/bench.txt"
[ "${#files[@]}" -gt 0 ] || fail "no source files"
[ "${#runs[@]}" -gt 0 ] || fail "no bench runs"
for file in "${files[@]}" "$bind_file"; do
  [ -f "$file" ] || fail "missing $file"
done

# KIT MODELS
source checks/common/kit_models.sh
kit_models "$out"
grep -q '^primitive altos_latch ' "$out/clock_gate_cell.v" || fail "no altos_latch primitive in the clock gate model"

# BUILD
# Unknowns in the models become values fixed at start-up, as in sign-off's bench.
include_flags=()
for folder in "${includes[@]}"; do
  include_flags+=("-I$folder")
done
start=$SECONDS
if ! timeout "$build_limit" verilator --binary --timing --assert --timescale 1ns/1ps \
    -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    -j "$jobs" --build-jobs "$jobs" --Mdir "$out/obj" -o bench --top-module "$bench_top" \
    "${include_flags[@]}" "$out/fakeram_256x128.v" "$out/fakeram_256x64.v" "$out/clock_gate_cell.v" \
    "${files[@]}" "$bind_file" > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -n 20
  fail "verilator could not build the bench, see $out/build.log"
fi
[ -x "$out/obj/bench" ] || fail "no bench binary in $out/obj"
echo "built in $((SECONDS - start)) s"

# RUNS
# Each bench instance reports its counts when the run ends: 8 tiles, 16 drain halves, 8 clock gates, 1 top.
failed=0
: > "$out/counts.txt"
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$out/run.$name.log"
  start=$SECONDS
  status=0
  # shellcheck disable=SC2086
  timeout "$run_limit" "$out/obj/bench" +verilator+seed+1 +verilator+error+limit+20 $entry +period_ns=$period_ns \
    > "$log" 2>&1 || status=$?
  problem=""
  if [ "$status" -eq 124 ]; then
    problem="timed out after $run_limit s"
  elif grep -qE 'Assertion failed|%Error' "$log"; then
    problem="assertion failed: $(grep -m 1 -E 'Assertion failed|%Error' "$log")"
  elif [ "$status" -ne 0 ]; then
    problem="exit status $status"
  elif grep -q 'BENCH FAIL' "$log" || ! grep -qx 'BENCH PASS' "$log"; then
    problem="no BENCH PASS"
  else
    for kind in tile:8 drain:16 gate:8 top:1; do
      count=$(grep -c "^ASSERTIONS ${kind%:*} " "$log" || true)
      [ "$count" = "${kind#*:}" ] || problem="$problem ${kind%:*} checkers $count of ${kind#*:}"
    done
  fi
  if [ -n "$problem" ]; then
    echo "FAIL run $name ($((SECONDS - start)) s): $problem"
    grep -E 'Assertion failed|%Error|BENCH FAIL|ERROR' "$log" | head -n 8 | sed 's/^/    /'
    failed=$((failed + 1))
  else
    echo "PASS run $name ($((SECONDS - start)) s)"
    grep '^ASSERTIONS ' "$log" >> "$out/counts.txt"
  fi
done
echo "assertions: $((${#runs[@]} - failed)) of ${#runs[@]} runs passed"
[ "$failed" -eq 0 ] || exit 1

# CHECKS REACHED
# Every count must be above zero over all runs, so that no assertion passes for want of a case.
awk '{ for (i = 4; i < NF; i += 2) total[$2 " " $i] += $(i + 1) }
  END { for (key in total) print key, total[key] }' "$out/counts.txt" | sort > "$out/totals.txt"
[ -s "$out/totals.txt" ] || fail "no counts reported"
sed 's/^/  /' "$out/totals.txt"
empty=$(awk '$3 == 0 { printf "%s %s ", $1, $2 }' "$out/totals.txt")
[ -z "$empty" ] || fail "counts at zero over all runs: $empty"
echo "PASS assertions: every run passed with every check reached"
