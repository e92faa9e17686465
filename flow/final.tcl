# Final timing and layout

source flow/load.tcl
read_db $::env(BUILD)/5_3_eco.odb

# Write the layout before extraction, which drops the router's patches from the database
write_db $::env(BUILD)/6_final.odb
write_verilog $::env(BUILD)/6_final.v

# Extract the routed wires and read them for each corner
# A level that names FINAL_RC is timed on sign-off's extraction, as its recovery stage was, so that
# its views and the flat timing read the slack that the stage left.
if {[info exists ::env(FINAL_RC)] && $::env(FINAL_RC) ne ""} {
  source $::env(FINAL_RC)
  read_signoff_parasitics {slow fast} $::env(BUILD)/6_final.signoff
  file copy -force $::env(BUILD)/6_final.signoff.spef $::env(BUILD)/6_final.spef
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(BUILD)/6_final.spef
  read_spef -corner slow $::env(BUILD)/6_final.spef
  read_spef -corner fast $::env(BUILD)/6_final.spef
}

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
write_sdc $::env(BUILD)/6_final.sdc

# Report setup and hold at each corner, in ps
foreach scene [sta::scenes] {
  set figures {}
  foreach check {max min} {
    lappend figures [expr {[sta::worst_slack_scene $scene $check] * 1e12}]
    lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]
  }
  puts [format "Corner %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" [$scene name] {*}$figures]
  report_clock_latency -corner [$scene name] -digits 1
}
report_clock_skew -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 -fields {fanout cap slew} \
  > $::env(BUILD)/6_final.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $::env(BUILD)/6_final.hold.rpt

# Write the DEF last, as the stage's result
write_def $::env(BUILD)/6_final.def
