# Engineering change on the routed layout

source flow/load.tcl
source $::env(PNR_HOOKS)
read_db $::env(BUILD)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $::env(FLOW_FREE_PORTS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set report [open $::env(BUILD)/5_3_eco.rpt w]
puts $report "Engineering change on $::env(BUILD)/5_2_route.odb, written by flow/eco.tcl"

# Measure setup, hold and the electrical limits on the extracted wires
proc figures {label} {
  global report
  set spef $::env(BUILD)/5_3_eco.$label.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  foreach scene [sta::scenes] {
    set values {}
    foreach check {max min} {
      lappend values [expr {[sta::worst_slack_scene $scene $check] * 1e12}]
      lappend values [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]
    }
    set line [format "%-6s %-5s setup WNS %7.1f TNS %8.1f  hold WNS %7.1f TNS %8.1f ps" $label [$scene name] {*}$values]
    puts $line
    puts $report $line
  }
  set limits [format "%-6s slew violations %d, capacitance violations %d, fanout violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  puts $limits
  puts $report $limits
}

# Note every cell and its master, to list what the change touched
proc masters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILL* $master] && ![string match DECAP* $master] && ![string match TAPCELL* $master]} {
      dict set found [$inst getName] $master
    }
  }
  return $found
}

figures before
set before [masters]

# Repair what is left, with the delay cells for hold, and route the changes. The margins are the
# change's own, so that a layout that meets timing is left as it is.
set_dont_use $::env(DONT_USE)
unset_dont_use $::env(HOLD_CELLS)
hook_repair_routed $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(BUILD)/5_3_eco.drc.rpt 1
set_dont_use $::env(HOLD_CELLS)

# Fill again where cells came or went, and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

figures after
set after [masters]

# List the cells that the change added, removed or resized
set added {}
set removed {}
set resized {}
dict for {name master} $after {
  if {![dict exists $before $name]} {
    dict incr added $master
  } elseif {[dict get $before $name] ne $master} {
    dict incr resized "[dict get $before $name] -> $master"
  }
}
dict for {name master} $before {
  if {![dict exists $after $name]} {
    dict incr removed $master
  }
}
foreach {label counts} [list added $added removed $removed resized $resized] {
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  puts $report "$label: $total cells"
  dict for {master count} $counts {
    puts $report [format "  %5d %s" $count $master]
  }
  puts "Engineering change: $label $total cells"
}
close $report

# Save the changed layout
write_db $::env(BUILD)/5_3_eco.odb
write_def $::env(BUILD)/5_3_eco.def
