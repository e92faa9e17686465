# Power recovery on a routed layout

source flow/load.tcl
read_db $::env(RECOVERY_START)
set block [ord::get_db_block]

# Time the functional mode with its scan enable and test mode held, as the level's views and
# sign-off do. Paths that only scan shift uses then have no slack, so their cells stay as they are.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set started [clock seconds]
set report [open $::env(BUILD)/5_3_eco.rpt w]
puts $report "Power recovery on $::env(RECOVERY_START), written by flow/recovery.tcl"

proc note {text} {
  puts "recovery: $text"
  puts $::report $text
  flush $::report
}

proc elapsed {} {
  expr {[clock seconds] - $::started}
}

# Margins in ps, in the corrected timing of this stage
set setup_margin $::env(RECOVERY_SETUP_MARGIN)
set hold_margin $::env(RECOVERY_HOLD_MARGIN)
note "margins: setup $setup_margin ps, hold $hold_margin ps"

# Time on sign-off's extraction of the layout, read at each corner
source $::env(RECOVERY_RC)
proc extract {label} {
  read_signoff_parasitics {slow fast} $::env(BUILD)/5_3_eco.$label
}

proc figures {label} {
  set ::worst($label) {}
  foreach scene [sta::scenes] {
    lappend ::worst($label) [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  }
  set ::limits($label) [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  note [format "%-8s slew violations %d, capacitance violations %d, fanout violations %d" $label {*}$::limits($label)]
  foreach scene [sta::scenes] {
    note [format "%-8s %-5s setup WNS %7.2f TNS %9.2f  hold WNS %7.2f TNS %9.2f ps" $label [$scene name] \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

extract start
figures start

# Floors of the design's worst slack and of the limits that break
set setup_floor [expr {min($setup_margin, min([lindex $worst(start) 0], [lindex $worst(start) 2]))}]
set hold_floor [expr {min($hold_margin, min([lindex $worst(start) 1], [lindex $worst(start) 3]))}]
set limit_floor [tcl::mathop::+ {*}$limits(start)]
note [format "floors: setup %.2f ps, hold %.2f ps, %d broken limits" $setup_floor $hold_floor $limit_floor]

# Note every cell and its master, to list what the stage changed
proc masters {} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILL* $master] && ![string match DECAP* $master] && ![string match TAPCELL* $master]} {
      dict set found [$inst getName] $master
    }
  }
  return $found
}
set before [masters]

# Candidates

# Clock nets, whose cells and sinks stay as they are
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}

# Cells on paths from input ports or to output ports, up to the first register or macro. Their
# slack rests on the port delays, whose reference register the constraints choose from the clock
# arrivals of every corner loaded, so this session can read them up to 14 ps away from sign-off's
# sessions of one corner each. They stay as they are.
proc port_cells {} {
  set found {}
  set waiting {}
  foreach port [$::block getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL"} {
      lappend waiting [list $net [$port getIoType]]
    }
  }
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting entry]
    lassign $entry net direction
    if {[dict exists $seen "[$net getName] $direction"]} continue
    dict set seen "[$net getName] $direction" 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [sequential [$master getName]]} continue
      set forward [expr {$direction eq "INPUT" && [$iterm isInputSignal]}]
      set backward [expr {$direction eq "OUTPUT" && [$iterm isOutputSignal]}]
      if {!$forward && !$backward} continue
      dict set found [$inst getName] 1
      foreach other [expr {$forward ? [output_iterms $inst] : [input_iterms $inst]}] {
        if {[$other getNet] ne "NULL"} {
          lappend waiting [list [$other getNet] $direction]
        }
      }
    }
  }
  return $found
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc on_clock {inst} {
  if {[dict exists $::clock_cells [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::clock_nets [$net getName]]} {
      return 1
    }
  }
  return 0
}

# Cells of the clock network, from each clock's source ports through buffers, inverters and clock
# gates to the registers, whatever type their nets have
proc clock_cells {} {
  set found {}
  set waiting {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$::block findBTerm [get_full_name $source]]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        lappend waiting [$port getNet]
      }
    }
  }
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[[$inst getMaster] getType] ne "CORE" || [sequential $master] && ![string match ICG* $master]} continue
      dict set found [$inst getName] 1
      foreach output [output_iterms $inst] {
        if {[$output getNet] ne "NULL"} {
          lappend waiting [$output getNet]
        }
      }
    }
  }
  return $found
}

proc sequential {master} {
  expr {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master] \
    || [string match DHL* $master] || [string match DLL* $master] || [string match ASYNC* $master]}
}

proc hold_cell {master} {
  expr {[lsearch -exact $::env(HOLD_CELLS) $master] >= 0}
}

# Outputs that drive the cell's inputs
proc driver_pins {inst} {
  set pins {}
  foreach iterm [input_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      }
    }
  }
  return [lsort -unique $pins]
}

# Pins whose slack a change of the cell can move: its outputs and the outputs that drive its inputs
proc watched_pins {inst} {
  set pins {}
  foreach iterm [output_iterms $inst] {
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  concat $pins [driver_pins $inst]
}

# Outputs of port-path cells among a cell's drivers and loads, whose slack a change must not lower
# at all, because this session cannot read it as sign-off does
proc guard {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $::port_cells [$neighbour getName]]} continue
      foreach output [output_iterms $neighbour] {
        lappend pins "[$neighbour getName]/[[$output getMTerm] getName]"
      }
    }
  }
  set ::guarded [lsort -unique $pins]
  set ::guarded_old [slacks $::guarded]
}
set guarded {}
set guarded_old {}

proc slacks {pins} {
  set values {}
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      lappend values {} {}
      continue
    }
    lappend values [get_property $pin slack_max] [get_property $pin slack_min]
  }
  return $values
}

# A change stands if no watched slack falls under its margin, none that was under it falls at all,
# the design's worst slack stays above the lesser of the margin and the start's worst, and no slew,
# capacitance or fanout limit breaks. The worst slack is read as well because a new slew at one input
# of a gate moves the paths through its other inputs too.
proc kept {old new {setup_margin {}}} {
  if {$setup_margin eq ""} {
    set setup_margin $::setup_margin
  }
  foreach {setup_old hold_old} $old {setup_new hold_new} $new {
    if {$setup_new ne "" && $setup_new < $setup_margin && $setup_new < $setup_old} {
      return 0
    }
    if {$hold_new ne "" && $hold_new < $::hold_margin && $hold_new < $hold_old} {
      return 0
    }
  }
  foreach {setup_old hold_old} $::guarded_old {setup_new hold_new} [slacks $::guarded] {
    if {$setup_new ne "" && $setup_new < $setup_old || $hold_new ne "" && $hold_new < $hold_old} {
      return 0
    }
  }
  foreach scene [sta::scenes] {
    if {[sta::worst_slack_scene $scene max] * 1e12 < $::setup_floor || [sta::worst_slack_scene $scene min] * 1e12 < $::hold_floor} {
      return 0
    }
  }
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] <= $::limit_floor}
}

set clock_cells [clock_cells]
note "clocks: [dict size $clock_cells] cells of the clock network stay as they are"
set port_cells [port_cells]
note "ports: [dict size $port_cells] cells on port paths stay as they are ([elapsed] s)"

# Try the slowest threshold first, then the next one towards the cell's own
set vt_order {R L SL}
proc slower_masters {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return {}
  }
  set found {}
  foreach other $::vt_order {
    if {$other eq $vt} break
    set name $stem$other
    if {[[ord::get_db] findMaster $name] ne "NULL" && ![dont_use $name]} {
      lappend found $name
    }
  }
  return $found
}

set dont_use_patterns $::env(DONT_USE)
proc dont_use {name} {
  if {[hold_cell $name]} {
    return 0
  }
  foreach pattern $::dont_use_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc swap {inst master} {
  replace_cell [get_cells [$inst getName]] $master
}

# Order the cells by setup slack, most first
proc candidates {filter} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed] || [$inst isDoNotTouch]} continue
    if {[on_clock $inst] || [dict exists $::port_cells [$inst getName]] || ![{*}$filter $inst $master]} continue
    set outputs [output_iterms $inst]
    if {[llength $outputs] != 1} continue
    set pin [sta::find_pin "[$inst getName]/[[[lindex $outputs 0] getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} continue
    lappend found [list $inst $slack]
  }
  return [lsort -real -decreasing -index 1 $found]
}

# Functions whose arcs differ between the corners' libraries keep their threshold, because a session
# with both corners loaded drops the arcs that one library lacks
proc kept_function {master} {
  foreach pattern $::env(RECOVERY_KEEP) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc vt_candidate {inst master} {
  if {[sequential $master] || [kept_function $master]} {
    return 0
  }
  expr {[llength [slower_masters $master]] > 0}
}

# Open the router's edit session before the first net changes
global_route -start_incremental
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Sizes

# Smaller cells of the same function and threshold, smallest first. Each net of a downsized cell is
# routed again, which can lengthen the wires to every other load of the net, so the cell and the
# drivers of its inputs must keep the reroute guard above the setup margin.
proc smaller_masters {master} {
  if {![regexp {^(.+)x([0-9p]+f?)(_ASAP7_75t_(R|L|SL))$} $master -> stem size tail]} {
    return {}
  }
  set area [cell_area $master]
  set found {}
  foreach other [dict get $::sizes $stem$tail] {
    if {$other ne $master && ![dont_use $other] && [cell_area $other] < $area} {
      lappend found [list $other [cell_area $other]]
    }
  }
  lmap entry [lsort -real -index 1 $found] { lindex $entry 0 }
}

proc cell_area {master} {
  set cell [[ord::get_db] findMaster $master]
  expr {[$cell getWidth] * [$cell getHeight]}
}

# Sizes of each function and threshold among the loaded masters
set sizes {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[regexp {^(.+)x([0-9p]+f?)(_ASAP7_75t_(R|L|SL))$} [$cell getName] -> stem size tail]} {
      dict lappend sizes $stem$tail [$cell getName]
    }
  }
}

proc size_candidate {inst master} {
  if {[sequential $master] || [hold_cell $master] || [kept_function $master]} {
    return 0
  }
  expr {[llength [smaller_masters $master]] > 0}
}

set resized {}
set downsized {}
set tried 0
if {$::env(RECOVERY_DOWNSIZE)} {
  set cells [candidates size_candidate]
  note "sizes: [llength $cells] candidates ([elapsed] s)"
  set rerouted_margin [expr {$setup_margin + $::env(RECOVERY_REROUTE_GUARD)}]
  foreach entry $cells {
    lassign $entry inst slack
    if {$slack < $rerouted_margin} break
    set master [[$inst getMaster] getName]
    set pins [watched_pins $inst]
    set old [slacks $pins]
    set tight 0
    foreach {setup hold} $old {
      if {$setup eq "" || $setup < $rerouted_margin} {
        set tight 1
      }
    }
    if {$tight} continue
    guard $inst
    foreach other [smaller_masters $master] {
      incr tried
      swap $inst $other
      if {[kept $old [slacks $pins] $rerouted_margin]} {
        dict incr resized "$master -> $other"
        lappend downsized $inst
        break
      }
      swap $inst $master
    }
  }
}
set count [tcl::mathop::+ 0 {*}[dict values $resized]]
note "sizes: $count cells made smaller of $tried tries ([elapsed] s)"
figures sized

# A smaller cell has its pins elsewhere, so its nets are routed again
foreach inst $downsized {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      touch [$iterm getNet]
    }
  }
}

# Hold delay cells

# Take a delay cell out: its loads move onto its input net, and its input leaves that net, so that
# the timing is that of the layout without the cell
proc take_out {inst} {
  set input [lindex [input_iterms $inst] 0]
  set output [lindex [output_iterms $inst] 0]
  set from [$input getNet]
  set to [$output getNet]
  set loads {}
  foreach iterm [$to getITerms] {
    if {$iterm ne $output} {
      $iterm disconnect
      $iterm connect $from
      lappend loads $iterm
    }
  }
  $input disconnect
  list $inst $from $to $loads $input
}

# Put the delay cell back between its input net and its loads
proc give_back {record} {
  lassign $record inst from to loads input
  $input connect $from
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $to
  }
}

# Remove the delay cell and its output net, and route its input net again
proc drop {record} {
  lassign $record inst from to loads input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $to
  touch $from
}

proc load_pins {record} {
  lmap iterm [lindex $record 3] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }
}

proc earliest {pin} {
  expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

# Hold slack that each load of a delay cell keeps once the cell is out: its own, less the time
# from the cell's input to the load. A delay cell on a port, or whose driver has too little setup
# slack for the loads that it takes over and for the new route of its net, stays.
proc removable {inst} {
  set input [lindex [input_iterms $inst] 0]
  set output [lindex [output_iterms $inst] 0]
  set from [$input getNet]
  set to [$output getNet]
  if {$from eq "NULL" || $to eq "NULL" || [llength [$to getBTerms]] || [llength [$from getBTerms]]} {
    return 0
  }
  foreach driver [driver_pins $inst] {
    set slack [get_property [sta::find_pin $driver] slack_max]
    if {$slack eq "" || $slack < $::setup_margin + $::env(RECOVERY_REROUTE_GUARD)} {
      return 0
    }
  }
  set start [earliest [sta::find_pin "[$inst getName]/[[$input getMTerm] getName]"]]
  foreach iterm [$to getITerms] {
    if {$iterm eq $output} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set hold [get_property $pin slack_min]
    if {$hold eq ""} {
      return 0
    }
    if {$hold - ([earliest $pin] - $start) < $::hold_margin + $::env(RECOVERY_SAFETY)} {
      return 0
    }
  }
  return 1
}

proc delay_candidate {inst master} {
  hold_cell $master
}

# Take out the delay cells with the most hold slack first, one at a time, each judged on the
# timing that the ones before it left
set removed {}
set stayed 0
if {$::env(RECOVERY_DELAY_CELLS)} {
  set delay_cells [lsort -real -decreasing -index 1 [lmap entry [candidates delay_candidate] {
    lassign $entry inst slack
    set pin [sta::find_pin "[$inst getName]/[[[lindex [output_iterms $inst] 0] getMTerm] getName]"]
    list [$inst getName] [get_property $pin slack_min]
  }]]
  foreach entry $delay_cells {
    lassign $entry name hold
    if {$hold eq "" || $hold < $hold_margin} {
      incr stayed
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {![removable $inst]} {
      incr stayed
      continue
    }
    set master [[$inst getMaster] getName]
    set drivers [driver_pins $inst]
    set old [slacks $drivers]
    guard $inst
    set record [take_out $inst]
    foreach pin [load_pins $record] {
      lappend old 1e30 $hold
    }
    if {[kept $old [slacks [concat $drivers [load_pins $record]]]]} {
      dict incr removed $master
      drop $record
    } else {
      give_back $record
      incr stayed
    }
  }
}
set count [tcl::mathop::+ 0 {*}[dict values $removed]]
note "delay cells: $count removed, $stayed stay ([elapsed] s)"
figures removed

# Route

# Unroute the touched nets, fill the gaps and route them again
set rewired 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
note "route: [dict size $touched] nets touched, $rewired of them lose their wires ([elapsed] s)"
filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(BUILD)/5_3_eco.route.drc.rpt -verbose 1
check_placement

# Check the routes
set drc $::env(BUILD)/5_3_eco.route.drc.rpt
if {[file exists $drc] && [file size $drc] > 0} {
  error "the router left violations, listed in $drc"
}
set antennas [check_antennas -report_file $::env(BUILD)/5_3_eco.antenna.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules, listed in $::env(BUILD)/5_3_eco.antenna.rpt"
}

extract routed
figures routed

# Stop if the layout lost slack under a margin, or broke a limit that held before
# A slack already under its margin may move by the tolerance, which the new routes can cost.
proc check_floors {label} {
  set tolerance $::env(RECOVERY_TOLERANCE)
  foreach {setup_start hold_start} $::worst(start) {setup_now hold_now} $::worst($label) {
    if {$setup_now < min($::setup_margin, $setup_start) - $tolerance} {
      error [format "%s: setup slack %.2f ps is under the margin %s ps and the start's %.2f ps" $label $setup_now $::setup_margin $setup_start]
    }
    if {$hold_now < min($::hold_margin, $hold_start) - $tolerance} {
      error [format "%s: hold slack %.2f ps is under the margin %s ps and the start's %.2f ps" $label $hold_now $::hold_margin $hold_start]
    }
  }
  foreach start $::limits(start) now $::limits($label) kind {slew capacitance fanout} {
    if {$now > $start} {
      error "$label: $kind violations went from $start to $now"
    }
  }
}
check_floors routed

# Keep the floors where the new routes left the worst slack, if they cost some
set setup_floor [expr {min($setup_floor, [lindex $worst(routed) 0], [lindex $worst(routed) 2])}]
set hold_floor [expr {min($hold_floor, [lindex $worst(routed) 1], [lindex $worst(routed) 3])}]

# Threshold voltage

# Thresholds change last, on the routed layout: their cells keep their pins, so no route changes
# after them and the slack that they leave is the layout's own
set swapped {}
set tried 0
set cells [candidates vt_candidate]
note "threshold: [llength $cells] candidates ([elapsed] s)"
set done 0
foreach entry $cells {
  lassign $entry inst slack
  if {$slack < $setup_margin} break
  if {[incr done] % 5000 == 0} {
    puts "recovery: threshold: $done cells tried, [tcl::mathop::+ 0 {*}[dict values $swapped]] swapped ([elapsed] s)"
  }
  set master [[$inst getMaster] getName]
  set pins [watched_pins $inst]
  set old [slacks $pins]
  guard $inst
  foreach other [slower_masters $master] {
    incr tried
    swap $inst $other
    if {[kept $old [slacks $pins]]} {
      dict incr swapped "$master -> $other"
      break
    }
    swap $inst $master
  }
}
set count [tcl::mathop::+ 0 {*}[dict values $swapped]]
note "threshold: $count cells swapped of $tried tries ([elapsed] s)"
figures swapped

check_floors swapped

# List what the stage changed
set after [masters]
set added {}
set gone {}
set resized {}
dict for {name master} $after {
  if {![dict exists $before $name]} {
    dict incr added $master
  } elseif {[dict get $before $name] ne $master} {
    dict incr resized "[dict get $before $name] -> $master"
  }
}
set names [open $::env(BUILD)/5_3_eco.removed.txt w]
dict for {name master} $before {
  if {![dict exists $after $name]} {
    dict incr gone $master
    puts $report "removed $name $master"
    puts $names $name
  }
}
close $names
foreach {label counts} [list added $added removed $gone resized $resized] {
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  note "$label: $total cells"
  dict for {master count} $counts {
    puts $report [format "  %5d %s" $count $master]
  }
}
note "nets rerouted: $rewired ([elapsed] s)"
close $report

# Save the recovered layout
write_db $::env(BUILD)/5_3_eco.odb
write_def $::env(BUILD)/5_3_eco.def
