# Synthesis of one level

# Read the slow libraries, the flops' Vt first
set_thread_count $::env(THREADS)
read_liberty {*}$::env(LIB_SLOW) {*}$::env(MACRO_LIBS_SLOW)
read_lef {*}$::env(TECH_LEF) {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS)

# Keep out cells without a scan twin and the platform's congested sizes
set_dont_use $::env(SYNTH_DONT_USE)

# Price SLVT cells higher than the default, so that they stay well under 28% of the cells
set_layout_estimate -figures {leak_price 0.15}

# Keep every register of the RTL, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the reset inputs
set_reset_inputs $::env(RESET_INPUTS)

# Read the RTL, with hardened blocks as black boxes
set rtl_options [list -top $::env(DESIGN)]
foreach box $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Read the level's own synthesis budgets
# Source them here rather than by read_sdc, where a command that fails only warns (SDC-002), and
# make a query that finds nothing fail as well. A renamed register then stops the run instead of
# silently dropping its budget.
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
  set query_kinds {port pin net cell clock lib_cell lib_pin lib}
  set query_count 0
  foreach kind $query_kinds {
    foreach query [list get_$kind get_${kind}s] {
      rename $query any_$query
      proc $query {args} [string map [list QUERY $query] {
        set objects [any_QUERY {*}$args]
        if {[llength $objects] == 0} {
          error "QUERY $args matches nothing"
        }
        incr ::query_count
        return $objects
      }]
    }
  }
  source $::env(SYNTH_SDC)
  foreach kind $query_kinds {
    foreach query [list get_$kind get_${kind}s] {
      rename $query {}
      rename any_$query $query
    }
  }
  puts "Read $::env(SYNTH_SDC): $query_count queries, each of which matched"
}

# Build the netlist; a changed level builds its operators as the released netlist has them, from
# the choices that the released level's synthesis wrote (SYNTH_LIKE)
set like_options {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like_options [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(BUILD)/1_synth_stages {*}$like_options

# Write the netlist and its reports
report_results
report_cell_usage > $::env(BUILD)/1_synth.cells
report_checks -path_count 20 > $::env(BUILD)/1_synth.paths
write_netlist $::env(BUILD)/1_synth.v
report_choices > $::env(BUILD)/1_synth.choices
