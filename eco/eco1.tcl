# ECO 1: command and result ports closed by the synchronized reset

# The change of eco1-rtl.patch in gates: the next state of cmd_ready and of
# res_valid is ANDed with the inverse of builder_reset, which the unit reset
# flops take at their D pins. Every start cell stays where it is.
set block [ord::get_db_block]
set tech_lib [lindex [[ord::get_db] getLibs] 0]

proc find_register {name} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match "${name}\$_*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      return $inst
    }
  }
  error "eco1: no register $name"
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco1: no cell $name"
  }
  return $master
}

# cells and places before the change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [llength [$block getNets]]

# Each port register, the unit reset flop whose D net taps the reset near
# it, and the names of the new cells and nets.
set changes {
  {u_cmd_if.cmd_ready rst_cmd_if cmd_ready}
  {u_res_if.res_valid rst_res_if res_valid}
}
set inverter [find_master INVx1_ASAP7_75t_L]
set and_gate [find_master AND2x2_ASAP7_75t_L]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

remove_fillers
global_route -start_incremental

set new_cells {}
set touched {}
foreach change $changes {
  lassign $change register_name reset_name label
  set register [find_register $register_name]
  set reset_flop [find_register $reset_name]
  set data_pin [$register findITerm D]
  set next_net [$data_pin getNet]
  set reset_net [[$reset_flop findITerm D] getNet]
  puts "eco1: [$register getName] D on [$next_net getName], reset from [$reset_net getName] at [$reset_flop getName]"

  # open while the synchronized reset is low
  set open_net [odb::dbNet_create $block "eco1_${label}_open"]
  set open_cell [odb::dbInst_create $block $inverter "eco1_${label}_open_inv"]
  [$open_cell findITerm A] connect $reset_net
  [$open_cell findITerm Y] connect $open_net

  # next state ANDed with it
  set gated_net [odb::dbNet_create $block "eco1_${label}_next"]
  set gate_cell [odb::dbInst_create $block $and_gate "eco1_${label}_gate"]
  [$gate_cell findITerm A] connect $next_net
  [$gate_cell findITerm B] connect $open_net
  [$gate_cell findITerm Y] connect $gated_net
  $data_pin disconnect
  $data_pin connect $gated_net

  # Start each new cell beside the register, the inverter toward the reset
  # flop, and let the legalizer find free sites.
  lassign [$register getLocation] register_x register_y
  lassign [$reset_flop getLocation] reset_x reset_y
  $gate_cell setLocation [expr {$register_x - 4 * $site_width}] $register_y
  $gate_cell setPlacementStatus PLACED
  $open_cell setLocation [expr {($register_x + $reset_x) / 2}] [expr {($register_y + $reset_y) / 2}]
  $open_cell setPlacementStatus PLACED
  lappend new_cells $open_cell $gate_cell
  foreach net [list $next_net $reset_net $open_net $gated_net] {
    dict set touched [$net getName] $net
  }
}

# Lock every start cell, so that legalizing moves only the new ones.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  puts "eco1: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# check that no start cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco1: $moved start cells moved"
}

# Destroy the wires of the touched nets, so that the router draws them again.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [llength $new_cells] cells added, [dict size $touched] nets to route: [dict keys $touched]"
global_route -end_incremental

# timing of the touched paths on the global routes
estimate_parasitics -global_routing
foreach change $changes {
  lassign $change register_name reset_name label
  report_checks -path_delay max -through [get_pins eco1_${label}_gate/Y] -format end
  report_checks -path_delay min -through [get_pins eco1_${label}_gate/Y] -format end
}

# route, fill and connect
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco1_drc.rpt -verbose 1
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
