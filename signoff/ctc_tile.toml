include = "signoff/ctc_tile.limits.toml"
design = "designs/ctc_tile.json"

[files]
synth = "build/ctc_tile/results/asap7/ctc_tile/base/1_2_yosys.v"
odb = "build/ctc_tile/results/asap7/ctc_tile/base/6_final.odb"
gds = "build/ctc_tile/results/asap7/ctc_tile/base/6_final.gds"

# The top's bench tests the tile where it stands, so the top's SRAMs need their models here.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan flops and chains are added by the flow after synthesis, and are compared in functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops before placement and stitches the chains after it"

[[mode]]
name = "func"
sdc = ["constraints/ctc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctc_tile_shift.sdc"]

# Port budgets of the tile. Every data input and output is registered at its pin, so the top
# owns most of the cycle. The 25 ps minimum input delay is the top's shortest wire from a
# register beside the tile.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.025, 0.353]
driver = "BUFx4_ASAP7_75t_L"

# b_valid also enables the clock gate of the A pin register, which sits ahead of the
# registers by the tile's insertion delay.
[[timing.port]]
name = "b_valid"
modes = ["func"]
input_ns = [0.025, 0.823]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.94]
output_ns = [0.0, 0.94]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# In shift mode the data inputs come from the same registers beside the tile as in functional
# mode, and their D pins keep a hold check. scan_in comes from the top's scan ports.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
