# Top scan reorder after the clock tree

# Each chain was stitched by location before the tree existed, so neighbours in a chain often sit
# on different leaf buffers, and every shift path into a later leaf needed delay cells. Reorder
# each segment by clock leaf instead: the flops of one leaf buffer in a row, nearest first, and the
# leaves in bins of falling clock arrival, so that a shift path runs into a leaf clocked no later
# than a bin's width after its own. The segment keeps its flops, its input and its output.

set block [ord::get_db_block]
estimate_parasitics -placement

proc flop_point {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Find the scan flop whose scan input a net reaches, through buffers that repair may have added
proc next_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      lappend ::scan_buffers $inst
      lappend found {*}[next_flops [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Find the end of a segment: the pin that the last flop drives towards the output port. Walk back
# only through buffers that drive nothing else, since a buffer that repair shared between the port
# and functional loads must stay on the flop that it serves.
proc segment_end {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set net [$term getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
         && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set last $input
    set driver [$net getFirstOutput]
  }
  if {[info exists last]} {
    return $last
  }
  return $term
}

# Walk a segment from its input to its output
proc segment_flops {from_net} {
  set flops {}
  set net $from_net
  while {1} {
    set next [next_flops $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "scan order: net [$net getName] feeds [llength $next] scan inputs"
    }
    set inst [[lindex $next 0] getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

# Find the leaf that clocks a flop and its arrival
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [$net getName]
}

set moved 0
set bin_width $::env(SCAN_ORDER_BIN)
set scan_buffers {}
foreach pair $::env(SCAN_SEGMENTS) {
  lassign [split $pair :] from to
  set start [$block findBTerm $from]
  if {$start eq "NULL"} {
    set split [string last / $from]
    set start [[$block findInst [string range $from 0 [expr {$split - 1}]]] findITerm [string range $from [expr {$split + 1}] end]]
  }
  set in_net [$start getNet]
  set flops [segment_flops $in_net]
  if {![llength $flops]} {
    error "scan order: no flops on the segment from $from"
  }
  set end [segment_end $to]

  # Group the flops by leaf net and time each leaf
  set groups {}
  foreach inst $flops {
    dict lappend groups [leaf_of $inst] $inst
  }
  set leaves {}
  dict for {leaf members} $groups {
    set sum 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      lassign [flop_point $inst] fx fy
      set sum_x [expr {$sum_x + $fx}]
      set sum_y [expr {$sum_y + $fy}]
    }
    set count [llength $members]
    lappend leaves [list [expr {$sum / $count}] $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  # Put the leaves in bins of clock arrival, the bins in falling order and the leaves of a bin
  # nearest first, so that the chain jumps across the west end only from one bin to the next
  set earliest [tcl::mathfunc::min {*}[lmap entry $leaves { lindex $entry 0 }]]
  set bins {}
  foreach entry $leaves {
    dict lappend bins [expr {int(([lindex $entry 0] - $earliest) / $bin_width)}] $entry
  }
  lassign [flop_point [lindex $flops 0]] x y
  set order {}
  foreach bin [lsort -integer -decreasing [dict keys $bins]] {
    set left_leaves [dict get $bins $bin]
    while {[llength $left_leaves]} {
      set best 0
      set best_distance 1e12
      for {set k 0} {$k < [llength $left_leaves]} {incr k} {
        lassign [lindex $left_leaves $k] arrival leaf lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      set left [dict get $groups [lindex $left_leaves $best 1]]
      set left_leaves [lreplace $left_leaves $best $best]

      # Order the leaf's flops by nearest neighbour from where the chain stands
      while {[llength $left]} {
        set nearest 0
        set nearest_distance 1e12
        for {set k 0} {$k < [llength $left]} {incr k} {
          lassign [flop_point [lindex $left $k]] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$distance < $nearest_distance} {
            set nearest $k
            set nearest_distance $distance
          }
        }
        set inst [lindex $left $nearest]
        lappend order $inst
        lassign [flop_point $inst] x y
        set left [lreplace $left $nearest $nearest]
      }
    }
  }

  # Keep a synchroniser's first stage off the end of the segment
  for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
    if {![string match *u_sync.first* [[lindex $order $k] getName]]} {
      set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
      break
    }
  }

  # Rewire the scan inputs and the end in the new order
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  $end disconnect
  set net $in_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $end connect $net
  incr moved [llength $order]
  puts [format "scan order: %s to %s, %d flops on %d leaves in %d bins" $from $to [llength $order] \
    [llength $leaves] [dict size $bins]]
}

# Remove the buffers that drove only scan inputs and now drive nothing
set removed 0
set left [lsort -unique $scan_buffers]
while {[llength $left]} {
  set kept {}
  foreach inst $left {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    } else {
      lappend kept $inst
    }
  }
  if {[llength $kept] == [llength $left]} {
    break
  }
  set left $kept
}
puts "scan order: $moved flops reordered, $removed unloaded buffers removed"
