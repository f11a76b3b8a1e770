#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/signoff_all
mkdir -p "$LOGS"
start_all=$SECONDS
failed=""

source checks/step.sh
rm -f "$LOGS"/*.result

# LAYOUT AND SIGN-OFF
# The tile's sign-off (3 jobs) runs beside the top's flow (12 threads), which reads only the tile's views.
step tile make --no-print-directory tile-abstract
step signoff-tile signoff run signoff/ctc_tile.toml -j 3 --out build/signoff/ctc_tile &
tile_signoff=$!
step top make --no-print-directory top
wait $tile_signoff
step signoff-top signoff run signoff/ctc_top.toml -j 8 --out build/signoff/ctc_top

# OWN CHECKS
step views make --no-print-directory views
step check-views make --no-print-directory check-views
step check-views-fails make --no-print-directory check-views-fails
step scan-tile make --no-print-directory check-scan-tile
step scan-top make --no-print-directory check-scan-top
step scan-fails make --no-print-directory check-scan-fails
step xcheck make --no-print-directory check-xcheck
step xcheck-fails make --no-print-directory check-xcheck-fails
step xcheck-generic make --no-print-directory check-xcheck-generic
step xcheck-generic-fails make --no-print-directory check-xcheck-generic-fails
step xcheck-netlist make --no-print-directory check-xcheck-netlist XCHECK_NETLIST=build/ctc_top/results/asap7/ctc_top/base/1_2_yosys.v
step xcheck-netlist-fails make --no-print-directory check-xcheck-netlist-fails-flag \
  XCHECK_NETLIST=build/ctc_top/results/asap7/ctc_top/base/1_2_yosys.v
step power-up make --no-print-directory check-power-up
step power-up-fails make --no-print-directory check-power-up-fails
step assertions make --no-print-directory check-assertions
step assertions-fails make --no-print-directory check-assertions-fails
step csr-lost make --no-print-directory check-csr-lost
step csr-lost-fails make --no-print-directory check-csr-lost-fails
step flat-timing make --no-print-directory flat-timing
step loop-report make --no-print-directory loop-report
step flat-fails make --no-print-directory check-flat-fails
step layout-tile make --no-print-directory layout-figures-tile clock-tree-tile
step layout-top make --no-print-directory layout-figures-top clock-tree-top
step layout-fails make --no-print-directory check-layout-fails
step clock-gates make --no-print-directory check-clock-gates-top
step floorplan make --no-print-directory check-floorplan-tile check-floorplan-top
step floorplan-fails make --no-print-directory check-floorplan-fails

echo "make signoff took $((SECONDS - start_all)) s"
for result in "$LOGS"/*.result; do
  if [ "$(cat "$result")" != pass ]; then
    failed="$failed $(basename "$result" .result)"
  fi
done
if [ -n "$failed" ]; then
  echo "failed:$failed"
  exit 1
fi
