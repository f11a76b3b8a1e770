#!/usr/bin/env bash
set -uo pipefail
level=$1
views=$2
database=$3
logs=$4
status=0
mkdir -p "$(dirname "$logs")"

# FILES
# The copied views must equal the layout's files and the constraints.
layout=$(dirname "$database")
declare -A sources=([$level.gds]=$layout/6_final.gds [${level}_func.sdc]=constraints/${level}_func.sdc
  [${level}_shift.sdc]=constraints/${level}_shift.sdc [$level.lef]= [$level.v]=)
for corner in $VIEWS_CORNERS; do
  sources[${level}_$corner.lib]=
  sources[${level}_$corner.spef]=$layout/6_final.spef
done
problems=()
for name in $(printf '%s\n' "${!sources[@]}" | sort); do
  if [ ! -s "$views/$name" ]; then
    problems+=("no $name")
  elif [ -n "${sources[$name]}" ] && ! cmp -s "$views/$name" "${sources[$name]}"; then
    problems+=("$name differs from ${sources[$name]}")
  fi
done
if [ ${#problems[@]} -eq 0 ]; then
  echo "PASS $level files: ${#sources[@]} views, the copies equal to their sources"
else
  listed=$(printf '%s, ' "${problems[@]}")
  echo "FAIL $level files: ${listed%, }"
  status=1
fi

# LIBERTY AND LEF
VIEWS_LEVEL=$level VIEWS_DIR=$views timeout 600 sta -no_init -no_splash -exit checks/views/liberty.tcl \
  > "${logs}_liberty.log" 2>&1 || status=1
VIEWS_LEVEL=$level VIEWS_DIR=$views VIEWS_DB=$database timeout 600 openroad -no_init -no_splash -exit -threads 2 \
  checks/views/lef.tcl > "${logs}_lef.log" 2>&1 || status=1

# A session counts only if it ends in its summary with nothing failed and the tool reported nothing.
tool_message='^(Error|Warning|\[(ERROR|WARNING) )'
for log in "${logs}_liberty.log" "${logs}_lef.log"; do
  grep -E '^(PASS|FAIL) ' "$log"
  grep -E "$tool_message" "$log" | head -n 3 | sed 's/^/FAIL tool: /'
  if grep -qE "$tool_message" "$log" || ! grep -qE '^[0-9]+ passed, 0 failed$' "$log"; then
    echo "FAIL $level: $log did not run through clean"
    status=1
  fi
done
exit $status
