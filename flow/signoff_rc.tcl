# Parasitics as sign-off extracts them

# Read the sign-off extraction of the layout in place of the router's own, at each corner given.
# The router's extraction reads more capacitance than sign-off's on M2 and M3 (21% and 8% more per
# um on the tile) and on the top's M6 (26% more, with 20% less resistance), which puts hold 10 to
# 16 ps above sign-off on the top's input and clock-crossing paths. OpenROAD extracts from a DEF,
# because it cannot read the router's database.
proc read_signoff_parasitics {corners stem} {
  write_def $stem.def
  set ::env(SIGNOFF_RC_DEF) $stem.def
  set ::env(SIGNOFF_RC_SPEF) $stem.spef
  exec openroad -no_splash -no_init -threads 1 -exit $::signoff_rc_script > $stem.log 2>@1
  foreach corner $corners {
    if {[llength $corners] > 1} { read_spef -corner $corner $stem.spef } else { read_spef $stem.spef }
  }
}
set ::signoff_rc_script [file normalize [file join [file dirname [info script]] signoff_extract.tcl]]
