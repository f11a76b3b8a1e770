include = "signoff/ctc_tile.limits.toml"
design = "designs/ctc_tile.json"

[files]
synth = "build/ctc_tile/synth/ctc_tile.v"
odb = "build/ctc_tile/final/ctc_tile.odb"
gds = "build/ctc_tile/final/ctc_tile.gds"

# The top's bench tests the tile where it stands, so the top's SRAMs need their models here.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/ctc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctc_tile_shift.sdc"]
