# Top power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails of the top-level rows and the mesh up to the bumps
# M8 and M9 carry the current from the bumps along the row. Their 6 um pitch and the 5.4 um pitch
# of M7 keep the estimated drop under 2% of the supply, within the top's 2.5% share. The tiles'
# current enters through M6 alone.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Centre a VSS and VDD pair of M6 straps on the tiles' middle row
# The drop analysis draws each tile's current at the middle of each of its M5 supply straps. With
# the nearest M6 straps 2 um away, that current ran through 2 um of the tile's 0.12 um strap
# (about 8 ohms) and read 3.0% of drop at the tiles against 0.5% at the top's own cells beside
# them. A pair centred on that row takes it straight into M6.
set m6_width 0.576
set m6_spacing 0.096
set m6_pitch 4.32
set block [ord::get_db_block]
set core_low [ord::dbu_to_microns [[$block getCoreArea] yMin]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} {
    set tile_box [$inst getBBox]
    set tile_middle [ord::dbu_to_microns [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]]
    break
  }
}
set m6_offset [expr {fmod($tile_middle - $m6_spacing / 2 - $m6_width / 2 - $core_low, $m6_pitch)}]
puts [format "pdn: tiles' middle row at %.3f um, M6 straps from %.3f um every %.2f um" $tile_middle $m6_offset $m6_pitch]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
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
