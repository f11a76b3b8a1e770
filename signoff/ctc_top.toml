include = ["signoff/ctc_top.limits.toml", "signoff/ctc_top.bumps.toml"]
design = "designs/ctc_top.json"

# The top holds eight tile netlists under its own, and its tools take several times a block's.
patience = 3

# The layout is the flow variant of the Vt swap after the ECO round (eco_vt); -D variant=NAME judges another one
# while working.
[vars]
variant = "eco_vt"

[files]
synth = "build/ctc_top/results/asap7/ctc_top/base/1_2_yosys.v"
odb = "build/ctc_top/results/asap7/ctc_top/$variant/6_final.odb"
gds = "build/ctc_top/results/asap7/ctc_top/$variant/6_final.gds"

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

# REGISTER PORT
# Every register is 16 bits wide, so the upper half of csr_wdata is read by nothing.
[[allow]]
what = "unread_input"
names = ["csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "the register map has no bit above 15; the port keeps 32 bits for the host's bus"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_reg", "request_reg", "reset_flag_reg", "reset_echo_reg"]
reason = "the register handshake's request and acknowledge and the reset-stretch flag and its echo, each one bit into a two-flop ctc_sync"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_csr_port.u_reset_sync.meta_reg"]
reason = "the cfg_clk domain's reset pin, asynchronous, into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.u_pin_sync.meta_reg"]
reason = "the clk domain's reset pin, asynchronous, into its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["request_write_reg", "request_lost_reg", "request_data[*]_reg", "request_address[*]_reg"]
to = ["u_registers.access_write_reg", "u_registers.access_lost_reg", "u_registers.access_data[*]_reg", "u_registers.access_address[*]_reg"]
reason = "held by the cfg side while its request is high; the clk side loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["read_data[*]_reg"]
to = ["csr_rdata[*]_reg"]
reason = "held by the clk side while its acknowledge is high; the cfg side loads them only on the synchronized acknowledge"

[[mode]]
name = "func"
sdc = ["constraints/ctc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctc_top_shift.sdc"]

# The SDC of each mode bars transitions over 320 ps on the whole level, the cells' own limit, so that the tiles'
# input pins, whose views state no limit, are judged as well.
[timing]
max_slew_ns = 0.32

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
