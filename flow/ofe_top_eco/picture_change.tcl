# Picture of the change: the west end of the changed top, with the cells that the change added

# Read the views and the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD)/6_final.def

# The change's cells: the copied cone cells and the new registers
set block [ord::get_db_block]
set patterns {eco_c* u_job_timer.* u_regs.job_cycles_q*}
set box {}
foreach inst [$block getInsts] {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      set b [$inst getBBox]
      if {$box eq ""} {
        set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      } else {
        set box [list [expr {min([lindex $box 0], [$b xMin])}] [expr {min([lindex $box 1], [$b yMin])}] \
          [expr {max([lindex $box 2], [$b xMax])}] [expr {max([lindex $box 3], [$b yMax])}]]
      }
    }
  }
}
if {$box eq ""} {
  error "the layout holds none of the change's cells"
}
foreach pattern $patterns {
  select -name $pattern -type Inst -highlight 0
}

# Draw the box around them, with a margin, without the nets
set unit [$block getDbUnitsPerMicron]
set margin [expr {10 * $unit}]
set area [list [expr {([lindex $box 0] - $margin) / double($unit)}] [expr {([lindex $box 1] - $margin) / double($unit)}] \
  [expr {([lindex $box 2] + $margin) / double($unit)}] [expr {([lindex $box 3] + $margin) / double($unit)}]]
puts "picture_change: cells of the change within [lrange $area 0 end] um"
save_image -area $area -width 1200 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} [file normalize $::env(BUILD)/6_final.change.png]
