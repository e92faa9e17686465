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

# Keep rows only in the west end and the strip
# Rows outside the strip stop a halo short of tile 0, so that its west pins stay reachable.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set west_sites [expr {int(($west_end - $::env(ROW_HALO)) / $site_width + 1e-6)}]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set bottom [ord::dbu_to_microns $row_y]
  if {$bottom > $strip_y - 1e-6 && $bottom + $row_height < $macro_y + 1e-6} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $west_sites $spacing
}

# Cut the rows around the frame macros
cut_rows -halo_width_x $::env(ROW_HALO) -halo_width_y 0

# Block the channels between the tiles
# The links cross them as straight wires between registers, so nothing may be placed there.
foreach tile $tile_order {
  set east [ord::dbu_to_microns [[$tile getBBox] xMax]]
  set next_west [expr {$east + $tile_pitch - $tile_width}]
  create_blockage -region [list $east $core_y $next_west [expr {$core_y + $tile_row}]]
}
puts [format "floorplan: %d row pieces, %d channel blockages" [llength [$block getRows]] [llength [$block getBlockages]]]

# Place the pins
source flow/ofe_top/pins.tcl
