# Top scan stitching

set block [ord::get_db_block]

# Find the middle of a port's or an instance pin's shape
proc term_centre {term} {
  if {[string match *dbBTerm* $term]} {
    set box [[lindex [$term getBPins] 0] getBBox]
  } else {
    set box [$term getBBox]
  }
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find a segment end, given as a port or as INSTANCE/PIN
proc find_term {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term ne "NULL"} {
    return $term
  }
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL" || [set term [$inst findITerm [string range $name [expr {$split + 1}] end]]] eq "NULL"} {
    error "scan segment end $name is neither a port nor an instance pin"
  }
  return $term
}

# Trace a clock pin up through buffers and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Sort the scan flops by the clock port that drives them
set flops_of {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend flops_of [clock_port [$inst findITerm CLK]] \
      [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
  }
}

# Group the segments by clock, each group north to south by the height of its input
set segments_of {}
foreach pair $::env(SCAN_SEGMENTS) clock $::env(SCAN_CLOCKS) {
  if {$pair eq "" || $clock eq ""} {
    error "SCAN_SEGMENTS and SCAN_CLOCKS differ in length"
  }
  lassign [split $pair :] from to
  set in [find_term $from]
  set out [find_term $to]
  lassign [term_centre $in] in_x in_y
  lassign [term_centre $out] out_x out_y
  dict lappend segments_of $clock [list $in_y $in $out [expr {$in_x < $out_x}] $from $to]
}

# Cut each clock's flops into bands of equal count, one for each of its segments, and chain each
# band along its segment's direction from the input to the output port
set index 0
dict for {clock segments} $segments_of {
  if {![dict exists $flops_of $clock]} {
    error "no scan flops on $clock to stitch"
  }
  set flops [lsort -real -decreasing -index 1 [dict get $flops_of $clock]]
  set segments [lsort -real -decreasing -index 0 $segments]
  set first 0
  set count 0
  foreach segment $segments {
    lassign $segment y in out eastward from to
    set last [expr {($count + 1) * [llength $flops] / [llength $segments]}]
    set band [lsort -real -index 0 [lrange $flops $first [expr {$last - 1}]]]
    if {!$eastward} {
      set band [lreverse $band]
    }

    # Keep synchroniser first stages off the end of a segment, where one would drive a port or a
    # tile pin besides its second stage: end the segment on the last flop that is not one
    for {set end [expr {[llength $band] - 1}]} {$end >= 0} {incr end -1} {
      if {![string match *u_sync.first* [[lindex $band $end 2] getName]]} {
        set band [concat [lreplace $band $end $end] [list [lindex $band $end]]]
        break
      }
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

    # Hand the output port from its tie to the last flop, and drop the tie if it drove the port alone
    set tied [$out getNet]
    $out disconnect
    $out connect $net
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }
    puts "Scan segment $from to $to on $clock: [llength $band] flops"
    set first $last
    incr count
    incr index
  }
  dict unset flops_of $clock
}

# Refuse scan flops on a clock that no segment serves
dict for {clock flops} $flops_of {
  error "[llength $flops] scan flops on $clock have no scan segment"
}
