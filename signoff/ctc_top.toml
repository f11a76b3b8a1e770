include = ["signoff/ctc_top.limits.toml", "signoff/ctc_top.bumps.toml"]
design = "designs/ctc_top.json"

# The top holds eight tile netlists under its own, and its tools take several times a block's.
patience = 3

[files]
synth = "build/ctc_top/results/asap7/ctc_top/base/1_2_yosys.v"
odb = "build/ctc_top/results/asap7/ctc_top/base/6_final.odb"
gds = "build/ctc_top/results/asap7/ctc_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ctc_tile"
lef = "build/ctc_tile/results/asap7/ctc_tile/base/ctc_tile.lef"
gds = "build/ctc_tile/results/asap7/ctc_tile/base/6_final.gds"
lib = { slow = "build/ctc_tile/results/asap7/ctc_tile/base/ctc_tile_slow.lib", typical = "build/ctc_tile/results/asap7/ctc_tile/base/ctc_tile_typical.lib", fast = "build/ctc_tile/results/asap7/ctc_tile/base/ctc_tile_fast.lib" }

# Scan flops and chains are added by the flow after synthesis, and are compared in functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops before placement and stitches the chains after it"

[[mode]]
name = "func"
sdc = ["constraints/ctc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctc_top_shift.sdc"]

# Scan ports: the shift clock is 10 ns, so in functional mode they carry no data and keep half the
# cycle, with chain 71 on cfg_clk.
[[timing.port]]
name = "scan_in[71]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[71]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
