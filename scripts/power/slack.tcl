# Worst slack through each instance at one sign-off corner

fconfigure stdout -buffering line

source $::env(BREAKDOWN_SETUP)

# Read the sign-off timing inputs of the corner
suppress_message STA 1212
foreach library $libraries { read_liberty $library }
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns
source $constraints
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "slack: inputs of $corner read"

# Write the worst slack at each instance's outputs, in ps; a cell on no timed path gets none
set side [expr {$check eq "setup" ? "max" : "min"}]
set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
puts "slack: worst $check [format %.1f $worst] ps"
set out [open $table w]
puts $out "instance\t${check}_ps"
set count 0
foreach instance [sta::network_leaf_instances] {
  set slack ""
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    set value [get_property $pin slack_$side]
    if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e6} continue
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  if {$slack eq ""} continue
  puts $out "[string map {\\ {}} [get_full_name $instance]]\t[format %.2f [expr {$slack * 1e3}]]"
  incr count
}
puts $out "worst\t[format %.2f $worst]"
close $out
puts "slack: $count instances on timed paths"
