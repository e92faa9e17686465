# Tile pins

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# Group the ports by bus, highest bit first
set buses {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base [list $index $name]
  } else {
    dict lappend buses $name [list 0 $name]
  }
}
proc bus_bits {buses names} {
  set bits {}
  foreach bus $names {
    foreach entry [lsort -integer -decreasing -index 0 [dict get $buses $bus]] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# West edge, north to south: the 256-bit chains nearest the macro ports, then command, reset and halo
set west [bus_bits $buses {ld_w_i ul_w_o cmd_w_i rst_w_n halo_w_i halo_w_o}]

# Spread the 16 scan segment pins evenly, one band of flops for each segment
set scan {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend scan "scan_w_i\[$index\]" "scan_w_o\[$index\]"
}
set count [expr {[llength $west] + [llength $scan]}]
set edge {}
set next 0
for {set slot 0} {$slot < $count} {incr slot} {
  if {$next < [llength $scan] && $slot == int(($next + 0.5) * $count / [llength $scan])} {
    lappend edge [lindex $scan $next]
    incr next
  } else {
    lappend edge [lindex $west [expr {$slot - $next}]]
  }
}

# Space the west pins on M4 tracks about the middle of the edge, two tracks apart or more
set m4_pitch 0.048
set m4_offset 0.012
set margin 1.0
set tracks [expr {int(($height - 2 * $margin) / $m4_pitch)}]
set step [expr {$tracks / $count}]
if {$step < 2} {
  error "the west edge has room for [expr {$tracks / 2}] link pins at two tracks, not $count"
}
set first [expr {round(($height / 2 - $m4_offset) / $m4_pitch) + ($count - 1) * $step / 2}]

# Place each west pin and its east twin at the same height
set slot 0
foreach name $edge {
  set y [expr {$m4_offset + ($first - $slot * $step) * $m4_pitch}]
  regexp {^(.*)_w_([ion])(.*)$} $name -> base side tail
  set twin "${base}_e_[dict get {i o o i n n} $side]$tail"
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.12 0.024} -force_to_die_boundary
  place_pin -pin_name $twin -layer M4 -location [list $width $y] -pin_size {0.12 0.024} -force_to_die_boundary
  incr slot
}

# North edge, west to east: macro 0 read data and controls, write data, macro 1 controls and read data.
# The clock sits at the middle, with the static inputs beside it.
set west_of_clock [bus_bits $buses {mem0_rd mem0_addr mem0_ce mem0_we}]
lappend west_of_clock {*}[lrange [bus_bits $buses mem_wd] 0 127] {*}[bus_bits $buses {tile_id scan_en test_mode}]
set east_of_clock [lrange [bus_bits $buses mem_wd] 128 end]
lappend east_of_clock {*}[bus_bits $buses {mem1_we mem1_ce mem1_addr mem1_rd}]

# Keep M5 pins clear of the supply straps, which are the tile's own supply pins
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set strap_start [expr {$core_left + $::env(PDN_STRAP_OFFSET) - $::env(PDN_STRAP_WIDTH) / 2}]
set strap_set [expr {2 * $::env(PDN_STRAP_WIDTH) + $::env(PDN_STRAP_SPACING)}]
proc under_strap {x} {
  global strap_start strap_set
  set clearance 0.1
  set from [expr {fmod($x - $strap_start + $clearance, $::env(PDN_STRAP_PITCH))}]
  expr {$from >= 0 && $from < $strap_set + 2 * $clearance}
}

# Alternate M5 and M3 outwards from the clock, each pin on its layer's nearest track
set middle [expr {$width / 2}]
set sides [expr {max([llength $west_of_clock], [llength $east_of_clock])}]
set pitch [expr {($middle - $margin) / $sides}]
proc north_pin {name x layer} {
  set track [dict get {M3 {0.036 0.009} M5 {0.048 0.012}} $layer]
  lassign $track pitch offset
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  set size [dict get {M3 {0.018 0.1} M5 {0.024 0.12}} $layer]
  place_pin -pin_name $name -layer $layer -location [list $x $::height] -pin_size $size -force_to_die_boundary
}
if {[under_strap $middle]} {
  error "the clock pin at $middle um lies under a supply strap: move PDN_STRAP_OFFSET"
}
north_pin clk_core $middle M5
foreach {names sign} [list [lreverse $west_of_clock] -1 $east_of_clock 1] {
  set distance 1
  foreach name $names {
    set x [expr {$middle + $sign * $distance * $pitch}]
    set layer [expr {$distance % 2 ? "M3" : "M5"}]
    if {$layer eq "M5" && [under_strap $x]} {
      set layer M3
    }
    north_pin $name $x $layer
    incr distance
  }
}
