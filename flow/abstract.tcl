# Abstract view

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_db $::env(BUILD)/6_final.odb

# Block every layer that the level uses, with its pins and supply straps cut out
file mkdir $::env(BUILD)/7_views
set abstract $::env(BUILD)/7_views/$::env(DESIGN).lef
write_abstract_lef -bloat_occupied_layers $abstract.raw

# Name the target that wrote the view, in place of the writer's own stamp
set raw [open $abstract.raw]
set text [read $raw]
close $raw
set view [open $abstract w]
puts $view "# Written by 'make views LEVEL=$::env(LEVEL)' from the routed layout"
foreach line [split [string trimright $text \n] \n] {
  if {![string match *generated-by:* $line]} {
    puts $view $line
  }
}
close $view
file delete $abstract.raw
