# Timing view of one mode and corner

# Load only this corner, so that no delay of another corner enters the view
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set suffix [string toupper $corner]
define_corners $corner
foreach lib [concat $::env(LIB_$suffix) $::env(MACRO_LIBS_$suffix)] {
  read_liberty -corner $corner $lib
}
read_db $::env(BUILD)/6_final.odb
read_spef $::env(BUILD)/6_final.spef

# Stop on a macro without a timing view, whose paths would drop out of the view unseen
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && ![llength [get_lib_cells -quiet */$master]]} {
    error "timing view: no $corner Liberty for $master ([$inst getName])"
  }
}

# Read the mode's constraints without their port drivers. A driver on the clock port would add
# its delay to every arc of the view and hide hold misses at the top.
file mkdir $::env(BUILD)/7_views
set constraints $::env(BUILD)/7_views/$::env(DESIGN).$mode.$corner.sdc
set source [open $::env(VIEW_SDC)]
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
puts "Dropped $dropped set_driving_cell lines from $::env(VIEW_SDC)"
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Write the view with a line that names the target, in place of the writer's own stamp
set view $::env(BUILD)/7_views/$::env(DESIGN)_${mode}_$corner.lib
write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $view.raw
set raw [open $view.raw]
set text [read $raw]
close $raw
set output [open $view w]
puts $output "/* Written by 'make views LEVEL=$::env(LEVEL)' from the routed layout and $::env(VIEW_SDC), $corner corner */"
foreach line [split [string trimright $text \n] \n] {
  if {![string match *generated-by:* $line]} {
    puts $output $line
  }
}
close $output
file delete $view.raw
