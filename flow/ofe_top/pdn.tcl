# Top power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails of the top-level rows and the mesh up to the bumps
# M8 and M9 carry the current from the bumps along the row. Their 6 um pitch and the 5.4 um pitch
# of M7 keep the estimated drop under 2% of the supply, within the top's 2.5% share. The tiles'
# current enters through M6 alone, along the tiles' 0.12 um M5 straps, whose resistance (about
# 4 ohm/um) dominated: with a strap pair every 4.32 um the tiles' supply pins read 3.0% of drop at
# sign-off at either M6 width (0.288 or 0.576 um). A pair every 2.16 um, of the same metal share, halves the longest
# M5 run to an M6 strap and doubles the vias into each tile strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 6.0 -offset 2.0

# Vias between the layers
# The via arrays above M6 need a cut pitch of their own: the default one spaces V6 cuts 34 nm
# apart where the rules want 45, and leaves V8 arrays that the GDS check rejects.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles, fed from the M6 straps over their M5 straps
define_pdn_grid -macro -name tiles -cells $::env(TILE_MASTER) -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMs, fed from the M5 straps over their M4 pins
define_pdn_grid -macro -name srams -cells [list $::env(STATE_MACRO) $::env(FRAME_MACRO)] -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}

# Build the grid
pdngen

# Find the feed points under the SoC's bumps
source flow/ofe_top/bumps.tcl
