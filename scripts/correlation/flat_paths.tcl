# Tile-internal paths of a level, alone or in the flat hierarchy, stage by stage
#
# Loads a session as the project's flat timing check does (scripts/checks/flat_load.tcl: LEVEL,
# CORNER, TILE_NETLIST, TILE_SPEF, TOP_NETLIST, TOP_SPEF, SDC, LIB_SLOW or LIB_FAST, SRAM_LIBS),
# with the timer's delay model that TIMER_MODEL names (own, the timer as it comes, or signoff,
# sign-off's model; the procedure is in the timer's hooks, TIMER_HOOKS), and writes into
# FLAT_PATHS_OUT:
#   - for each endpoint of FLAT_PATHS_ENDS (a tile's own pin names) in each tile of FLAT_PATHS_TILES
#     (indices, flat sessions only), the worst setup path (slow corner) or hold path (fast corner)
#     that ends in a rise and the one that ends in a fall, clock paths expanded, with slews;
#   - the same paths again with every derate set to 1, from the same startpoints, so that the
#     derate of each stage is the ratio of the two delays;
#   - the unannotated drivers that the timer finds, for counting by tile instance.
# scripts/correlation/flat_paths.py reads the file. The paths are named in lines that start with
# '@@', which the parser takes as the start of each report.

set check flat_paths
source [file join [file dirname [info script]] .. checks flat_load.tcl]

set model $timer_model

set output [setting FLAT_PATHS_OUT]
close [open $output w]
proc mark {text} {
  set handle [open $::output a]
  puts $handle "@@ $text"
  close $handle
}
set ends [setting FLAT_PATHS_ENDS]
set prefixes {{}}
if {$level eq "ofe_top"} {
  set prefixes {}
  foreach index [setting FLAT_PATHS_TILES] {
    lappend prefixes "g_tile\[$index\].u_tile/"
  }
}
set side [expr {$corner eq "slow" ? "max" : "min"}]

# Worst paths, and their startpoints
set starts {}
foreach prefix $prefixes {
  foreach end $ends {
    set pin [get_pins -quiet "$prefix$end"]
    if {![llength $pin]} {
      stop "no pin $prefix$end"
    }
    foreach edge {rise fall} {
      set paths [find_timing_paths -path_delay $side -${edge}_to $pin -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        stop "no $side path ends at $prefix$end ($edge)"
      }
      set start [get_full_name [get_property [lindex $paths 0] startpoint]]
      lappend starts [list $prefix $end $edge $start]
      mark "path model=$model corner=$corner tile=$prefix end=$end edge=$edge derate=sdc start=$start"
      report_checks -path_delay $side -${edge}_to $pin -format full_clock_expanded \
        -fields {slew cap input_pin} -digits 3 >> $output
    }
  }
}

# The same paths with every derate at 1
set_timing_derate -cell_delay -early 1.0
set_timing_derate -cell_delay -late 1.0
set_timing_derate -net_delay -early 1.0
set_timing_derate -net_delay -late 1.0
if {$level eq "ofe_top"} {
  set srams [get_lib_cells -quiet {*/fakeram7_256x256 */fakeram_256x64}]
  set_timing_derate -cell_delay -early 1.0 $srams
  set_timing_derate -cell_delay -late 1.0 $srams
}
foreach item $starts {
  lassign $item prefix end edge start
  mark "path model=$model corner=$corner tile=$prefix end=$end edge=$edge derate=1 start=$start"
  report_checks -path_delay $side -from [get_pins $start] -${edge}_to [get_pins "$prefix$end"] \
    -format full_clock_expanded -fields {slew cap input_pin} -digits 3 >> $output
}

# Nets of each tile instance, and the drivers without parasitics
foreach prefix $prefixes {
  mark "nets tile=$prefix count=[llength [get_nets -quiet "${prefix}*"]]"
}
mark "annotation model=$model corner=$corner"
report_parasitic_annotation -report_unannotated >> $output
mark "end"
puts "flat_paths: wrote $output"
exit 0
