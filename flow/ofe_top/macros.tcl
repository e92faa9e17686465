# Tile and macro placement

# Find the instances of one master
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Find the instance of a master on the net of a pin
proc instance_on_pin {inst pin master} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "macros: [$inst getName]/$pin is not connected"
  }
  foreach other [[$iterm getNet] getITerms] {
    set candidate [$other getInst]
    if {$candidate ne $inst && [[$candidate getMaster] getName] eq $master} {
      return $candidate
    }
  }
  return ""
}

# Find the lowest origin at or above a height that puts a macro's M4 pins on tracks
proc on_m4_tracks {bottom master orient} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set master [[ord::get_db] findMaster $master]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      break
    }
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set pin [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$orient in {MX R180}} {
    set pin [expr {[$master getHeight] - $pin}]
  }
  set lowest [ord::microns_to_dbu $bottom]
  set phase [expr {($origin - $pin - $lowest) % $step}]
  return [ord::dbu_to_microns [expr {$lowest + $phase}]]
}

# Place one macro and keep it there
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Order the tiles along the load chain, west to east
set tiles [instances_of $::env(TILE_MASTER)]
if {[llength $tiles] != $::env(TILE_COUNT)} {
  error "macros: [llength $tiles] tiles, not $::env(TILE_COUNT)"
}
set fed {}
foreach tile $tiles {
  set next [instance_on_pin $tile {ld_e_o[0]} $::env(TILE_MASTER)]
  if {$next ne ""} {
    lappend fed $next
  }
}
set tile_order [lmap tile $tiles { expr {$tile in $fed ? [continue] : $tile} }]
if {[llength $tile_order] != 1} {
  error "macros: [llength $tile_order] tiles start the load chain"
}
while {[llength $tile_order] < [llength $tiles]} {
  set next [instance_on_pin [lindex $tile_order end] {ld_e_o[0]} $::env(TILE_MASTER)]
  if {$next eq "" || $next in $tile_order} {
    error "macros: the load chain breaks after [[lindex $tile_order end] getName]"
  }
  lappend tile_order $next
}

# Place the tile row and the state macro pairs above it
# The left macro of a pair is turned by 180 degrees and the right one mirrored about x, so that both
# face their pins into the channel between them with clock, address and enables at the south end.
set state_y [on_m4_tracks [expr {$macro_y + $macro_gap}] $::env(STATE_MACRO) MX]
for {set index 0} {$index < [llength $tile_order]} {incr index} {
  set tile [lindex $tile_order $index]
  set tile_x [expr {$core_x + $west_end + $index * $tile_pitch}]
  place_fixed $tile $tile_x $core_y R0
  set pair_x [expr {$tile_x + round(($tile_width - $pair_width) / 2 * 1000) / 1000.0}]
  set left [instance_on_pin $tile {mem0_addr[0]} $::env(STATE_MACRO)]
  set right [instance_on_pin $tile {mem1_addr[0]} $::env(STATE_MACRO)]
  if {$left eq "" || $right eq ""} {
    error "macros: [$tile getName] has no state macro on its mem0 or mem1 address"
  }
  place_fixed $left $pair_x $state_y R180
  place_fixed $right [expr {$pair_x + $pair_width - $state_width}] $state_y MX
  puts [format "macros: %s at x %.3f with %s and %s" [$tile getName] $tile_x [$left getName] [$right getName]]
}

# Sort the frame macros into first and second frame
set by_name {}
foreach inst [instances_of $::env(FRAME_MACRO)] {
  dict set by_name [$inst getName] $inst
}
set second {}
set first {}
foreach name [lsort -dictionary [dict keys $by_name]] {
  if {[string match $::env(SECOND_FRAME_MACROS) $name]} {
    lappend second [dict get $by_name $name]
  } elseif {[string match $::env(FIRST_FRAME_MACROS) $name]} {
    lappend first [dict get $by_name $name]
  }
}
if {[llength $second] != 8 || [llength $first] != 4} {
  error "macros: [llength $second] second-frame and [llength $first] first-frame macros, not 8 and 4"
}

# Place the frame macros in three columns of the west end, flush with the south edge
# The second-frame columns face each other across the warp unit. The first-frame column faces west
# into the ISP intake, and its back is to the east band that drives tile 0. Stacked macros stand two
# M4 pitches apart. Abutted, the lowest pin of the upper macro broke M4 spacing to the lower one, and
# a gap of 0.144 um put the column's top edge next to the rail vias of the row above.
foreach column [list $column_a $column_b $column_first] \
    orient {MY R0 R0} \
    group [list [lrange $second 0 3] [lrange $second 4 7] $first] {
  set y $core_y
  foreach inst $group {
    set y [on_m4_tracks $y $::env(FRAME_MACRO) $orient]
    place_fixed $inst $column $y $orient
    puts [format "macros: %s at x %.3f y %.3f %s" [$inst getName] $column $y $orient]
    set y [expr {$y + $frame_height + 2 * $m4_pitch}]
  }
}
puts [format "macros: north band over the frame columns %.3f um" [expr {$core_y + $core_height - $y}]]
