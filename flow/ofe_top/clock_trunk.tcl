# Top clock trunk and matched branches

set block [ord::get_db_block]
set repeater_master [[ord::get_db] findMaster $::env(CLOCK_REPEATER)]
set macro_buffer_master [[ord::get_db] findMaster $::env(CLOCK_MACRO_BUFFER)]
set branch_buffer_master [[ord::get_db] findMaster $::env(CLOCK_BRANCH_BUFFER)]
set spacing $::env(CLOCK_REPEATER_SPACING)
set trunk_cells {}
set trunk_nets {}

# Route the trunk and the matched branches on wide M6 and M7
# The kit's width table allows no double width: 0.16 um is the narrowest width above the default
# of 0.032 um, and a router given 0.064 um drew the default instead. Wires over 0.033 um wide need
# 0.072 um of space. The nets into the tiles and the macro chains are short and keep the default rule.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}

proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

# Find the middle of a pin shape
proc pin_middle {iterm} {
  set box [$iterm getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the row that holds a height and the nearest site in it to a point
# Rows are cut around the macros, so the point is pulled into the nearest piece of the row, but
# never by more than 40 um.
proc row_site {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[dbu $y] < [$box yMin] || [dbu $y] >= [$box yMax]} {
      continue
    }
    set low [um [$box xMin]]
    set high [expr {[um [$box xMax]] - 2.0}]
    set clamped [expr {min(max($x, $low), $high)}]
    set distance [expr {abs($clamped - $x)}]
    if {$distance > 40.0} {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set site [um [[$row getSite] getWidth]]
      set snapped [expr {$low + round(($clamped - $low) / $site) * $site}]
      set best [list $distance $snapped [um [$box yMin]] [$row getOrient]]
    }
  }
  if {$best eq ""} {
    error "clock trunk: no row at y $y"
  }
  lrange $best 1 3
}

# Make one cell of the tree on a net, at a point, and return the net that it drives
proc add_cell {master name x y in_net {out_net ""} {rule clock_trunk}} {
  global block trunk_cells trunk_nets
  set inst [odb::dbInst_create $block $master $name]
  lassign [row_site $x $y] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation [dbu $site_x] [dbu $site_y]
  $inst setPlacementStatus PLACED
  if {$out_net eq ""} {
    set out_net [odb::dbNet_create $block ${name}_net]
    $out_net setSigType CLOCK
    lappend trunk_nets $out_net
    if {$rule ne ""} {
      assign_ndr -ndr $rule -net ${name}_net
      hook_net_layers [get_nets ${name}_net] M6-M7
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$inst findITerm [$mterm getName]] connect $in_net
    } else {
      [$inst findITerm [$mterm getName]] connect $out_net
    }
  }
  lappend trunk_cells $inst
  return $out_net
}

# Remove the cells that an earlier try made, then the nets that they drove
proc remove_cells {prefix} {
  global block trunk_cells trunk_nets
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      lappend nets [$block findNet [$inst getName]_net]
      set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $inst]
      odb::dbInst_destroy $inst
    }
  }
  foreach net $nets {
    if {$net ne "NULL"} {
      set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
      odb::dbNet_destroy $net
    }
  }
}

# Move every load of a net but the listed ones onto another net
proc move_loads {from_net to_net {keep {}}} {
  foreach iterm [$from_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] in $keep} {
      continue
    }
    $iterm disconnect
    $iterm connect $to_net
  }
}

# Find the tiles, their clock pins and the state macros above them
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} {
    lappend tiles $inst
  }
}
set tiles [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $tiles]
set core_port_net [[$block findBTerm clk_core] getNet]
set cfg_port_net [[$block findBTerm clk_cfg] getNet]
set tile_pins {}
set macro_pins {}
set tile_top 0
set macro_bottom 1e9
foreach iterm [$core_port_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TILE_MASTER)} {
    dict set tile_pins $inst $iterm
    set tile_top [expr {max($tile_top, [um [[$inst getBBox] yMax]])}]
  } elseif {$master eq $::env(STATE_MACRO)} {
    lappend macro_pins $iterm
    set macro_bottom [expr {min($macro_bottom, [um [[$inst getBBox] yMin]])}]
  }
}
if {[dict size $tile_pins] != [llength $tiles] || [llength $macro_pins] != 2 * [llength $tiles]} {
  error "clock trunk: clk_core reaches [dict size $tile_pins] tiles and [llength $macro_pins] state macros"
}

# Lay the trunk along the middle of the strip's rows, the leaf cells in its lowest row and the
# macro buffers in its highest
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set strip_low 1e9
set strip_high 0
set tiles_west [um [[[lindex $tiles 0] getBBox] xMin]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMax]] > $tiles_west && [um [$box yMin]] >= $tile_top - 0.01 && [um [$box yMax]] <= $macro_bottom + 0.01} {
    set strip_low [expr {min($strip_low, [um [$box yMin]])}]
    set strip_high [expr {max($strip_high, [um [$box yMax]])}]
  }
}
if {$strip_high <= $strip_low} {
  error "clock trunk: no rows between the tiles and the state macros"
}
set trunk_y [expr {$strip_low + (floor(($strip_high - $strip_low) / $row_height / 2) + 0.5) * $row_height}]
set leaf_y [expr {$strip_low + 0.5 * $row_height}]
set macro_y [expr {$strip_high - 0.5 * $row_height}]
puts [format "clock trunk: %d tiles, strip rows %.3f to %.3f um, trunk at y %.3f um" [llength $tiles] $strip_low \
  $strip_high $trunk_y]

# Give each state macro pair to the tile under it
set pair_of {}
foreach iterm $macro_pins {
  lassign [pin_middle $iterm] x y
  foreach tile $tiles {
    set box [$tile getBBox]
    if {$x >= [um [$box xMin]] && $x <= [um [$box xMax]]} {
      dict lappend pair_of $tile $iterm
    }
  }
}

# Take every sink off the clock ports
# The west end's sinks and the clk_cfg registers go on the nets that the matched branches drive.
set west_net [odb::dbNet_create $block clock_west_leaf_net]
$west_net setSigType CLOCK
set cfg_net [odb::dbNet_create $block clock_cfg_leaf_net]
$cfg_net setSigType CLOCK
move_loads $core_port_net $west_net [concat $tiles [lmap iterm $macro_pins { $iterm getInst }]]
move_loads $cfg_port_net $cfg_net
foreach tile $tiles {
  [dict get $tile_pins $tile] disconnect
}
foreach iterm $macro_pins {
  $iterm disconnect
}
lassign [pin_middle [lindex [$core_port_net getBTerms] 0]] core_pin_x core_pin_y
lassign [pin_middle [lindex [$cfg_port_net getBTerms] 0]] cfg_pin_x cfg_pin_y

# Repeat a run of wire: inverters spaced evenly, no more than the spacing apart
proc repeat_run {name net x_from x_to y {count ""}} {
  global repeater_master spacing
  if {$count eq ""} {
    set count [expr {int(abs($x_to - $x_from) / $spacing)}]
  }
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {$x_from + ($x_to - $x_from) * $k / ($count + 1)}]
    set net [add_cell $repeater_master ${name}_$k $x $y $net]
  }
  return $net
}

# Build a branch towards a group of tiles, split it in balanced halves or thirds, and end
# each path in an inverter at the tile's clock pin
proc build_branch {name net x_from group} {
  global repeater_master trunk_y leaf_y tile_pins leaf_nets
  set xs [lmap tile $group { lindex [pin_middle [dict get $tile_pins $tile]] 0 }]
  if {[llength $group] == 1} {
    set net [repeat_run $name $net $x_from [lindex $xs 0] $trunk_y]
    set net [add_cell $repeater_master ${name}_leaf [lindex $xs 0] $leaf_y $net "" ""]
    [dict get $tile_pins [lindex $group 0]] connect $net
    dict set leaf_nets [lindex $group 0] $net
    return
  }
  if {[llength $group] % 2 == 0} {
    set parts [list [lrange $group 0 [expr {[llength $group] / 2 - 1}]] [lrange $group [expr {[llength $group] / 2}] end]]
  } elseif {[llength $group] % 3 == 0} {
    set third [expr {[llength $group] / 3}]
    set parts [list [lrange $group 0 [expr {$third - 1}]] [lrange $group $third [expr {2 * $third - 1}]] \
      [lrange $group [expr {2 * $third}] end]]
  } else {
    set parts [lmap tile $group { list $tile }]
  }
  set x_node [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set net [repeat_run $name $net $x_from $x_node $trunk_y]
  set net [add_cell $repeater_master ${name}_node $x_node $trunk_y $net]
  set k 0
  foreach part $parts {
    build_branch ${name}_$k $net $x_node $part
    incr k
  }
}

# Count the inverters on the way up from one net to another
proc inverters_between {net top_net} {
  set count 0
  while {$net ne $top_net} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    incr count
  }
  return $count
}

# Build the branches from the row centre, then the root and the run to the centre
# The run gets one repeater more where the path would otherwise leave the tile pins inverted.
set leaf_nets {}
set first_pin_x [lindex [pin_middle [dict get $tile_pins [lindex $tiles 0]]] 0]
set last_pin_x [lindex [pin_middle [dict get $tile_pins [lindex $tiles end]]] 0]
set row_centre [expr {($first_pin_x + $last_pin_x) / 2.0}]
set centre_net [odb::dbNet_create $block clock_trunk_centre_net]
$centre_net setSigType CLOCK
lappend trunk_nets $centre_net
assign_ndr -ndr clock_trunk -net clock_trunk_centre_net
hook_net_layers [get_nets clock_trunk_centre_net] M6-M7
build_branch clock_trunk $centre_net $row_centre $tiles
set below [inverters_between [dict get $leaf_nets [lindex $tiles 0]] $centre_net]
set root_x [expr {$core_pin_x + 3.0}]
set run [expr {int(($row_centre - $root_x) / $spacing)}]
if {(1 + $run + $below) % 2} {
  incr run
}
set net [add_cell $repeater_master clock_trunk_root $root_x $trunk_y $core_port_net]
set net [repeat_run clock_trunk_run $net $root_x $row_centre $trunk_y $run]
set last [$net getFirstOutput]
$last disconnect
$last connect $centre_net
odb::dbNet_destroy $net
set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
set trunk_inverters [expr {1 + $run + $below}]
puts [format "clock trunk: centre at x %.3f um, %d inverters from the pin to each tile, %d cells" $row_centre \
  $trunk_inverters [llength $trunk_cells]]

# Time the trunk on placed wires
proc update_estimate {} {
  estimate_parasitics -placement
}
proc late_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq ""} {
    error "clock trunk: no clock arrival at $pin"
  }
  return $value
}

# Read the tile's clock insertion to its registers from its slow timing view, midway between
# the early and the late tree at the slew nearest the one given
proc tile_insertion {slew} {
  set file [lsearch -inline -glob $::env(MACRO_LIBS_SLOW) *$::env(TILE_MASTER)*]
  set channel [open $file]
  set templates {}
  set template ""
  set kind ""
  set tables {}
  while {[gets $channel line] >= 0} {
    if {[regexp {lu_table_template\((\w+)\)} $line -> name]} {
      set template $name
    } elseif {$template ne "" && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
      dict set templates $template [split $index ,]
      set template ""
    } elseif {[regexp {timing_type : (\w+_clock_tree_path);} $line -> name]} {
      set kind $name
    } elseif {$kind ne "" && [regexp {cell_rise\((\w+)\)} $line -> name]} {
      set kind_template $name
    } elseif {$kind ne "" && [regexp {values\("([^"]+)"\)} $line -> values]} {
      dict set tables $kind [list $kind_template [split $values ,]]
      set kind ""
    }
  }
  close $channel
  if {[dict size $tables] != 2} {
    error "clock trunk: no clock tree paths in $file"
  }
  set sum 0.0
  dict for {kind table} $tables {
    lassign $table template values
    set index [dict get $templates $template]
    set nearest 0
    for {set k 1} {$k < [llength $index]} {incr k} {
      if {abs([lindex $index $k] - $slew) < abs([lindex $index $nearest] - $slew)} {
        set nearest $k
      }
    }
    set sum [expr {$sum + [lindex $values $nearest]}]
  }
  expr {$sum / 2.0}
}

# Clock each state macro pair from its tile's leaf net through a chain of buffers
# The chain is lengthened until the macros lead the tile's registers by no more than the upper
# limit, which keeps their input hold without delay cells and leaves the read path its setup.
set lead_low $::env(MACRO_CLOCK_LEAD_MIN)
set lead_high $::env(MACRO_CLOCK_LEAD_MAX)
set_propagated_clock [all_clocks]
proc build_macro_chain {tile length} {
  global leaf_nets pair_of macro_buffer_master tile_pins macro_y row_height
  set index [lsearch -exact $::tiles $tile]
  foreach iterm [dict get $pair_of $tile] {
    $iterm disconnect
  }
  remove_cells clock_macro_${index}_
  lassign [pin_middle [dict get $tile_pins $tile]] x
  set net [dict get $leaf_nets $tile]
  for {set k 0} {$k < $length} {incr k} {
    set net [add_cell $macro_buffer_master clock_macro_${index}_$k $x [expr {$macro_y - ($k % 2) * $row_height}] $net "" ""]
  }
  foreach iterm [dict get $pair_of $tile] {
    $iterm connect $net
  }
}
proc macro_lead {tile} {
  global tile_pins pair_of
  set tile_pin [dict get $tile_pins $tile]
  set tile_name [[$tile_pin getInst] getName]
  set slew [get_property [get_pins $tile_name/[[$tile_pin getMTerm] getName]] slew_max_rise]
  set registers [expr {[late_arrival $tile_name/[[$tile_pin getMTerm] getName]] + [tile_insertion $slew]}]
  set latest 0
  foreach iterm [dict get $pair_of $tile] {
    set latest [expr {max($latest, [late_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]])}]
  }
  expr {$registers - $latest}
}
set first_tile [lindex $tiles 0]
set length 1
build_macro_chain $first_tile $length
update_estimate
while {[macro_lead $first_tile] > $lead_high} {
  incr length
  build_macro_chain $first_tile $length
  update_estimate
}
foreach tile [lrange $tiles 1 end] {
  build_macro_chain $tile $length
}
update_estimate
set leads [lmap tile $tiles { macro_lead $tile }]
puts [format "clock trunk: %d macro buffers a pair, lead at the slow corner %.1f to %.1f ps" $length \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
if {[tcl::mathfunc::min {*}$leads] < $lead_low} {
  error "clock trunk: the state macros lead their tile's registers by less than $lead_low ps"
}

# Build a matched branch: the trunk's repeaters on the trunk's wire, run east along the strip
# and folded back at the middle stage, so that it ends one step east of where it starts, then
# buffers of the tree builder's kind where the branch's own leaf tree is shallower than the west end's
proc build_replica {name in_net out_net stages step x_start y_out y_back buffers} {
  global repeater_master branch_buffer_master
  remove_cells ${name}_
  set net $in_net
  for {set k 0} {$k < $stages + $buffers} {incr k} {
    if {$k <= $stages / 2} {
      set x [expr {$x_start + $k * $step}]
      set y $y_out
    } else {
      set x [expr {$x_start + max(1, $stages - $k) * $step}]
      set y $y_back
    }
    set master [expr {$k < $stages ? $repeater_master : $branch_buffer_master}]
    if {$k == $stages + $buffers - 1} {
      add_cell $master ${name}_$k $x $y $net $out_net
    } else {
      set net [add_cell $master ${name}_$k $x $y $net]
    }
  }
}

# Mean late clock arrival over the registers of one clock outside the tiles
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match SDFH* [get_property [$pin instance] ref_name]] || [string match DFF* [get_property [$pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}
proc tile_register_arrival {} {
  global tiles tile_pins
  set sum 0.0
  foreach tile $tiles {
    set pin [get_pins [$tile getName]/[[[dict get $tile_pins $tile] getMTerm] getName]]
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + [tile_insertion [get_property $pin slew_max_rise]]}]
  }
  expr {$sum / [llength $tiles]}
}

# Start both matched branches with the trunk's stage count and spacing and no buffers
set west_x [expr {$core_pin_x + 3.0}]
set cfg_x [expr {$cfg_pin_x + 3.0}]
set west_rows [list [expr {$trunk_y + 2 * $row_height}] [expr {$trunk_y + 4 * $row_height}]]
set cfg_rows [list [expr {$trunk_y - 2 * $row_height}] [expr {$trunk_y - 4 * $row_height}]]
set west_fit [list $trunk_inverters $spacing 0]
set cfg_fit [list $trunk_inverters $spacing 0]
build_replica clock_west_stage $core_port_net $west_net {*}[lrange $west_fit 0 1] $west_x {*}$west_rows [lindex $west_fit 2]
build_replica clock_cfg_stage $cfg_port_net $cfg_net {*}[lrange $cfg_fit 0 1] $cfg_x {*}$cfg_rows [lindex $cfg_fit 2]

# Build the leaf trees with the tree builder, first behind the clock gates and then from the
# matched branches down to the gates and the registers
# With the gates' nets in the same call, the builder balanced no branch against another, and the
# west end's ungated registers came 200 ps before the gated ones. Built first, the gated trees
# stand as sinks with their own delay when the upper trees are balanced.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
unset_dont_use [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]
clock_tree_synthesis -clk_nets $gated_nets -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr $::env(CTS_NDR)
clock_tree_synthesis -clk_nets [list [$west_net getName] [$cfg_net getName]] -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr $::env(CTS_NDR)
set_dont_use [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]
set_propagated_clock [all_clocks]
update_estimate

# Fit a matched branch to a target arrival
# The branch keeps the trunk's stage count. Whole buffers come first, then the spacing is moved by
# the secant rule. A branch with the leaf tree of a few registers and more inverters in place of
# buffers matched at the slow corner and came 40 ps late at the fast one.
proc fit_replica {name in_net out_net fit x_start rows pins target} {
  lassign $fit stages step buffers
  set previous {}
  for {set round 0} {$round < 8} {incr round} {
    build_replica $name $in_net $out_net $stages $step $x_start {*}$rows $buffers
    update_estimate
    set arrival [mean_arrival $pins]
    set error [expr {$target - $arrival}]
    set start [get_property [get_pins ${name}_0/A] arrival_max_rise]
    set end [get_property [get_pins ${name}_[expr {$stages - 1}]/Y] arrival_max_rise]
    set stage_delay [expr {($end - $start) / $stages}]
    set buffer_delay [expr {$stage_delay / 3.0}]
    if {$buffers > 0} {
      set last [get_property [get_pins ${name}_[expr {$stages + $buffers - 1}]/Y] arrival_max_rise]
      set buffer_delay [expr {($last - $end) / $buffers}]
    }
    puts [format "clock trunk: %s %d stages %.1f um apart and %d buffers, arrival %.1f ps, target %.1f ps" \
      $name $stages $step $buffers $arrival $target]
    if {abs($error) < 3.0} {
      break
    }
    if {$error > 1.5 * $buffer_delay || ($error < -1.5 * $buffer_delay && $buffers > 0)} {
      set buffers [expr {max(0, $buffers + round($error / $buffer_delay))}]
      set previous {}
      continue
    }
    if {$previous eq ""} {
      set slope [expr {$stages * $stage_delay / (2.0 * $step)}]
    } else {
      lassign $previous last_step last_arrival
      set slope [expr {($arrival - $last_arrival) / ($step - $last_step)}]
    }
    set previous [list $step $arrival]
    set step [expr {min(200.0, max(40.0, $step + $error / $slope))}]
  }
  list $stages $step $buffers
}
set tile_target [tile_register_arrival]
set west_fit [fit_replica clock_west_stage $core_port_net $west_net $west_fit $west_x $west_rows [register_pins clk_core] $tile_target]
set west_arrival [mean_arrival [register_pins clk_core]]
set cfg_fit [fit_replica clock_cfg_stage $cfg_port_net $cfg_net $cfg_fit $cfg_x $cfg_rows [register_pins clk_cfg] $west_arrival]

# Legalize the new cells, fix them where they stand and keep them from repair
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_cells { $inst getName }]
set_dont_touch [lmap net $trunk_nets { $net getName }]

# Report the tree
update_estimate
puts [format "clock trunk: tile registers %.1f ps, west end %.1f ps, clk_cfg %.1f ps, late at the slow corner" \
  [tile_register_arrival] [mean_arrival [register_pins clk_core]] [mean_arrival [register_pins clk_cfg]]]
puts [format "clock trunk: west branch %d stages %.1f um apart and %d buffers, clk_cfg branch %d stages %.1f um apart and %d buffers, %d cells" \
  {*}$west_fit {*}$cfg_fit [llength $trunk_cells]]
