# Writes the kit's SRAM and clock-gate models into folder $1 for a Verilator build of the bench. The kit's SRAM
# models OR each write into the old word, so the copies write it plainly. The clock gate is the kit's own model
# from its RVT file; its function reads the delayed_ nets of the timing checks, which nothing drives here, so they
# are tied to the pins. Needs $models (the platform's verilog folder) and a fail function.
kit_models() {
  local out=$1
  local seq=$models/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  local file ram
  for file in "$models/fakeram_256x128.v" "$models/fakeram_256x64.v" "$seq"; do
    [ -f "$file" ] || fail "missing $file"
  done
  for ram in fakeram_256x128 fakeram_256x64; do
    sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' "$models/$ram.v" > "$out/$ram.v"
    grep -q 'mem\[addr_in\] <= (wd_in);' "$out/$ram.v" || fail "no write of mem[addr_in] to correct in $models/$ram.v"
    ! grep -q '| (mem\[addr_in\])' "$out/$ram.v" || fail "an ORed write is left in $out/$ram.v"
  done
  awk '/^primitive altos_latch / && !latch { latch = 1; copy = 1 } /^module ICGx2_ASAP7_75t_R / { copy = 1 }
    copy { print } /^(endprimitive|endmodule)/ { copy = 0 }' "$seq" \
    | sed -e 's/delayed_//g' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > "$out/clock_gate_cell.v"
  grep -q '^module ICGx2_ASAP7_75t_L ' "$out/clock_gate_cell.v" || fail "no ICGx2 model in $seq"
}
