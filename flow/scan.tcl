# Scan flop swap

source flow/load.tcl
read_db $::env(BUILD)/2_2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_term [$block findBTerm $::env(SCAN_ENABLE)]
set enable [$enable_term getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_term connect $enable
}

# Replace each DFFHQNx<n> by its SDFHx<n> twin of the same Vt and name, on the same nets
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    continue
  }
  set twin [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Refuse any flop that is left without a scan twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    error "[$inst getName] ($master) has no scan twin"
  }
}

# Join the new cells to the grid
global_connect
report_design_area

# Save the scan netlist
write_db $::env(BUILD)/2_3_scan.odb
write_def $::env(BUILD)/2_3_scan.def
