# Power of each instance, as sign-off computes it

fconfigure stdout -buffering line

source $::env(BREAKDOWN_SETUP)

# Read the sign-off power inputs
foreach library $libraries { read_liberty $library }
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
namespace eval ::so {}
source $activity
puts "power: inputs read"

# Read the moves to estimate and the registers
set registers {}
set removals {}
array set swaps {}
set file [open $moves]
while {[gets $file line] >= 0} {
  set words [split $line \t]
  switch [lindex $words 0] {
    register { lappend registers [lindex $words 1] }
    remove { lappend removals [lindex $words 1] }
    swap { lappend swaps([lindex $words 1]) [lrange $words 2 3] }
    default { error "moves: cannot read '$line'" }
  }
}
close $file

proc scene_power {instance} {
  sta::instance_power $instance [sta::cmd_scene]
}

proc design_total {} {
  set total 0.0
  foreach instance [sta::network_leaf_instances] {
    set total [expr {$total + [lindex [scene_power $instance] 3]}]
  }
  return $total
}

# Write each instance with its area and power
set out [open $table w]
puts $out "record\tinstance\tmaster\tarea_um2\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set baseline 0.0
set count 0
foreach instance [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $instance]]
  set master [[sta::sta_to_db_inst $instance] getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set power [scene_power $instance]
  set baseline [expr {$baseline + [lindex $power 3]}]
  puts $out [join [list instance $name [$master getName] [format %.4f $area] {*}$power] \t]
  incr count
}
puts "power: $count instances, [format %.4f [expr {$baseline * 1e3}]] mW"

# Price each move on its own instances, then on the whole design
foreach move [lsort [array names swaps]] {
  set changed {}
  foreach pair $swaps($move) {
    lassign $pair name target
    set instance [get_cells $name]
    lappend changed [list $instance [get_property $instance ref_name]]
    replace_cell $instance $target
  }
  foreach pair $changed {
    set instance [lindex $pair 0]
    puts $out [join [list $move [string map {\\ {}} [get_full_name $instance]] \
      [get_property $instance ref_name] 0 {*}[scene_power $instance]] \t]
  }
  set total [design_total]
  puts $out [join [list design $move - 0 0 0 0 $total] \t]
  puts "power: $move on [llength $changed] cells, design [format %.4f [expr {$total * 1e3}]] mW"
  foreach pair $changed { replace_cell {*}$pair }
}

# Add the switching of each removed cell's input pins to its own power
foreach name $removals {
  set load 0.0
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    set density [lindex [get_property $pin activity] 0]
    set capacitance [get_property [$pin liberty_port] capacitance]
    set load [expr {$load + 0.5 * $capacitance * 1e-12 * $supply * $supply * $density}]
  }
  puts $out [join [list remove_load $name - 0 0 $load 0 $load] \t]
}
puts "power: input load of [llength $removals] removable cells"

# Split each register's internal power: with its data pins held still, what is left is its clock's
# Read every duty before the first change, because each read after one propagates the activity again.
set held {}
foreach name $registers {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[$pin is_pwr_gnd] || [get_property $pin is_clock]} continue
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}
foreach name $registers {
  set instance [get_cells $name]
  puts $out [join [list clock_only $name [get_property $instance ref_name] 0 {*}[scene_power $instance]] \t]
}
puts "power: clock part of [llength $registers] registers"
close $out
puts "power: done"
