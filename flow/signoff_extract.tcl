# Sign-off extraction of a routed DEF

foreach name {SIGNOFF_RC_DEF SIGNOFF_RC_SPEF TECH_LEF SC_LEFS RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "signoff_extract: $name is not set" }
}

# Read the layout
set lefs [concat $::env(TECH_LEF) $::env(SC_LEFS)]
if {[info exists ::env(MACRO_LEFS)]} { lappend lefs {*}$::env(MACRO_LEFS) }
foreach lef $lefs { read_lef $lef }
read_def $::env(SIGNOFF_RC_DEF)

# Set the resistance of one via cut, in ohms
# The kit's LEF gives none. The values are those that the sign-off extraction sets: the kit's via
# resistances for estimates, with V9 taken as V8.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SIGNOFF_RC_SPEF)
