# Picture of a placed or routed level

# Read the views and the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD)/$::env(PICTURE).def

# Draw the cells and pins without the nets, which would cover them
save_image -width 1200 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} [file normalize $::env(BUILD)/$::env(PICTURE).png]
