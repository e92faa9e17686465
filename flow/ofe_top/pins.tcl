# Top pin placement

set block [ord::get_db_block]
set die_top $die_height
set west_end_x [expr {$core_x + $west_end}]

# Expand bus names into their bits, in order
proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set found [lmap bterm [[ord::get_db_block] getBTerms] {
      expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }]
    if {![llength $found]} {
      error "pins: no port matches $pattern"
    }
    lappend bits {*}[lsort -dictionary $found]
  }
  return $bits
}

# Find the first track of a layer at or after a position
proc next_track {layer position} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set at [ord::microns_to_dbu $position]
  ord::dbu_to_microns [expr {$origin + int(ceil(double($at - $origin) / $step)) * $step}]
}

# Place a row of pins along one edge from a starting position
proc place_row {edge layer start pitch bits} {
  global placed die_top
  set index [llength [lsearch -all -index 0 -exact $placed $edge]]
  set position [next_track $layer $start]
  foreach bit $bits {
    switch $edge {
      west { set location [list 0 $position] }
      north { set location [list $position $die_top] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
    lappend placed [list $edge $index $bit $layer {*}$location]
    set position [expr {$position + $pitch}]
    incr index
  }
  return $position
}
set placed {}

# Pins are given at the die edge, so the placer reports moving each inward by half its length
suppress_message PPL 70

# West edge, south to north: test and scan, then clocks and resets at the strip, then AXI4-Lite
# The clock pins enter level with the strip, where the trunk runs east along the tile row.
set west_pitch 0.384
set strip_middle [expr {$strip_y + $strip / 2}]
set scan [port_bits {test_mode scan_en scan_in* scan_out* scan_cfg_in scan_cfg_out}]
set clocks [port_bits {rst_core_n clk_core clk_cfg rst_cfg_n}]
set axi [port_bits {axi_aw* axi_w* axi_b* axi_ar* axi_r* irq}]
set clock_start [expr {$strip_middle - 1.5 * $west_pitch * 4}]
place_row west M4 [expr {$clock_start - 4 - [llength $scan] * $west_pitch}] $west_pitch $scan
set after_clocks [place_row west M4 $clock_start [expr {$west_pitch * 4}] $clocks]
place_row west M4 [expr {$after_clocks + 4}] $west_pitch $axi

# North edge: ISP stream over the west end, handshake first
set isp [port_bits {isp_valid isp_last isp_ready isp_data*}]
set north_pitch [expr {floor(($west_end_x - $core_x - 4) / [llength $isp] / 0.048) * 0.048}]
place_row north M5 [expr {$core_x + 2}] $north_pitch $isp

# South edge: NPU stream under the east part of the west end, next to the flow output
set npu [port_bits {npu_valid npu_last npu_ready npu_data*}]
set south_pitch 0.384
place_row south M5 [expr {$west_end_x - 2 - [llength $npu] * $south_pitch}] $south_pitch $npu

# Check that every port has a place
set missing [lmap bterm [$block getBTerms] {
  expr {[lsearch -index 2 -exact $placed [$bterm getName]] < 0 && [$bterm getSigType] eq "SIGNAL" ? [$bterm getName] : [continue]}
}]
if {[llength $missing]} {
  error "pins: no place for [join $missing {, }]"
}

# Write the pin order of the stream edges for the SoC
set order_file [file join $::env(BUILD) ofe_top.pins.csv]
set out [open $order_file w]
puts $out "# Pin order of the ISP and NPU edges of ofe_top, written by flow/ofe_top/pins.tcl"
puts $out "edge,index,port,layer,x_um,y_um"
foreach pin $placed {
  lassign $pin edge index bit layer x y
  if {$edge in {north south}} {
    set bterm [$block findBTerm $bit]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    puts $out [format "%s,%d,%s,%s,%.3f,%.3f" $edge $index $bit $layer \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
close $out
puts [format "pins: %d placed, west pitch %.3f um, north pitch %.3f um, south pitch %.3f um, order in %s" \
  [llength $placed] $west_pitch $north_pitch $south_pitch $order_file]
