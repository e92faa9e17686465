# Flat timing across the tile boundaries

set check flat_timing
source [file join [file dirname [info script]] flat_load.tcl]
if {$level ne "ofe_top"} {
  stop "flat timing needs LEVEL=ofe_top"
}

# Collect a tile's link pins on one edge, by the edge suffix of their port
proc edge_pins {cell pattern} {
  set prefix "[get_full_name $cell]/"
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    set port [string range [get_full_name $pin] [string length $prefix] end]
    if {[regexp $pattern $port]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Find the worst path of one kind into a tile's link inputs, and count its misses.
# Every link input is registered in the neighbour, so each path must start there.
# One -through list is used because the two edges of a channel net fall on the
# same timing arc, where a second list would drop the path.
proc crossing {sender inputs kind} {
  set paths [find_timing_paths -through $inputs -path_delay $kind -sort_by_slack -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set start [get_full_name [get_property $worst startpoint]]
  if {[string first "$sender/" $start] != 0} {
    stop "the worst $kind path into [get_full_name [lindex $inputs 0]] starts at $start, outside $sender"
  }
  set misses [find_timing_paths -through $inputs -path_delay $kind -slack_max -0.0001 \
    -group_path_count 100000 -endpoint_path_count 1]
  return [list [get_property $worst slack] [llength $misses]]
}

# Time every boundary in both directions, and the unload chain's inputs alone, which pass a
# multiplexer inside the tile before their register; each worst path goes into the report file
set report [setting FLAT_REPORT build/checks/flat_timing_$corner.rpt]
file mkdir [file dirname $report]
close [open $report w]
puts "flat_timing: worst paths of each boundary in $report"
puts [format "flat_timing: %-22s %-9s %12s %7s %12s %7s" boundary direction "setup (ps)" misses "hold (ps)" misses]
set failed 0
for {set k 0} {$k < $tile_count - 1} {incr k} {
  set west [lindex $tiles $k 1]
  set east [lindex $tiles [expr {$k + 1}] 1]
  set name "tile $k to tile [expr {$k + 1}]"
  set directions [list \
    eastbound $west [edge_pins $east {_w_i(\[|$)|^rst_w_n$}] \
    westbound $east [edge_pins $west {_e_i(\[|$)}] \
    unload $east [edge_pins $west {^ul_e_i(\[|$)}]]
  foreach {direction sender inputs} $directions {
    if {![llength $inputs]} {
      stop "$name $direction: no link pins found"
    }
    set sender_name [get_full_name $sender]
    set setup [crossing $sender_name $inputs max]
    set hold [crossing $sender_name $inputs min]
    if {![llength $setup] || ![llength $hold]} {
      stop "$name $direction: no timed path crosses"
    }
    report_checks -through $inputs -path_delay min_max -digits 1 >> $report
    lassign $setup setup_slack setup_misses
    lassign $hold hold_slack hold_misses
    puts [format "flat_timing: %-22s %-9s %12.1f %7d %12.1f %7d" $name $direction $setup_slack $setup_misses \
      $hold_slack $hold_misses]
    if {$setup_slack < 0 || $hold_slack < 0} {
      set failed 1
    }
  }
}

# Report the whole block
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
puts [format "flat_timing: whole block at the %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup_wns \
  $hold_wns]
if {$setup_wns < 0 || $hold_wns < 0} {
  set failed 1
}
report_checks -path_delay max -digits 1 -format end
report_checks -path_delay min -digits 1 -format end

# Give the verdict. The check was seen to fail on a copy of the top's SDC with
# a 400 ps clk_core period, where every boundary read about -140 ps of setup
# slack on the routed tiles.
if {$dry_run ne "none"} {
  puts "flat_timing: DRY RUN ($dry_run), no verdict"
  exit 2
}
if {$failed} {
  puts "flat_timing: FAIL"
  exit 1
}
puts "flat_timing: PASS"
exit 0
