# Top floorplan

source flow/ofe_top/geometry.tcl
set block [ord::get_db_block]

# Check that the flow made the derived die
set die [$block getDieArea]
if {abs([ord::dbu_to_microns [$die xMax]] - $die_width) > 0.001 || abs([ord::dbu_to_microns [$die yMax]] - $die_height) > 0.001} {
  error [format "floorplan: the die is not the derived %.3f x %.3f um" $die_width $die_height]
}

# Report the regions
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.2f" \
  $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]
puts [format "floorplan: %d tiles of %.3f x %.3f um at a pitch of %.3f um, channel %.3f um" \
  $::env(TILE_COUNT) $tile_width $tile_height $tile_pitch [expr {$tile_pitch - $tile_width}]]
puts [format "floorplan: state macro pairs %.3f um wide, pin channel %.3f um" $pair_width $::env(PIN_CHANNEL)]
puts [format "floorplan: west end %.3f um, strip %.3f um, tile row %.3f um, macro row %.3f um" \
  $west_end $strip $tile_row $macro_row]
puts [format "floorplan: register band %.3f um, warp channel %.3f um, intake channel %.3f um, east band %.3f um" \
  $::env(REGISTER_BAND) $::env(WARP_CHANNEL) $::env(INTAKE_CHANNEL) $east_band]

# Place the tiles and macros
source flow/ofe_top/macros.tcl

# Cut the rows around the tiles and macros
# No vertical halo is kept, so that the strip's rows stay whole between the tile row and the macros.
cut_rows -halo_width_x $::env(ROW_HALO) -halo_width_y 0

# Keep rows only in the west end and the strip
# Pieces in the tile channels, the pin channels and east of the west end would hold no cell that
# the plan puts there, so they are removed.
set west_edge [ord::microns_to_dbu [expr {$core_x + $west_end}]]
set strip_bottom [ord::microns_to_dbu $strip_y]
set strip_top [ord::microns_to_dbu $macro_y]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $west_edge && ([$box yMin] < $strip_bottom || [$box yMax] > $strip_top)} {
    odb::dbRow_destroy $row
  }
}

# Block the channels between the tiles
# The links cross them as straight wires between registers, so nothing may be placed there.
foreach box $channels {
  create_blockage -region $box
}
puts [format "floorplan: %d row pieces, %d channel blockages" [llength [$block getRows]] [llength [$block getBlockages]]]

# Place the pins
source flow/ofe_top/pins.tcl
