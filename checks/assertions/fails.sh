#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:?output folder}
only=${2:-}
lanes=2                                        # two builds of two jobs each

mkdir -p "$out"

# Applies one fault to a copy of rtl/ and requires the runs to fail on the assertion that its patch names.
check_fault() {
  local patch=$1
  local name work label caught
  local start=$SECONDS
  name=$(basename "$patch" .patch)
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"

  # PATCHED COPY
  label=$(sed -n '2s/^Caught by: *//p' "$patch")
  if ! head -n 1 "$patch" | grep -q '^Deliberate test fault' || [ -z "$label" ]; then
    echo "FAIL $name: the patch does not open with its fault and the assertion that catches it"
    return 1
  fi
  cp -r rtl "$work/rtl"
  if ! patch -p1 -F0 -N --no-backup-if-mismatch -d "$work" < "$patch" > "$work/patch.log" 2>&1; then
    sed 's/^/    /' "$work/patch.log"
    echo "FAIL $name: the patch does not apply to rtl/"
    return 1
  fi
  if diff -rq rtl "$work/rtl" > /dev/null; then
    echo "FAIL $name: the patch changed nothing"
    return 1
  fi

  # RUNS
  if ASSERTIONS_JOBS=2 checks/assertions/run.sh "$work/run" "$work/rtl" > "$work/run.log" 2>&1; then
    tail -n 5 "$work/run.log" | sed 's/^/    /'
    echo "FAIL $name: every run passed with the fault in"
    return 1
  fi
  if grep -q '^FAIL assertions:' "$work/run.log"; then
    tail -n 20 "$work/run.log" | sed 's/^/    /'
    echo "FAIL $name: the runs stopped before their verdicts"
    return 1
  fi
  caught=$(grep -l -E "%Error.*\b$label: " "$work"/run/run.*.log 2>/dev/null | wc -l)
  if [ "$caught" -eq 0 ]; then
    grep -E '^FAIL|^ ' "$work/run.log" | head -n 20
    echo "FAIL $name: the runs failed, but not on $label"
    return 1
  fi
  echo "PASS $name: $label failed in $caught of $(wc -l < "$work/run/runs.txt") runs ($((SECONDS - start)) s)"
}

# FAULTS
patches=()
for patch in checks/assertions/mutants/*.patch; do
  [ -f "$patch" ] || continue
  [ -z "$only" ] || [ "$(basename "$patch" .patch)" = "$only" ] && patches+=("$patch")
done
[ "${#patches[@]}" -gt 0 ] || { echo "FAIL no fault patch in checks/assertions/mutants${only:+ named $only}"; exit 1; }

for patch in "${patches[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$lanes" ]; do
    wait -n
  done
  name=$(basename "$patch" .patch)
  check_fault "$patch" > "$out/$name.result" 2>&1 &
done
wait

# VERDICT
failed=0
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  cat "$out/$name.result"
  grep -q "^PASS $name:" "$out/$name.result" || failed=$((failed + 1))
done
echo "assertions-fails: $((${#patches[@]} - failed)) of ${#patches[@]} faults caught"
[ "$failed" -eq 0 ]
