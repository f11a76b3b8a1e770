# Settings of the top's closing Vt swap (flow/scripts/eco_vt.tcl). Times in ps.
# Paths shorter than this at the slow corner, in the functional mode, have their logic cells swapped to SLVT.
# Sign-off's own extraction reads within 1 ps of the flow's (ECO round 5 of top-eco-15: -1.59 ps here, -0.87 in sign-off).
set eco_vt_setup_margin 5.0
# Passes of path search and swap, and the paths that each pass reads at most
set eco_vt_passes 4
set eco_vt_paths 200
# A swapped cell whose output is left with less hold slack than this, and less than before, is swapped back
set eco_vt_hold_floor 8.0
