# Top geometry

# Snap a length up onto a grid that starts at an offset
proc snap_up {value grid {offset 0.0}} {
  expr {$offset + ceil(($value - $offset) / $grid - 1e-6) * $grid}
}

# Read the size of a macro or site from LEF files, line by line
proc lef_size {kind name files} {
  foreach file $files {
    set channel [open $file]
    set inside 0
    while {[gets $channel line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] eq $kind} {
        set inside [expr {[lindex $words 1] eq $name}]
      } elseif {$inside && [lindex $words 0] eq "SIZE"} {
        close $channel
        return [list [lindex $words 1] [lindex $words 3]]
      }
    }
    close $channel
  }
  error "geometry: no $kind $name in $files"
}

# Read the outlines of the tile, the macros and the row site
lassign [lef_size MACRO $::env(TILE_MASTER) $::env(MACRO_LEFS)] tile_width tile_height
lassign [lef_size MACRO $::env(STATE_MACRO) $::env(MACRO_LEFS)] state_width state_height
lassign [lef_size MACRO $::env(FRAME_MACRO) $::env(MACRO_LEFS)] frame_width frame_height
lassign [lef_size SITE $::env(PLACE_SITE) $::env(SC_LEFS)] site_width row_height

# Tiles sit on a grid of 0.432 um in x and 2.16 um in y, where the sites, the rows and the M3, M4
# and M5 tracks all repeat, so that their edge pins land on the top's tracks. Mirrored SRAMs may
# need up to one M4 pitch (0.048 um) more height to put their pins on tracks.
set grid_x 0.432
set grid_y 2.16
set m4_pitch 0.048

# The state macros stand a little above the strip, so that the top rail of the strip keeps its
# vias up to the M5 straps under their edge.
set macro_gap $::env(MACRO_GAP)

# Size the regions from the outlines
set pair_width [expr {2 * $state_width + $::env(PIN_CHANNEL)}]
set tile_pitch [snap_up [expr {max($tile_width, $pair_width) + $::env(TILE_CHANNEL)}] $grid_x]
set west_end [snap_up $::env(WEST_END_WIDTH) $grid_x]
set tile_row [snap_up $tile_height $row_height]
set strip [snap_up $::env(STRIP_HEIGHT) $row_height]
set macro_row [snap_up [expr {$macro_gap + $state_height + $m4_pitch}] $row_height]
set margin [snap_up $::env(CORE_MARGIN) $grid_y]
set core_width [expr {$west_end + $::env(TILE_COUNT) * $tile_pitch}]
set core_height [expr {$tile_row + $strip + $macro_row}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Place the regions in the core
set core_x $margin
set core_y $margin
set strip_y [expr {$core_y + $tile_row}]
set macro_y [expr {$strip_y + $strip}]
set column_a [expr {$core_x + $::env(REGISTER_BAND)}]
set column_b [expr {$column_a + $frame_width + $::env(WARP_CHANNEL)}]
set column_first [expr {$column_b + $frame_width + $::env(INTAKE_CHANNEL)}]
set east_band [expr {$core_x + $west_end - $column_first - $frame_width}]

# Block the channel east of each tile, up to the next tile or the core edge
set channels {}
for {set index 0} {$index < $::env(TILE_COUNT)} {incr index} {
  set east [expr {$core_x + $west_end + $index * $tile_pitch + $tile_width}]
  lappend channels [list $east $core_y [expr {$east + $tile_pitch - $tile_width}] $strip_y]
}

# Give the die, the core or the channel blockages to make
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
  switch [lindex $::argv 0] {
    die { puts [format "0 0 %.3f %.3f" $die_width $die_height] }
    core { puts [format "%.3f %.3f %.3f %.3f" $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] }
    blockages { puts [join [lmap box $channels { format "%.3f %.3f %.3f %.3f" {*}$box }]] }
    default { error "geometry: give die, core or blockages" }
  }
}
