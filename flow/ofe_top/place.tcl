# Top placement

source flow/load.tcl
read_db $::env(BUILD)/2_3_scan.odb
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)

# Repair adds no SLVT cells, so their share stays at what synthesis chose
set_dont_use $::env(SLVT_CELLS)

# Leave the scan controls free, so that shift paths are timed and repaired with the functional ones
unset_case_analysis [get_ports $::env(FLOW_FREE_PORTS)]

# Spread the cells once to find where the flops lie
global_placement -density $::env(PLACE_DENSITY)

# Stitch the scan chains by location, each clock apart
source flow/ofe_top/stitch.tcl

# Buffer the ports
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# Buffer test mode too, which buffer_ports passes by because case analysis holds it. It runs to
# all twelve tiles and the reset bypasses, so its slew is repaired with the case analysis lifted.
insert_buffer -net test_mode -buffer_cell $::env(PORT_BUFFER) -buffer_name test_mode_port -net_name test_mode_buffered

# Place for timing
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)

# Repair slew, load and fanout
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# Keep the test mode buffers, which setup repair would take out again because case analysis holds
# the net constant
proc buffer_tree {net} {
  set found [list [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found [$inst getName] {*}[buffer_tree [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
set test_mode_tree [buffer_tree [[[ord::get_db_block] findBTerm test_mode] getNet]]
set_dont_touch $test_mode_tree
puts "Test mode tree: [llength $test_mode_tree] buffers and nets kept"

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Let the paths that still miss take SLVT cells. The repair option in REPAIR_FAILING_ONLY keeps
# this pass to the cells of those paths, so that the SLVT share stays low.
unset_dont_use $::env(SLVT_CELLS)
set_dont_use $::env(DONT_USE)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(REPAIR_FAILING_ONLY)
detailed_placement
check_placement

# Report timing, design rules and area
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 -fields {fanout cap slew} \
  > $::env(BUILD)/3_place.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $::env(BUILD)/3_place.hold.rpt

# Save the placement
write_db $::env(BUILD)/3_place.odb
write_def $::env(BUILD)/3_place.def
