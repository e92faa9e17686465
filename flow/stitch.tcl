# Scan chain stitching by location

set block [ord::get_db_block]

# Find each segment's ports and the height of its input pin
proc pin_centre {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set segments {}
foreach pair $::env(SCAN_SEGMENTS) {
  lassign [split $pair :] from to
  set in [$block findBTerm $from]
  set out [$block findBTerm $to]
  if {$in eq "NULL" || $out eq "NULL"} {
    error "scan segment $pair names a port that the design lacks"
  }
  lassign [pin_centre $in] in_x in_y
  lassign [pin_centre $out] out_x out_y
  lappend segments [list $in_y $in $out [expr {$in_x < $out_x}]]
}
set segments [lsort -real -decreasing -index 0 $segments]

# Cut the scan flops into bands of equal count, north to south
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
  }
}
if {![llength $flops]} {
  error "no scan flops to stitch"
}
set flops [lsort -real -decreasing -index 1 $flops]
set bands [llength $segments]

# Chain each band along its segment's direction, from the input port to the output port
set first 0
set index 0
foreach segment $segments {
  lassign $segment y in out eastward
  set last [expr {($index + 1) * [llength $flops] / $bands}]
  set band [lsort -real -index 0 [lrange $flops $first [expr {$last - 1}]]]
  if {!$eastward} {
    set band [lreverse $band]
  }
  set net [$in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $in connect $net
  }
  foreach flop $band {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # Hand the output port from its tie to the last flop, and drop the tie's driver if it drove the port alone
  set tied [$out getNet]
  $out disconnect
  $out connect $net
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
  puts "Scan segment [$in getName] to [$out getName]: [llength $band] flops"
  set first $last
  incr index
}
