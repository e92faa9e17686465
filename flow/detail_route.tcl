# Detailed route and fill

source flow/load.tcl
source $::env(PNR_HOOKS)
read_db $::env(BUILD)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $::env(FLOW_FREE_PORTS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route on the tracks
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(BUILD)/5_2_route.drc.rpt -verbose 1

# Repair setup and hold on the extracted wires, route the changes and extract again. Setup
# repair may take SLVT cells on failing paths alone, and hold repair the delay cells.
set_dont_use $::env(DONT_USE)
unset_dont_use $::env(HOLD_CELLS)
hook_repair_routed $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(BUILD)/5_2_route.drc.rpt

# Stop on antenna violations that the router left
set antennas [check_antennas -report_file $::env(BUILD)/5_2_route.antenna.rpt]
puts "Antenna violations: $antennas"
if {$antennas > 0} {
  error "$antennas nets break the antenna rules"
}

# Fill the gaps in the rows and join the fillers to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Save the routed layout
write_db $::env(BUILD)/5_2_route.odb
write_def $::env(BUILD)/5_2_route.def
