# Top clock tree

source flow/load.tcl
source $::env(PNR_HOOKS)
read_db $::env(BUILD)/3_place.odb
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)
set_dont_use $::env(SLVT_CELLS)
unset_case_analysis [get_ports $::env(FLOW_FREE_PORTS)]

# Estimate clock wires on the layers that the leaf trees route on. The trunk is priced on M6 and
# M7, where it is routed.
set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)

# Build the trunk, the macro chains and the matched branches by script, and the leaf trees of the
# west end and of clk_cfg with the tree builder
source flow/ofe_top/clock_trunk.tcl
report_cts

# Reorder the scan chains by clock leaf
source flow/ofe_top/scan_order.tcl

# Read the constraints again, so that port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $::env(FLOW_FREE_PORTS)]
estimate_parasitics -placement
report_clock_skew -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1

# Repair slew and load of the new nets
repair_design

# Repair setup, first without SLVT cells, then with them on the failing paths alone
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(SLVT_CELLS)
set_dont_use $::env(DONT_USE)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(REPAIR_FAILING_ONLY)

# Repair hold with the kit's delay cells, which the platform's bar on small sizes leaves out
set_dont_use $::env(SLVT_CELLS)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement

# Report timing, skew, design rules and area
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
report_clock_latency -corner slow -digits 1
report_clock_latency -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 -fields {fanout cap slew} \
  > $::env(BUILD)/4_cts.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $::env(BUILD)/4_cts.hold.rpt

# Save the tree
write_db $::env(BUILD)/4_cts.odb
write_def $::env(BUILD)/4_cts.def
