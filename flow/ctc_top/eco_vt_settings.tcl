# Settings of the top's closing Vt swap (flow/scripts/eco_vt.tcl). Times in ps.
# Paths shorter than this at the slow corner, in the functional mode, have their logic cells swapped to SLVT.
# Sign-off's own extraction reads within 1 ps of the flow's (ECO round 5 of top-eco-15: -1.59 ps here, -0.87 in sign-off).
set eco_vt_setup_margin 5.0
# Passes of path search and swap, and the paths that each pass reads at most
set eco_vt_passes 4
set eco_vt_paths 200
# A swapped cell whose output is left with less hold slack than this, and less than before, is swapped back
set eco_vt_hold_floor 8.0
# Paths into a tile's input pins are short under this larger margin. The tile's views give each input's constraint
# as a scalar, whatever the transition at the pin: on the first Vt swap's layout the view read +26.3 ps from
# scan_in[38] to g_tile[4].u_tile/scan_in[6], where flat timing of the whole hierarchy read -16.4 ps to the flop
# behind that pin (a 156 ps transition at the pin, 42.7 ps apart).
set eco_vt_tile_pin_margin 50.0
set eco_vt_tile_master ctc_tile
