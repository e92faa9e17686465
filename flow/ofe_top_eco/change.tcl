# Functional change on the released layout

source flow/load.tcl
source $::env(PNR_HOOKS)
source $::env(PNR_CHANGE_HOOKS)

# Find tcllib as the system's tclsh does, since the router starts with an empty package path
if {[catch {package require json}]} {
  lappend auto_path {*}[exec tclsh << {puts $auto_path}]
  package require json
}
set started [clock seconds]
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $::env(FLOW_FREE_PORTS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]
if {[info exists ::env(CHANGE_EDITS)]} {
  set edits_file $::env(CHANGE_EDITS)
} else {
  set edits_file $::env(BUILD)/5_0_change.json
}
set report [open $::env(BUILD)/5_3_eco.rpt w]
puts $report "Functional change on $::env(ECO_START), written by $::env(CHANGE_SCRIPT)"
puts $report "Edit list $edits_file"

proc say {text} {
  puts "change: $text"
}

proc note {text} {
  puts $::report $text
  say $text
}

proc elapsed {} {
  expr {[clock seconds] - $::started}
}

# Setup, hold and limits
proc figures {label} {
  set spef $::env(BUILD)/5_3_eco.$label.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set result {}
  foreach scene [sta::scenes] {
    set values {}
    foreach check {max min} {
      lappend values [expr {[sta::worst_slack_scene $scene $check] * 1e12}]
      lappend values [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]
    }
    dict set result [$scene name] $values
    note [format "%-6s %-5s setup WNS %7.1f TNS %8.1f  hold WNS %7.1f TNS %8.1f ps" $label [$scene name] {*}$values]
  }
  note [format "%-6s slew violations %d, capacitance violations %d, fanout violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  return $result
}

# Cells and their masters
proc masters {} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![physical $master]} {
      dict set found [$inst getName] $master
    }
  }
  return $found
}

proc physical {master} {
  expr {[string match FILL* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]}
}

# Cell places
proc places {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![physical [[$inst getMaster] getName]]} {
      dict set found [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $found
}

# Wire prints
proc wire_prints {} {
  set found {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      dict set found [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

proc supply_shapes {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        incr count [llength [$swire getWires]]
      }
    }
  }
  return $count
}

# Port shapes and outline
proc pin_shapes {} {
  set found [list [[$::block getDieArea] ll] [[$::block getDieArea] ur] [[$::block getCoreArea] ll] [[$::block getCoreArea] ur]]
  foreach term [$::block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend found [list [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

# Instances by their listed names
proc find_inst {name} {
  foreach candidate [list $name [string map {\\[ [ \\] ]} $name] [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "the edit list names $name, which the layout lacks"
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# Output net of the buffer that an input port's net drives, when the net drives buffers alone
proc port_buffer_output {net} {
  set found NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return NULL
    }
    if {$found eq "NULL"} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set found [$pin getNet]
        }
      }
    }
  }
  return $found
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc term_point {term} {
  if {[string match *dbBTerm* $term]} {
    return [centre [[lindex [$term getBPins] 0] getBBox]]
  }
  set inst [$term getInst]
  if {[dict exists $::points [$inst getName]]} {
    return [dict get $::points [$inst getName]]
  }
  if {[$inst isPlaced] && ![dict exists $::new_cells [$inst getName]]} {
    return [centre [$term getBBox]]
  }
  return {}
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_register {master} {
  regexp {^(SDF|DFF|DHL|DLL|ICG)} $master
}

# Cells that the sweep may remove
proc sweepable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[is_register $name] || [$master isBlock] || [physical $name] || [$inst isDoNotTouch]
      || [dict exists $::new_cells [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc has_sinks {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc drop_net {net} {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
    incr ::nets_removed
    return 1
  }
  return 0
}

# Sweep of dead gates
proc sweep {names} {
  set removed 0
  while {[llength $names]} {
    set name [lindex $names end]
    set names [lrange $names 0 end-1]
    set net [$::block findNet $name]
    if {$net eq "NULL" || [has_sinks $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![sweepable $inst]} {
        continue
      }
      set live 0
      set outputs {}
      set inputs {}
      foreach pin [$inst getITerms] {
        set other [$pin getNet]
        if {$other eq "NULL" || [$other isSpecial]} {
          continue
        }
        if {[$pin isOutputSignal]} {
          lappend outputs [$other getName]
          set live [expr {$live || [has_sinks $other]}]
        } elseif {[$pin isInputSignal]} {
          lappend inputs [$other getName]
        }
      }
      if {$live} {
        continue
      }
      dict incr ::swept [[$inst getMaster] getName]
      lappend ::swept_names [$inst getName]
      odb::dbInst_destroy $inst
      incr removed
      foreach output $outputs {
        set other [$::block findNet $output]
        if {$other ne "NULL"} {
          drop_net $other
        }
      }
      foreach input $inputs {
        set other [$::block findNet $input]
        if {$other ne "NULL" && ![drop_net $other]} {
          touch $other
          lappend names $input
        }
      }
      break
    }
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      drop_net $net
    }
  }
  return $removed
}

# Measure the released layout
set before_figures [figures before]
set before [masters]
set before_places [places]
set before_status {}
foreach inst [$block getInsts] {
  if {![physical [[$inst getMaster] getName]]} {
    dict set before_status [$inst getName] [$inst getPlacementStatus]
  }
}
set before_wires [wire_prints]
set before_supply [supply_shapes]
set before_pins [pin_shapes]
say "released layout: [dict size $before] cells, [dict size $before_wires] routed nets ([elapsed] s)"

# Read the edit list
set channel [open $edits_file]
set edits [json::json2dict [read $channel]]
close $channel
foreach key {registers_new registers_changed cells} {
  if {![dict exists $edits $key]} {
    dict set edits $key {}
  }
}
note [format "edit list: %d new registers, %d changed registers, %d cells" \
  [llength [dict get $edits registers_new]] [llength [dict get $edits registers_changed]] [llength [dict get $edits cells]]]

# Open the router's edit session
global_route -start_incremental

# Edits

set touched {}
set new_cells {}
set new_nets {}
set points {}
set swept {}
set swept_names {}
set nets_removed 0
set tie_count 0

# Nets of the list
proc edit_net {spec user} {
  if {[dict exists $spec new]} {
    set name [dict get $spec new]
    if {![dict exists $::new_nets $name]} {
      if {[$::block findNet $name] ne "NULL"} {
        error "new net $name is already in the layout"
      }
      dict set ::new_nets $name [odb::dbNet_create $::block $name]
    }
    return [dict get $::new_nets $name]
  }
  if {[dict exists $spec port]} {
    set term [$::block findBTerm [dict get $spec port]]
    if {$term eq "NULL"} {
      error "the edit list names port [dict get $spec port], which the layout lacks"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block [dict get $spec port]]
      $term connect $net
    }
    # Where the flow put a buffer behind the input port, new logic loads the buffer's output, so
    # that every port still meets a buffer before any logic
    set buffered [port_buffer_output $net]
    if {$buffered ne "NULL"} {
      return $buffered
    }
    return $net
  }
  if {[dict exists $spec pin]} {
    lassign [dict get $spec pin] name pin
    set iterm [find_iterm [find_inst $name] $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block "eco_pin_[incr ::pin_count]"]
      $iterm connect $net
      dict set ::new_nets [$net getName] $net
    }
    return $net
  }
  if {[dict exists $spec const]} {
    set value [dict get $spec const]
    set key "$user/$value"
    if {![dict exists $::ties $key]} {
      set kind [expr {$value ? "high" : "low"}]
      set master [$::db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set name "eco_tie_${kind}_[incr ::tie_count]"
      set inst [odb::dbInst_create $::block $master $name]
      set net [odb::dbNet_create $::block ${name}_net]
      [find_iterm $inst [expr {$value ? "H" : "L"}]] connect $net
      dict set ::new_cells $name $inst
      dict set ::new_nets ${name}_net $net
      dict set ::ties $key $net
    }
    return [dict get $::ties $key]
  }
  error "the edit list gives a net as $spec, which is none of new, pin, port or const"
}
set ties {}
set pin_count 0

# Take the listed existing nets before any pin moves
proc resolve {pins user} {
  set nets {}
  dict for {pin spec} $pins {
    if {![dict exists $spec new] && ![dict exists $spec const]} {
      dict set nets $pin [edit_net $spec $user]
    }
  }
  return $nets
}
set resolved {}
foreach entry [concat [dict get $edits registers_new] [dict get $edits registers_changed] [dict get $edits cells]] {
  dict set resolved [dict get $entry name] [resolve [dict get $entry pins] [dict get $entry name]]
}

proc connect_pins {inst name pins} {
  set resolved [dict get $::resolved $name]
  dict for {pin spec} $pins {
    if {[dict exists $resolved $pin]} {
      set net [dict get $resolved $pin]
    } else {
      set net [edit_net $spec [$inst getName]]
    }
    set iterm [find_iterm $inst $pin]
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
    join_net $iterm $net
  }
}

# Pin connection
# A net that the flow keeps from repair, such as the test mode tree, is freed for the connection
# alone.
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  if {$held} {
    $net setDoNotTouch 0
    dict set ::held_nets [$net getName] 1
  }
  $iterm connect $net
  if {$held} {
    $net setDoNotTouch 1
  }
  touch $net
}
set held_nets {}

# Create the new registers as scan twins
# Their names take escaped brackets, as the layout's registers have them from the netlist.
set new_registers {}
foreach entry [dict get $edits registers_new] {
  set name [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} [dict get $entry name]]]
  set master [dict get $entry master]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    error "new register $name has master $master, which has no scan twin"
  }
  set twin [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"]
  if {$twin eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "new register $name: no master SDFHx${size}_ASAP7_75t_$vt, or the name is taken"
  }
  set inst [odb::dbInst_create $block $twin $name]
  dict set new_cells $name $inst
  dict set new_registers $name [dict get $entry clock]

  # Leave clock and scan pins alone
  set pins [dict remove [dict get $entry pins] CLK SE SI]
  if {[dict size $pins] < [dict size [dict get $entry pins]]} {
    note "edits: $name: the list's CLK, SE and SI are left to the clock and scan steps"
  }
  connect_pins $inst [dict get $entry name] $pins
  if {[[find_iterm $inst QN] getNet] eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_scan]
    [find_iterm $inst QN] connect $net
    dict set new_nets ${name}_scan $net
  }
}

# Create the cone cells
foreach entry [dict get $edits cells] {
  set name [dict get $entry name]
  set master [$db findMaster [dict get $entry master]]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "cell $name: no master [dict get $entry master], or the name is taken"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set new_cells $name $inst
  connect_pins $inst [dict get $entry name] [dict get $entry pins]
}

# Move the changed registers' inputs
set seeds {}
foreach entry [dict get $edits registers_changed] {
  set inst [find_inst [dict get $entry name]]
  foreach pin [dict keys [dict get $entry pins]] {
    set old [[find_iterm $inst $pin] getNet]
    if {$old ne "NULL"} {
      lappend seeds [$old getName]
    }
  }
  connect_pins $inst [dict get $entry name] [dict get $entry pins]
}
note [format "edits: %d cells and %d tie cells created, %d nets created, %d register inputs moved" \
  [expr {[dict size $new_cells] - $tie_count}] $tie_count [dict size $new_nets] [llength $seeds]]
if {[dict size $held_nets]} {
  note "edits: new loads on held nets [dict keys $held_nets]"
}

# Refuse undriven new nets
dict for {name net} $new_nets {
  if {[$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]]} {
    error "new net $name has no driver"
  }
}

# Sweep the dead gates
set removed [sweep $seeds]
note "sweep: $removed cells removed, $nets_removed nets removed"

# Placement

# Start points
# A cell starts at the middle of the pins it joins: its inputs' drivers and its outputs' loads. Cells
# that join only new cells take those cells' points in later passes.
proc net_point {net inst iterm} {
  set found {}
  if {[$iterm isOutputSignal]} {
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [$other isInputSignal]} {
        lappend found {*}[list [term_point $other]]
      }
    }
    foreach term [$net getBTerms] {
      lappend found [term_point $term]
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend found [term_point $driver]
    }
    foreach term [$net getBTerms] {
      lappend found [term_point $term]
    }
  }
  set found [lsearch -all -inline -not -exact $found {}]
  if {![llength $found]} {
    return {}
  }
  set x 0
  set y 0
  foreach point $found {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $found]}] [expr {$y / [llength $found]}]
}

proc start_point {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set point [net_point $net $inst $iterm]
    if {$point ne ""} {
      lappend found $point
    }
  }
  if {![llength $found]} {
    return {}
  }
  set x 0
  set y 0
  foreach point $found {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $found]}] [expr {$y / [llength $found]}]
}

for {set pass 0} {$pass < 50} {incr pass} {
  set found {}
  dict for {name inst} $new_cells {
    if {![dict exists $points $name]} {
      set point [start_point $inst]
      if {$point ne ""} {
        dict set found $name $point
      }
    }
  }
  set points [dict merge $points $found]
  if {![dict size $found] || [dict size $points] == [dict size $new_cells]} {
    break
  }
}

# Relax the start points
for {set pass 0} {$pass < 3} {incr pass} {
  dict for {name inst} $new_cells {
    set point [start_point $inst]
    if {$point ne ""} {
      dict set points $name $point
    }
  }
}
if {[dict size $points] < [dict size $new_cells]} {
  error "[expr {[dict size $new_cells] - [dict size $points]}] new cells join no placed pin"
}

# Put the new cells on them
set core [$block getCoreArea]
dict for {name inst} $new_cells {
  lassign [dict get $points $name] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, $y - $height / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Holding and checking places
proc hold_existing {} {
  dict for {name status} $::before_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && $status eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
}

proc release_existing {} {
  dict for {name status} $::before_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

proc moved_cells {} {
  set moved {}
  dict for {name place} $::before_places {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
      lappend moved $name
    }
  }
  return $moved
}

# Legalize the new cells alone
remove_fillers
hold_existing
detailed_placement
release_existing

# Check that nothing else moved
set moved [moved_cells]
if {[llength $moved]} {
  error "legalization moved [llength $moved] existing cells, first [lindex $moved 0]"
}
set displacement 0
dict for {name inst} $new_cells {
  lassign [centre [$inst getBBox]] x y
  set displacement [expr {max($displacement, [distance [list $x $y] [dict get $points $name]])}]
}
note [format "placement: %d new cells legalized, at most %.2f um from their start points, no existing cell moved" \
  [dict size $new_cells] [ord::dbu_to_microns $displacement]]

# Fill and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect

# Clock
# The clock and scan steps pick leaves, enable nets and chain neighbours by where the new flops
# stand, so they follow legalization.

# Clock source of a net
proc clock_source {net} {
  set gated 0
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated [expr {$inverted % 2}]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set input [$inst findITerm CLK]
    } else {
      set inverted [expr {$inverted + [string match INV* $master]}]
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return {}
}

# Find the ungated leaf nets
set leaves {}
foreach net [$block getNets] {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]
        && ![dict exists $new_cells [[$iterm getInst] getName]]} {
      lappend sinks [centre [$iterm getBBox]]
    }
  }
  if {![llength $sinks] || [$net isDoNotTouch]} {
    continue
  }
  set source [clock_source $net]
  if {$source eq "" || [lindex $source 1]} {
    continue
  }
  lassign $source port gated parity
  dict lappend leaves $port [list $net $sinks $parity]
}

# Note each clock's usual polarity at its leaves, behind an even or an odd count of inverters
set polarity {}
dict for {port port_leaves} $leaves {
  set odd 0
  foreach leaf $port_leaves {
    incr odd [lindex $leaf 2]
  }
  dict set polarity $port [expr {2 * $odd > [llength $port_leaves]}]
}

# Hang each new register on its nearest leaf
# A leaf takes no more registers than the largest ungated leaf already holds, which is as far as the
# tree builder filled one.
set limit 0
dict for {port port_leaves} $leaves {
  foreach leaf $port_leaves {
    set limit [expr {max($limit, [llength [lindex $leaf 1]])}]
  }
}
set leaf_loads {}
dict for {name clock} $new_registers {
  if {![dict exists $leaves $clock]} {
    error "new register $name is on $clock, which has no ungated leaf net"
  }
  set inst [dict get $new_cells $name]
  set here [centre [$inst getBBox]]
  set best {}
  set best_distance 1e18
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net sinks parity
    set load [llength $sinks]
    if {[dict exists $leaf_loads [$net getName]]} {
      incr load [dict get $leaf_loads [$net getName]]
    }
    if {$parity != [dict get $polarity $clock] || $load >= $limit} {
      continue
    }
    foreach point [concat $sinks [list [centre [[$net getFirstOutput] getBBox]]]] {
      if {[distance $here $point] < $best_distance} {
        set best_distance [distance $here $point]
        set best $net
      }
    }
  }
  if {$best eq ""} {
    error "no leaf net of $clock has room for $name under $limit registers"
  }
  [find_iterm $inst CLK] connect $best
  touch $best
  dict incr leaf_loads [$best getName]
}
dict for {leaf count} $leaf_loads {
  set net [$block findNet $leaf]
  set registers 0
  foreach iterm [$net getITerms] {
    incr registers [string match SDFH* [[[$iterm getInst] getMaster] getName]]
  }
  note "clock: $leaf takes $count new registers, $registers now (at most $limit a leaf)"
}

# Scan

# Scan inputs that a net reaches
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
      lappend found {*}[next_flops [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc segment_term {name} {
  set term [$::block findBTerm $name]
  if {$term ne "NULL"} {
    return $term
  }
  set split [string last / $name]
  find_iterm [find_inst [string range $name 0 [expr {$split - 1}]]] [string range $name [expr {$split + 1}] end]
}

# Segment walk
# Each flop comes with the pin that its link ends on: the next flop's scan input, or the segment's
# output port, which the last flop must reach through buffers alone.
proc walk_segment {pair} {
  lassign [split $pair :] from to
  set net [[segment_term $from] getNet]
  set flops {}
  while {1} {
    set next [next_flops $net]
    if {[llength $next] > 1} {
      error "scan segment $pair: net [$net getName] feeds [llength $next] scan inputs"
    }
    if {![llength $next]} {
      break
    }
    if {[llength $flops]} {
      lset flops end 1 [lindex $next 0]
    }
    set inst [[lindex $next 0] getInst]
    lappend flops [list $inst {}]
    set net [[$inst findITerm QN] getNet]
  }
  set end [segment_term $to]
  if {![llength $flops] || ![reaches $net $end]} {
    error "scan segment $pair holds no flops or does not reach $to"
  }
  lset flops end 1 $end
  return $flops
}

proc reaches {net end} {
  if {[$end getNet] eq $net} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master])
        && [reaches [[[$iterm getInst] findITerm Y] getNet] $end]} {
      return 1
    }
  }
  return 0
}

# Note each flop's chain
set links {}
set chain_of {}
set lengths {}
set index 0
foreach pair $::env(SCAN_SEGMENTS) clock $::env(SCAN_CLOCKS) {
  set flops [walk_segment $pair]
  foreach flop $flops {
    lassign $flop inst link
    dict set chain_of [$inst getName] [list $index $clock]
    dict set links [$inst getName] $link
  }
  dict set lengths $index [list $pair [llength $flops] [llength $flops]]
  incr index
}

# Find the scan enable nets
set enables {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_cells [$inst getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      dict lappend enables [$net getName] [centre [[$inst findITerm SE] getBBox]]
    }
  }
}

# Stitch each new flop after its nearest chained flop
# The new flop takes the net that fed the next pin of the chain, and that pin the new flop's output.
set order {}
dict for {name clock} $new_registers {
  lassign [[dict get $new_cells $name] getLocation] x y
  lappend order [list $x $y $name]
}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
  set name [lindex $item 2]
  set clock [dict get $new_registers $name]
  set inst [dict get $new_cells $name]
  set here [centre [$inst getBBox]]

  # Join the nearest enable net
  set best {}
  set best_distance 1e18
  dict for {net pins} $enables {
    foreach point $pins {
      if {[distance $here $point] < $best_distance} {
        set best_distance [distance $here $point]
        set best $net
      }
    }
  }
  set enable [$block findNet $best]
  [find_iterm $inst SE] connect $enable
  touch $enable

  # Find the nearest chained flop
  set best {}
  set best_distance 1e18
  dict for {flop chain} $chain_of {
    if {[lindex $chain 1] ne $clock} {
      continue
    }
    set point [centre [[$block findInst $flop] getBBox]]
    if {[distance $here $point] < $best_distance} {
      set best_distance [distance $here $point]
      set best $flop
    }
  }
  if {$best eq ""} {
    error "no scan chain on $clock for $name"
  }
  set link [dict get $links $best]
  set feed [$link getNet]
  set output [[find_iterm $inst QN] getNet]
  [find_iterm $inst SI] connect $feed
  $link disconnect
  $link connect $output
  touch $feed
  touch $output
  dict set links $best [find_iterm $inst SI]
  dict set links $name $link
  dict set chain_of $name [dict get $chain_of $best]
  set chain [lindex [dict get $chain_of $best] 0]
  dict set lengths $chain [lreplace [dict get $lengths $chain] 2 2 [expr {[lindex [dict get $lengths $chain] 2] + 1}]]
}
dict for {chain figures} $lengths {
  lassign $figures pair was now
  note [format "scan: %-40s %5d flops, was %5d" $pair $now $was]
}

# Route

# Unroute the touched nets
set rewired 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
note "route: [dict size $touched] nets touched, $rewired of them lose their wires ([elapsed] s)"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(BUILD)/5_3_eco.route.drc.rpt -verbose 1

# Repair

# Give the crossings into new registers the released margin at sign-off
# Sign-off reads hold on paths between the clk_core and clk_cfg trees 14 to 15 ps below the flow,
# against the 9.9 ps of the port inputs that set ECO_HOLD_MARGIN, because the two trees share no
# clock path to credit. The capture pins of such new registers take CHANGE_CROSSING_HOLD_UNCERTAINTY
# in place of the constraints' hold uncertainty, so that repair leaves them about 5 ps at sign-off.
set crossings 0
dict for {name clock} $new_registers {
  set data [sta::find_pin "$name/D"]
  foreach other [get_clocks *] {
    if {[get_name $other] ne $clock && [llength [find_timing_paths -from $other -to $data -path_delay min]]} {
      set_clock_uncertainty -hold $::env(CHANGE_CROSSING_HOLD_UNCERTAINTY) [sta::find_pin "$name/CLK"]
      incr crossings
      break
    }
  }
}
note "hold: $crossings new registers capture from the other clock, at $::env(CHANGE_CROSSING_HOLD_UNCERTAINTY) ps of hold uncertainty"

# Repair what is left with the delay cells for hold, every original cell held where it stands, and
# pad hold only where it misses the margin. The fillers come out first, so that repair finds room.
set_dont_use $::env(DONT_USE)
unset_dont_use $::env(HOLD_CELLS)
remove_fillers
hold_existing
hook_repair_change $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(BUILD)/5_3_eco.drc.rpt
release_existing
set_dont_use $::env(HOLD_CELLS)

# Fill again and check
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set antennas [check_antennas -report_file $::env(BUILD)/5_3_eco.antenna.rpt]

set after_figures [figures after]
set after [masters]

# List the cell changes
set edit_cells [dict size $new_cells]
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
set moved [moved_cells]
foreach {label counts} [list added $added removed $removed swept $swept resized $resized] {
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  note "$label: $total cells"
  foreach master [lsort [dict keys $counts]] {
    puts $report [format "  %5d %s" [dict get $counts $master] $master]
  }
  if {$label eq "added"} {
    note [format "  %d from the edit list, %d tie cells for its constants, %d from repair" \
      [expr {$edit_cells - $tie_count}] $tie_count [expr {$total - $edit_cells}]]
  }
}
note "moved: [llength $moved] cells"
foreach name [lrange $moved 0 19] {
  puts $report "  $name"
}
if {[llength $swept_names]} {
  puts $report "swept cells:"
  foreach name $swept_names {
    puts $report "  $name"
  }
}

# Count the rerouted nets
set after_wires [wire_prints]
set rerouted 0
set trunk {}
set held {}
set new_routed 0
dict for {name print} $after_wires {
  if {![dict exists $before_wires $name]} {
    incr new_routed
  } elseif {[dict get $before_wires $name] ne $print} {
    incr rerouted
    if {[string match *clock_trunk* $name]} {
      lappend trunk $name
    } elseif {[[$block findNet $name] isDoNotTouch]} {
      lappend held $name
    }
  }
}
set unrouted 0
dict for {name print} $before_wires {
  if {![dict exists $after_wires $name]} {
    incr unrouted
  }
}
note "nets rerouted: $rerouted existing nets, $new_routed new nets, $unrouted nets removed"
note "clock trunk nets rerouted: [llength $trunk] [lrange $trunk 0 9]"
note "other held nets rerouted: [llength $held] [lrange $held 0 9]"
note "supply shapes: [supply_shapes], were $before_supply"
set pins_kept [expr {[pin_shapes] eq $before_pins}]
note "ports and outline: [expr {$pins_kept ? {unchanged} : {CHANGED}}]"

# Walk the chains again
set chained {}
set chains_kept 1
dict for {chain figures} $lengths {
  lassign $figures pair was now
  set flops [walk_segment $pair]
  foreach flop $flops {
    dict set chained [[lindex $flop 0] getName] 1
  }
  if {[llength $flops] != $now} {
    note "scan: $pair holds [llength $flops] flops, not $now"
    set chains_kept 0
  }
}
dict for {name clock} $new_registers {
  if {![dict exists $chained $name]} {
    note "scan: $name is in no chain"
    set chains_kept 0
  }
}
note "scan chains after repair: [expr {$chains_kept ? {as stitched} : {BROKEN}}]"

# Count the route violations
# A report in a form that the count misses still counts as one violation.
set channel [open $::env(BUILD)/5_3_eco.drc.rpt]
set text [read $channel]
close $channel
set violations [regexp -all -nocase {violation type} $text]
if {!$violations && [string trim $text] ne ""} {
  set violations 1
}
note "route violations left: $violations, antenna violations: $antennas"
note "run time: [elapsed] s"
close $report

# Save the changed layout
write_db $::env(BUILD)/5_3_eco.odb
write_def $::env(BUILD)/5_3_eco.def
if {[llength $moved] || [llength $trunk] || $violations || $antennas || !$pins_kept || !$chains_kept} {
  error "the change moved cells or ports, rerouted the clock trunk, broke a chain or left violations: see $::env(BUILD)/5_3_eco.rpt"
}
