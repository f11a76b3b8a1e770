#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
models=$FLOW_HOME/platforms/asap7/verilog
limit=${XCHECK_SECONDS:-60}

fail() {
  echo "FAIL xcheck: $*"
  exit 1
}

# OPTIONS
# --rtl takes the RTL from another folder, --netlist simulates the top as that gate netlist, and
# --generic synthesizes the top to yosys's own cells and simulates that netlist.
rtl_folder=rtl
netlist=
generic=0
while [ $# -gt 0 ]; do
  case $1 in
    --rtl | --netlist)
      [ $# -ge 2 ] || fail "$1 needs a value"
      if [ "$1" = --rtl ]; then rtl_folder=${2%/}; else netlist=$2; fi
      shift 2
      ;;
    --generic)
      generic=1
      shift
      ;;
    *) break ;;
  esac
done
[ $# -ge 1 ] || fail "no output folder"
out=$1
shift
[ -z "$netlist" ] || [ "$generic" = 0 ] || fail "--netlist and --generic exclude each other"
if [ -n "$netlist" ]; then
  name="ctc_top netlist $netlist"
elif [ "$generic" = 1 ]; then
  name="ctc_top generic netlist of $rtl_folder"
else
  name="ctc_top RTL"
fi

mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.vvp "$out"/*.v

# RTL FILES
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/ctc_top.json) || fail "cannot read the file list of designs/ctc_top.json"
[ "${#files[@]}" -gt 0 ] || fail "designs/ctc_top.json lists no files"
for i in "${!files[@]}"; do
  files[$i]=$rtl_folder/${files[$i]#rtl/}
done
for replacement in "$@"; do
  original=${replacement%%=*}
  found=0
  for i in "${!files[@]}"; do
    if [ "${files[$i]}" = "$original" ]; then
      files[$i]=${replacement#*=}
      found=1
    fi
  done
  [ "$found" = 1 ] || fail "$original is not in the file list"
done
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# KIT MODELS
# The kit's models are read from the platform and rewritten here for Icarus, which cannot parse
# their specify blocks. The flops and latches drive their function from the delayed_ nets of
# their timing checks, so those nets are tied to the pins instead, and the rest of each model's
# timing part is dropped, since its nets would then clash with the function's. The kit models
# RVT only, and the LVT cells have the same function, so the names are changed to LVT.
# Flop and latch outputs are held back by 20 ps. Without delays, a flop behind a clock gate
# would race the flops on the ungated clock and could take their new values.
seq=$models/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit=("$models"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$seq")
for file in "$models/fakeram_256x128.v" "$models/fakeram_256x64.v" "${kit[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
for ram in fakeram_256x128 fakeram_256x64; do
  sed '/^ *specify/,/^ *endspecify/d' "$models/$ram.v" > "$out/$ram.v"
done
sed -E -e '/^\s*\/\/ Timing/,/^endmodule/{/^endmodule/!d}' -e '/^\s*specify/,/^\s*endspecify/d' \
  -e 's/delayed_//g' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
  -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.02) (\2, \3);/' "${kit[@]}" > "$out/kit_cells.v"
for cell in ICGx1 ICGx2 DFFHQNx1 INVx1 NAND2x1 TIELOx1; do
  grep -q "^module ${cell}_ASAP7_75t_L " "$out/kit_cells.v" || fail "no $cell model in the kit"
done
[ "$(grep -c 'buf #(0.02)' "$out/kit_cells.v")" -gt 0 ] || fail "no flop output found in $seq"
! grep -q 'delayed_\|specify' "$out/kit_cells.v" || fail "the kit models were not rewritten cleanly"

# TILE NETLIST
# Icarus 13 cannot elaborate the tile: it rejects whole unpacked-array assignments such as
# "fp16_significand <= fp16_significand_next" and unpacked-array ports bound to a slice of a
# two-dimensional array. The tile is therefore simulated as the netlist that yosys writes from
# its RTL, unoptimised and flattened, and everything around it is RTL or the top's netlist.
printf '(* blackbox *)\nmodule ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);\nendmodule\n' \
  > "$out/clock_gate_blackbox.v"
if ! timeout "$limit" yosys -q -l "$out/yosys.log" -p "read_slang --top ctc_tile ${files[*]} $out/clock_gate_blackbox.v; \
    hierarchy -top ctc_tile; proc; flatten; opt_clean; write_verilog -noattr $out/ctc_tile_netlist.v" \
    > /dev/null 2>&1; then
  grep -iE 'error' "$out/yosys.log" 2> /dev/null | head -n 20 || true
  fail "yosys could not write the tile netlist, see $out/yosys.log"
fi
grep -q '^module ctc_tile(' "$out/ctc_tile_netlist.v" || fail "no ctc_tile in the tile netlist"
grep -q '^ *ICGx2_ASAP7_75t_L ' "$out/ctc_tile_netlist.v" || fail "no clock gate in the tile netlist"
rtl=()
for file in "${files[@]}"; do
  grep -qE '^module ctc_tile *\(' "$file" || rtl+=("$file")
done
[ "${#rtl[@]}" -eq $((${#files[@]} - 1)) ] || fail "no single file defines ctc_tile"

# GENERIC NETLIST
# The top is synthesized with the tile as a black box, as the flow does, but is not mapped to the
# kit. Its cells are simulated with the models that come with yosys.
models_generic=()
if [ "$generic" = 1 ]; then
  datdir=$(yosys-config --datdir 2> /dev/null) || fail "yosys-config cannot name the yosys data folder"
  models_generic=("$datdir/simcells.v" "$datdir/simlib.v")
  sram_libs=("$FLOW_HOME"/platforms/asap7/lib/NLDM/fakeram_256x{128,64}.lib)
  for file in "${models_generic[@]}" "${sram_libs[@]}"; do
    [ -f "$file" ] || fail "missing $file"
  done
  netlist=$out/ctc_top_generic.v
  if ! XCHECK_FILES="${files[*]}" XCHECK_SRAM_LIBS="${sram_libs[*]}" XCHECK_CELL_STUBS=$out/clock_gate_blackbox.v \
      XCHECK_STAT=$out/generic_stat.txt XCHECK_OUTPUT=$netlist \
      timeout "$limit" yosys -q -l "$out/generic.log" -c checks/xcheck/generic.tcl > /dev/null 2>&1; then
    grep -iE 'error' "$out/generic.log" 2> /dev/null | head -n 20 || true
    fail "yosys could not synthesize the generic netlist, see $out/generic.log"
  fi
  [ -f "$netlist" ] || fail "yosys wrote no generic netlist"

  # Every cell type in the netlist must be one whose four-state behaviour the cell bench checks.
  checked=$(grep -oE '^ *\\\$_[A-Z0-9_]+_ ' checks/xcheck/simcells_xcheck.sv | tr -d ' \\' | sort -u)
  used=$(grep -oE '^ *\\\$[A-Za-z0-9_]+' "$netlist" | tr -d ' \\' | sort -u)
  [ -n "$checked" ] || fail "no cells found in checks/xcheck/simcells_xcheck.sv"
  unchecked=$(comm -23 <(echo "$used") <(echo "$checked") | tr '\n' ' ')
  [ -z "$unchecked" ] || fail "the generic netlist has cells of unchecked behaviour: $unchecked"
  for cell in '$_DFF_P_' '$_MUX_'; do
    grep -qxF "$cell" <<< "$used" || fail "no $cell in the generic netlist"
  done

  if ! timeout "$limit" iverilog -g2012 -o "$out/cells.vvp" -s simcells_xcheck checks/xcheck/simcells_xcheck.sv \
      "$datdir/simcells.v" > "$out/cells_compile.log" 2>&1; then
    head -n 20 "$out/cells_compile.log"
    fail "iverilog could not compile the cell bench, see $out/cells_compile.log"
  fi
  status=0
  timeout "$limit" vvp -n "$out/cells.vvp" > "$out/cells.log" 2>&1 || status=$?
  grep -E '^(xcheck|FAIL|FATAL|ERROR)' "$out/cells.log" | head -n 20 || true
  [ "$status" -eq 0 ] || fail "the yosys cell models failed their four-state check, see $out/cells.log"
  grep -q '^xcheck cells: .* passed$' "$out/cells.log" || fail "the cell bench stopped before its verdict"
fi

# TOP NETLIST
# The tile is a black box in the top's synthesis, so its instances are bound to the tile netlist.
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "missing $netlist"
  grep -q '^module ctc_top(' "$netlist" || fail "no ctc_top in $netlist"
  ! grep -qE '^module ctc_tile *\(' "$netlist" || fail "$netlist defines ctc_tile, which must be a black box"
  tiles=$(grep -cE '^ *ctc_tile ' "$netlist" || true)
  [ "$tiles" -eq 8 ] || fail "$netlist has $tiles tile instances, not 8"
  if [ "$generic" = 0 ]; then
    grep -qE '^ *DFFHQNx[0-9]_ASAP7_75t_L ' "$netlist" || fail "$netlist has no ASAP7 flops"
  fi
  design=("$netlist")
else
  design=("${rtl[@]}")
fi

# COMPILE
if ! timeout "$limit" iverilog -g2012 -I checks/common -o "$out/xcheck.vvp" -s ctc_top_xcheck checks/xcheck/ctc_top_xcheck.sv \
    "${design[@]}" "$out/ctc_tile_netlist.v" "$out/fakeram_256x128.v" "$out/fakeram_256x64.v" "$out/kit_cells.v" \
    "${models_generic[@]}" > "$out/compile.log" 2>&1; then
  grep -v 'constant selects in always_' "$out/compile.log" | head -n 40
  fail "iverilog could not compile the design, see $out/compile.log"
fi

# SIMULATE
status=0
timeout "$limit" vvp -n "$out/xcheck.vvp" > "$out/simulation.log" 2>&1 || status=$?
grep -E '^(xcheck|FAIL|FATAL|ERROR|warning)' "$out/simulation.log" | head -n 60 || true
[ "$status" -ne 124 ] || fail "simulation timed out after $limit s"
[ "$status" -eq 0 ] || fail "simulation exited with status $status, see $out/simulation.log"
grep -qiE '^(error|fatal)' "$out/simulation.log" && fail "simulator error, see $out/simulation.log"

# The SRAM models warn of an unknown enable, write or address, which is allowed only before
# the bench releases the resets.
if awk '/^xcheck:/ { released = 1 } released && /warning: ce_in/ { found = 1 } END { exit !found }' \
    "$out/simulation.log"; then
  fail "unknown SRAM control after reset, see $out/simulation.log"
fi
tail -n 2 "$out/simulation.log" | grep -q '^xcheck passed' || fail "simulation stopped before its verdict"
echo "PASS xcheck: $name has no unknown control output in or after reset"
