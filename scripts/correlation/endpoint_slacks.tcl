# Slack of every endpoint

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "endpoint_slacks: $name is not set"
}

proc need_file {path} {
  if {![file isfile $path]} { error "endpoint_slacks: missing input $path" }
  return $path
}

proc progress {text} { puts "endpoint_slacks: $text"; flush stdout }

set corners [setting CORRELATION_CORNERS]
set output [setting CORRELATION_OUT]

# Read the libraries, one corner or several
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
  if {[setting CORRELATION_FLOW_LIBS 0]} {
    set view [string toupper $corner]
    set libraries [concat [setting LIB_$view] [setting MACRO_LIBS_$view { }]]
  } else {
    set libraries [setting CORRELATION_LIBS_$corner]
  }
  progress "reading [llength $libraries] libraries of corner $corner"
  foreach library $libraries {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner [need_file $library]
    } else {
      read_liberty [need_file $library]
    }
  }
}

# Read the layout
read_db [need_file [setting CORRELATION_DB]]
progress "read [setting CORRELATION_DB]"

# Read a SPEF for each corner, or the sign-off extraction of the correction
proc read_parasitics {corners} {
  set correction [setting CORRELATION_CORRECTION none]
  if {$correction ne "none"} {
    if {[info procs read_signoff_parasitics] eq ""} {
      progress "sourcing $correction"
      source [need_file $correction]
    }
    set stem [file rootname [setting CORRELATION_EXTRACTED]]
    progress "extracting as sign-off does into $stem.spef"
    read_signoff_parasitics $corners $stem
    return
  }
  foreach corner $corners {
    set spef [need_file [setting CORRELATION_SPEF_$corner]]
    progress "reading $spef for corner $corner"
    if {[llength $corners] > 1} { read_spef -corner $corner $spef } else { read_spef $spef }
  }
}
read_parasitics $corners

# Read the constraints against the built tree
set ::clock_tree_built 1
set sdc [need_file [setting CORRELATION_SDC]]
if {[setting CORRELATION_SIGNOFF_CHECKS 0]} {
  source $sdc
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  # Read the parasitics again because nets reduced while the constraints asked for arrivals keep their old model
  read_parasitics $corners
} else {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
progress "read $sdc, crpr [sta::crpr_enabled]"

# Write one line for each endpoint, check and corner
proc value {end method} {
  if {[catch { $end $method } result]} { return NA }
  return [format %.3f [expr {$result * 1e12}]]
}
proc name_of {object} { if {$object in {NULL {}}} { return - } else { return [sta::get_full_name $object] } }

set out [open $output.part w]
puts $out [join {corner side role endpoint slack launch capture startpoint start_port end_port end_macro arrival required crpr source_latency target_latency margin} \t]
foreach corner $corners {
  foreach side {max min} {
    set scene_option [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$scene_option]
    progress "corner $corner $side: [llength $ends] endpoints"
    foreach end $ends {
      set pin [$end pin]
      set start [sta::get_property $end startpoint]
      set start_port [expr {$start ne "NULL" && [$start is_top_level_port]}]
      set end_port [$pin is_top_level_port]
      set end_macro 0
      if {!$end_port} { set end_macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] }
      puts $out [join [list $corner $side [$end check_role] [name_of $pin] [value $end slack] \
        [name_of [sta::get_property $end startpoint_clock]] [name_of [$end target_clk]] [name_of $start] \
        $start_port $end_port $end_macro [value $end data_arrival_time] [value $end data_required_time] \
        [value $end check_crpr] [value $end source_clk_latency] [value $end target_clk_delay] [value $end margin]] \t]
    }
  }
}
close $out

# Report the paths to the endpoints asked for
foreach pin [setting CORRELATION_PATHS { }] {
  foreach corner $corners {
    set scene_option [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
    foreach side {max min} {
      set target [get_pins -quiet $pin]
      if {$target eq ""} { set target [get_ports $pin] }
      report_checks -to $target -path_delay $side {*}$scene_option -format full_clock_expanded \
        -fields {slew cap} -digits 3 >> $output.paths
    }
  }
}
file rename -force $output.part $output
progress "wrote $output"
