# Timing view of one corner

# Load only this corner, so that no delay of another corner enters the view
set corner $::env(VIEW_CORNER)
set variable LIB_[string toupper $corner]
define_corners $corner
foreach lib $::env($variable) {
  read_liberty -corner $corner $lib
}
if {[info exists ::env(MACRO_LIBS_[string toupper $corner])]} {
  foreach lib $::env(MACRO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(BUILD)/6_final.odb
read_spef $::env(BUILD)/6_final.spef

# Read the constraints without their port drivers. A driver on the clock port would add its
# delay to every arc of the view and hide hold misses at the top.
file mkdir $::env(BUILD)/7_views
set constraints $::env(BUILD)/7_views/$::env(DESIGN).$corner.sdc
set source [open $::env(SDC_FUNC)]
set copy [open $constraints w]
set dropped 0
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* [string trim $line]]} {
    incr dropped
  } else {
    puts $copy $line
  }
}
close $source
close $copy
puts "Dropped $dropped set_driving_cell lines from $::env(SDC_FUNC)"
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Lift the scan controls, so that the one view carries the shift arcs too
unset_case_analysis [get_ports $::env(FLOW_FREE_PORTS)]

# Write the view with a line that names the target, in place of the writer's own stamp
set view $::env(BUILD)/7_views/$::env(DESIGN)_$corner.lib
write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $view.raw
set raw [open $view.raw]
set text [read $raw]
close $raw
set output [open $view w]
puts $output "/* Written by 'make views LEVEL=$::env(LEVEL)' from the routed layout, $corner corner */"
foreach line [split [string trimright $text \n] \n] {
  if {![string match *generated-by:* $line]} {
    puts $output $line
  }
}
close $output
file delete $view.raw
