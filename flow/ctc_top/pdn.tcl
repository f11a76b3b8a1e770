# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 as in the tile, M7 straps to step up, and the mesh on M8 and M9,
# whose M9 straps are the top's supply pins. Via arrays from M6 to M7 and from M8 to M9 take the cut pitch that
# the rule deck needs (V6 spacing, M8 to M9 via enclosure).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILES
# M7 straps over each tile join its M6 supply pins to the mesh.
define_pdn_grid -name tiles -macro -cells ctc_tile -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tiles -layers {M7 M8}

# SRAMS
# M5 straps across each SRAM's M4 supply pins, joined to the mesh through M6 and M7.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid srams -layers {M7 M8}
