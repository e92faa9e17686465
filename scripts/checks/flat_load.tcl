# Routed hierarchy for the timing checks

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  stop "$name is not set"
}

proc stop {message} {
  puts "$::check: $message"
  puts "$::check: FAIL"
  exit 1
}

# A dry run may lack parasitics and a clock tree, and then gives figures but no verdict
set dry_run [setting DRY_RUN none]
set corner [setting CORNER]
if {$corner ni {slow fast}} {
  stop "CORNER must be slow or fast, not $corner"
}
set level [setting LEVEL ofe_top]
if {$level ni {ofe_top ofe_tile}} {
  stop "LEVEL must be ofe_top or ofe_tile, not $level"
}

# Time as sign-off's timer does. The place-and-route tool's timer by default slows a gate whose
# inputs are reached by one signal for their simultaneous switching, a model that sign-off's timer
# does not have.
# In the flat hierarchy it added up to 24 ps to paths inside a tile that it did not add to the same
# paths timed in the tile alone (the failure of release 1.2's flat timing; Flat timing against
# sign-off). The timer's hooks (TIMER_HOOKS) set the model; TIMER_MODEL=own leaves the timer as it
# comes, for comparison only.
set hooks [setting TIMER_HOOKS]
if {![file isfile $hooks]} {
  stop "the timer's hooks $hooks are missing"
}
source $hooks
set timer_model [setting TIMER_MODEL signoff]
timer_delay_model $timer_model
puts "$::check: the timer's delay model is '$timer_model'"

# Read the libraries of one corner, with the SRAMs' typical views
set libraries [setting [expr {$corner eq "slow" ? "LIB_SLOW" : "LIB_FAST"}]]
if {$level eq "ofe_top"} {
  lappend libraries {*}[setting SRAM_LIBS]
}
foreach library $libraries {
  if {![file exists $library]} {
    stop "Liberty $library not found"
  }
  read_liberty $library
}

# Read and link the levels, or read a tile's database in the router's timer
set database [setting DB none]
if {$database ne "none"} {
  if {$level ne "ofe_tile" || ![file exists $database]} {
    stop "a database $database serves only LEVEL=ofe_tile"
  }
  read_db $database
} else {
  set netlists [list [setting TILE_NETLIST]]
  if {$level eq "ofe_top"} {
    set netlists [linsert $netlists 0 [setting TOP_NETLIST]]
  }
  foreach netlist $netlists {
    if {![file exists $netlist]} {
      stop "netlist $netlist not found"
    }
    read_verilog $netlist
  }
  link_design $level
}

# Find the tiles, west to east
set tile_master [setting TILE_MASTER ofe_tile]
set tiles {}
if {$level eq "ofe_top"} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $tile_master} {
      set name [get_full_name $cell]
      if {![regexp {\[(\d+)\]} $name -> index]} {
        stop "cannot tell the index of tile $name"
      }
      lappend tiles [list $index $cell $name]
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  set tile_count [setting TILE_COUNT 12]
  if {[llength $tiles] != $tile_count} {
    stop "found [llength $tiles] instances of $tile_master, expected $tile_count"
  }
  puts "$::check: $tile_count tiles from [lindex $tiles 0 2] to [lindex $tiles end 2]"
}

# Read each level's parasitics, each tile's at its own instance
set spefs [list $level [setting [expr {$level eq "ofe_top" ? "TOP_SPEF" : "TILE_SPEF"}] $dry_run]]
foreach tile $tiles {
  lappend spefs [lindex $tile 2] [setting TILE_SPEF $dry_run]
}
foreach {scope spef} $spefs {
  if {[file exists $spef]} {
    if {$scope eq $level} {
      read_spef $spef
    } else {
      read_spef -path $scope $spef
    }
  } elseif {$dry_run eq "none"} {
    stop "SPEF $spef of $scope not found"
  } elseif {$database ne "none"} {
    source [setting RC_TCL]
    estimate_parasitics -placement
    puts "$::check: dry run, parasitics estimated from the placement"
  } elseif {$scope eq $level || $scope eq [lindex $tiles 0 2]} {
    puts "$::check: dry run, no parasitics for $scope"
  }
}

# Read the constraints against the built clock tree, after the parasitics, so
# that the port budgets take the mean clock arrival of the extracted layout
if {$dry_run eq "none"} {
  set ::clock_tree_built 1
}
# The port budgets count from the register nearest the mean clock arrival of the top's own
# registers: at the top the tiles are hardened blocks, whose registers the constraints' helper
# leaves out. Flat, the helper would count the tiles' registers too and take a register inside a
# tile as the reference. So the top's constraints are read from a copy that keeps the helper to
# registers outside the tiles, as at the top's sign-off.
set sdc [setting SDC]
if {$level eq "ofe_top"} {
  set keep_top {
if {[info commands ::clock_arrival::sinks] ne ""} {
  catch {rename ::clock_arrival::sinks_all ""}
  rename ::clock_arrival::sinks ::clock_arrival::sinks_all
  proc ::clock_arrival::sinks {clock} {
    set kept {}
    dict for {corner pins} [::clock_arrival::sinks_all $clock] {
      dict for {pin time} $pins {
        if {[string first / [get_full_name [$pin instance]]] < 0} {
          dict set kept $corner $pin $time
        }
      }
    }
    return $kept
  }
} elseif {[info commands ::clock_arrival::latencies] ne ""} {
  catch {rename ::clock_arrival::latencies_all ""}
  rename ::clock_arrival::latencies ::clock_arrival::latencies_all
  proc ::clock_arrival::latencies {{skip {}}} {
    set kept {}
    dict for {clock pins} [::clock_arrival::latencies_all $skip] {
      dict for {pin corners} $pins {
        if {[string first / [sta::get_full_name [$pin instance]]] < 0} {
          dict set kept $clock $pin $corners
        }
      }
    }
    return $kept
  }
} else {
  error "flat timing: the helper defines neither ::clock_arrival::sinks nor ::clock_arrival::latencies"
}
}
  set copy build/checks/[file rootname [file tail $sdc]].flat.sdc
  file mkdir [file dirname $copy]
  set source [open $sdc]
  set text [read $source]
  close $source
  set output [open $copy w]
  set found 0
  foreach line [split $text \n] {
    puts $output $line
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
      puts $output $keep_top
      incr found
    }
  }
  close $output
  if {$found != 1} {
    stop "$sdc sources the signoff helper $found times, not once"
  }
  set sdc $copy
}
read_sdc $sdc
if {$dry_run eq "none"} {
  set_propagated_clock [all_clocks]
}
if {$level eq "ofe_top"} {
  foreach clock {clk_core clk_cfg} {
    set reference [at_mean_arrival $clock]
    puts "$::check: $clock port budgets count from [expr {[llength $reference] > 2 ? [get_full_name [lindex $reference 3]] : {the clock pin}}]"
  }
}
