# Hooks of the layout's scripts for commands that only the router has
#
# The scripts under flow/ keep to OpenROAD's commands. Where a step needs one of the router's own
# commands, the script sources this file by the name that tools.mk exports as PNR_HOOKS and calls
# the proc below, so that another router needs only another file of the same procs.

# Repair setup, hold, slew and load on the extracted wires of a routed layout, route what the
# repair changed and extract again. Repair changes only the cells of failing paths; with any_gain
# a round is kept for any gain in slack.
proc hook_repair_routed {setup_margin hold_margin drc_report {any_gain 0}} {
  set gains [expr {$any_gain ? {-all_gains} : {}}]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$gains \
    -repair_args $::env(REPAIR_FAILING_ONLY) -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -output_drc $drc_report]
}

# Keep the wires of nets to a range of routing layers, such as M6-M7
proc hook_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
