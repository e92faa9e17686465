# Power grid

source flow/load.tcl
read_db $::env(BUILD)/2_1_floorplan.odb

# Build this level's grid
source $::env(PDN_TCL)
check_power_grid -net VDD
check_power_grid -net VSS

# Save the grid
write_db $::env(BUILD)/2_2_pdn.odb
write_def $::env(BUILD)/2_2_pdn.def
