# Global route

source flow/load.tcl
read_db $::env(BUILD)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route on gcells, which stops where a gcell edge runs out of real tracks
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
global_route -congestion_report_file $::env(BUILD)/5_1_grt.congestion.rpt -verbose

# Report timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Save the routes
write_db $::env(BUILD)/5_1_grt.odb
write_def $::env(BUILD)/5_1_grt.def
