# Floorplan

source flow/load.tcl

# Read the kit's views and the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(DESIGN)

# Make the outline, rows and tracks
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(TRACKS_TCL)

# Place this level's pins, macros and keep-outs
source $::env(FLOORPLAN_TCL)

# Insert well taps and end caps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
report_design_area

# Save the floorplan
write_db $::env(BUILD)/2_1_floorplan.odb
write_def $::env(BUILD)/2_1_floorplan.def
