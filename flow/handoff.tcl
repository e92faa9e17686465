# Handoff netlists and constraints

source flow/load.tcl
read_db $::env(BUILD)/6_final.odb
read_spef -corner slow $::env(BUILD)/6_final.spef
read_spef -corner fast $::env(BUILD)/6_final.spef
set handoff $::env(BUILD)/7_handoff
file mkdir $handoff

# Find the physical-only masters: fill, taps and decaps, which have supply pins alone
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $physical [$master getName]] >= 0} {
    continue
  }
  set signals [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
  }]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
puts "handoff: physical-only cells [join [lsort $physical] {, }]"

# Write the netlist with every cell, and the one without the physical-only cells
write_verilog $handoff/$::env(DESIGN).physical.v
write_verilog -remove_cells $physical $handoff/$::env(DESIGN).v

# Write each mode's constraints against the built tree, with the clock arrivals resolved. The
# shift mode is read without a scene of its own and warns so, but its file equals the one that a
# session of that mode alone writes.
set ::clock_tree_built 1
foreach {mode constraints} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
  read_sdc -mode $mode $constraints
  set_mode $mode
  set_propagated_clock [all_clocks]
  write_sdc -mode $mode $handoff/$::env(DESIGN).$mode.sdc
  puts "handoff: wrote $handoff/$::env(DESIGN).$mode.sdc from $constraints"
}
