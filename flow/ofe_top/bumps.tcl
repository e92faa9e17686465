# Supply feed points under the SoC's bumps

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Collect the M9 straps of a rail
proc m9_straps {net} {
  set straps {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  if {![llength $straps]} {
    error "bumps: $net has no M9 straps"
  }
  return $straps
}

# Find the feed points of each rail
# Each rail has a bump every BUMP_PITCH um in both directions, the two rails offset by half a pitch,
# each on a square pad of BUMP_PAD um. A rail is fed on its own M9 straps where they pass under one
# of its pads.
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set feeds {}
foreach net {VDD VSS} first [list [expr {$pitch / 2.0}] $pitch] {
  set straps [m9_straps $net]
  set points {}
  set bumps 0
  for {set y $first} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $pitch}]} {
    for {set x $first} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $pitch}]} {
      incr bumps
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        set middle [expr {($x0 + $x1) / 2}]
        if {abs($middle - $x) <= $pad / 2 && $y >= $y0 && $y <= $y1} {
          lappend points [list $middle $y]
        }
      }
    }
  }
  if {[llength $points] < $bumps} {
    error "bumps: $net has [llength $points] feed points under $bumps bumps"
  }
  dict set feeds $net $points
  puts [format "bumps: %s has %d bumps and %d feed points on M9" $net $bumps [llength $points]]
}

# Write the feed points as sign-off sources and as voltage sources for the drop analysis
set sources [open [file join $::env(BUILD) ofe_top.bumps.toml] w]
puts $sources "# Feed points under the SoC's bumps, written by flow/ofe_top/bumps.tcl"
puts $sources "# Bumps every $pitch um for each rail, pads of $pad um"
puts $sources "\[power\]"
dict for {net points} $feeds {
  puts $sources "sources.$net = \["
  puts $sources [join [lmap point $points { format {  ["M9", %.3f, %.3f]} {*}$point }] ",\n"]
  puts $sources "\]"
  set vsrc [open [file join $::env(BUILD) ofe_top.$net.vsrc] w]
  foreach point $points {
    puts $vsrc [format "%.3f, %.3f, 1.6, %s" {*}$point [expr {$net eq "VDD" ? $::env(SUPPLY_VOLTAGE) : 0}]]
  }
  close $vsrc
}
close $sources
