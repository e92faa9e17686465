# Hooks of the change stage for commands that only the router has
#
# The change stage (flow/ofe_top_eco/change.tcl) sources this file by the name that tools.mk exports
# as PNR_CHANGE_HOOKS, beside the shared hooks of pnr_hooks.tcl.

# Repair a changed layout as hook_repair_routed does with any_gain, but pad hold only at the ends
# that miss the margin. Without -hold_missed_only the repair also keeps slack in hand at ends that
# already meet it: on the released top one new end under the margin took 1,303 delay cells.
proc hook_repair_change {setup_margin hold_margin drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
    -repair_args $::env(REPAIR_FAILING_ONLY) -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args [list -output_drc $drc_report]
}
