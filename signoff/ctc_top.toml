include = "signoff/ctc_top.limits.toml"
design = "designs/ctc_top.json"

[files]
synth = "build/ctc_top/synth/ctc_top.v"
odb = "build/ctc_top/final/ctc_top.odb"
gds = "build/ctc_top/final/ctc_top.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ctc_tile"
lef = "build/ctc_tile/abstract/ctc_tile.lef"
gds = "build/ctc_tile/final/ctc_tile.gds"
lib = { slow = "build/ctc_tile/abstract/ctc_tile_ss.lib", typical = "build/ctc_tile/abstract/ctc_tile_tt.lib", fast = "build/ctc_tile/abstract/ctc_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ctc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctc_top_shift.sdc"]
