# Clock tree skew and insertion delay

set check clock_tree
source [file join [file dirname [info script]] flat_load.tcl]
set_propagated_clock [all_clocks]

# Limits in ps. The adjacent-tile figure is the plan's budget, which the
# link hold margin assumes.
set tile_skew_limit 60
set block_skew_limit 120
set adjacent_skew_limit 25
set insertion_limit 646
set cfg_core_skew_limit 30

# Take each register's clock arrival midway between early and late, so that
# the 5% derates widen no figure. Clock gates and SRAMs are no sinks. A netlist
# read without LEF marks no cell as a macro, so the SRAMs are also known by name.
set sram_pattern [setting SRAM_PATTERN fakeram*]
set arrival {}
set clock_pin_of {}
set pins_of_clock {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [string match ICG* $master] || [string match $sram_pattern $master]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      stop "no clock arrival at [get_full_name $pin]"
    }
    dict set arrival [get_full_name $pin] [expr {($late + $early) / 2.0}]
    dict set clock_pin_of [get_full_name $cell] [get_full_name $pin]
    dict lappend pins_of_clock $clock_name [get_full_name $pin]
  }
  if {![dict exists $pins_of_clock $clock_name]} {
    stop "clock $clock_name reaches no register"
  }
  puts "$check: $clock_name reaches [llength [dict get $pins_of_clock $clock_name]] registers"
}
if {![dict exists $pins_of_clock clk_core]} {
  stop "no clock clk_core"
}

# Spread, least, greatest and mean arrival of a set of clock pins
proc spread {pins} {
  set values [lmap pin $pins { dict get $::arrival $pin }]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  list [expr {$most - $least}] $least $most [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set failed 0
proc judge {name value limit} {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set ::failed 1
  }
  puts [format "%s: %-44s %7.1f ps (limit %g ps): %s" $::check $name $value $limit $verdict]
}

# Group the clk_core registers by tile
set groups {}
if {$level eq "ofe_tile"} {
  dict set groups tile [dict get $pins_of_clock clk_core]
} else {
  foreach pin [dict get $pins_of_clock clk_core] {
    set group top
    foreach tile $tiles {
      if {[string first "[lindex $tile 2]/" $pin] == 0} {
        set group [lindex $tile 0]
        break
      }
    }
    dict lappend groups $group $pin
  }
  foreach tile $tiles {
    if {![dict exists $groups [lindex $tile 0]]} {
      stop "no clk_core register found in [lindex $tile 2]"
    }
  }
}

# Report skew inside each tile
puts [format "%s: %-10s %9s %9s %9s %9s %9s" $check group registers "min (ps)" "max (ps)" "mean (ps)" "skew (ps)"]
set worst_tile_skew 0
set means {}
foreach group [lsort -dictionary [dict keys $groups]] {
  lassign [spread [dict get $groups $group]] skew least most mean
  puts [format "%s: %-10s %9d %9.1f %9.1f %9.1f %9.1f" $check $group [llength [dict get $groups $group]] $least \
    $most $mean $skew]
  if {$group ne "top"} {
    set worst_tile_skew [expr {max($worst_tile_skew, $skew)}]
    dict set means $group $mean
  }
}
dict for {clock_name pins} $pins_of_clock {
  if {$clock_name ne "clk_core"} {
    lassign [spread $pins] skew least most mean
    puts [format "%s: %-10s %9d %9.1f %9.1f %9.1f %9.1f" $check $clock_name [llength $pins] $least $most $mean \
      $skew]
  }
}
judge "skew inside a tile, worst tile" $worst_tile_skew $tile_skew_limit

# Report skew across the block and between neighbours
if {$level eq "ofe_top"} {
  judge "skew across the block, clk_core" [lindex [spread [dict get $pins_of_clock clk_core]] 0] $block_skew_limit
  set worst_adjacent 0
  for {set k 0} {$k < [llength $tiles] - 1} {incr k} {
    set gap [expr {abs([dict get $means [expr {$k + 1}]] - [dict get $means $k])}]
    set worst_adjacent [expr {max($worst_adjacent, $gap)}]
  }
  judge "skew between adjacent tiles, mean arrival" $worst_adjacent $adjacent_skew_limit
}

# Report insertion delay over every clock
set insertion 0
dict for {clock_name pins} $pins_of_clock {
  set insertion [expr {max($insertion, [lindex [spread $pins] 2])}]
}
judge "insertion delay, latest register" $insertion $insertion_limit

# Report the skew between clk_cfg and clk_core at the registers that cross
if {$level eq "ofe_top"} {
  if {![dict exists $pins_of_clock clk_cfg]} {
    stop "no clock clk_cfg"
  }
  set crossings 0
  set worst_crossing 0
  foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      set launch [get_full_name [[get_property $path startpoint] instance]]
      set capture [get_full_name [[get_property $path endpoint] instance]]
      if {![dict exists $clock_pin_of $launch] || ![dict exists $clock_pin_of $capture]} {
        continue
      }
      incr crossings
      set gap [expr {abs([dict get $arrival [dict get $clock_pin_of $launch]] -
                         [dict get $arrival [dict get $clock_pin_of $capture]])}]
      set worst_crossing [expr {max($worst_crossing, $gap)}]
    }
  }
  if {!$crossings} {
    stop "no register-to-register path between clk_cfg and clk_core"
  }
  puts "$check: $crossings register pairs cross between clk_cfg and clk_core"
  judge "skew between clk_cfg and clk_core, crossings" $worst_crossing $cfg_core_skew_limit
}

# Report the lead of each tile's state macros over the registers that drive and take their pins
# The plan clocks each pair 60 to 100 ps before those registers at the slow corner, so that the
# macros' input hold needs no delay cells. At the fast corner the lead is reported only.
if {$level eq "ofe_top"} {
  set lead_low 60
  set lead_high 100
  set leads {}
  foreach tile $tiles {
    lassign $tile index cell name
    set macros [get_cells -quiet "g_tile\\\[$index\\\].u_state*.u_macro"]
    if {[llength $macros] != 2} {
      stop "found [llength $macros] state macros for tile $index, expected 2"
    }
    set macro_arrivals {}
    set data_pins {}
    foreach macro $macros {
      set clock_pin [get_pins -of_objects $macro -filter "direction == input && name == clk"]
      if {[llength $clock_pin] != 1} {
        stop "no clock pin on [get_full_name $macro]"
      }
      set late [get_property $clock_pin arrival_max_rise]
      set early [get_property $clock_pin arrival_min_rise]
      if {$late eq "" || $early eq ""} {
        stop "no clock arrival at [get_full_name $clock_pin]"
      }
      lappend macro_arrivals [expr {($late + $early) / 2.0}]
      lappend data_pins {*}[get_pins -of_objects $macro -filter "direction == input && name != clk"]
    }
    set register_pins {}
    foreach path [find_timing_paths -to $data_pins -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set launch [get_full_name [[get_property $path startpoint] instance]]
      if {[dict exists $clock_pin_of $launch] && [string first "$name/" $launch] == 0} {
        lappend register_pins [dict get $clock_pin_of $launch]
      }
    }
    if {![llength $register_pins]} {
      stop "no register of $name drives its state macros"
    }
    set registers [lindex [spread $register_pins] 3]
    set lead [expr {$registers - [tcl::mathfunc::max {*}$macro_arrivals]}]
    lappend leads $lead
    puts [format "%s: tile %2d macro lead %6.1f ps over %d registers at %.1f ps" $check $index $lead \
      [llength $register_pins] $registers]
  }
  set least_lead [tcl::mathfunc::min {*}$leads]
  set most_lead [tcl::mathfunc::max {*}$leads]
  if {$corner eq "slow"} {
    set verdict [expr {$least_lead >= $lead_low ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%s: %-44s %7.1f ps (limit at least %g ps): %s" $check "macro clock lead, least" $least_lead \
      $lead_low $verdict]
    judge "macro clock lead, most" $most_lead $lead_high
  } else {
    puts [format "%s: macro clock lead %.1f to %.1f ps at the %s corner, reported only" $check $least_lead \
      $most_lead $corner]
  }
}

# Give the verdict. The check was seen to fail on the placed tile before its
# clock tree, with 1,167 ps of skew and 1,605 ps of insertion delay.
if {$dry_run ne "none"} {
  puts "$check: DRY RUN ($dry_run), no verdict"
  exit 2
}
if {$failed} {
  puts "$check: FAIL"
  exit 1
}
puts "$check: PASS"
exit 0
