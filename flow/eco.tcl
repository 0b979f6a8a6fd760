# ECO on the routed design

# Read the routed wires' parasitics at each corner. They come from a session of
# their own (extract.tcl), because extraction in this one would drop the
# router's patches from the database that the ECO writes. Read once for all
# corners, the fast corner's hold came out a few ps off the sign-off figure.
set_propagated_clock [all_clocks]
foreach scene {slow fast} {
  read_spef -corner $scene $::env(SBVH_ROUTE_SPEF)
}
set ::report_stage 5_route
source $::env(SBVH_ROOT)/flow/report_stage.tcl

# functional mode, and hold in scan shift as post_cts.tcl repairs it
source $::env(SBVH_ROOT)/flow/scan_shift.tcl
proc worst {side} {
  expr {min([sta::worst_slack $side -scene slow], [sta::worst_slack $side -scene fast])}
}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_slack [worst -max]
set hold_slack [worst -min]
begin_shift_timing
set shift_hold_slack [worst -min]
end_shift_timing
puts [format "eco: routed setup %.1f ps, hold %.1f ps, hold in shift %.1f ps" $setup_slack $hold_slack $shift_hold_slack]

if {$setup_slack < $setup_margin || $hold_slack < $hold_margin || $shift_hold_slack < $hold_margin} {
  set block [ord::get_db_block]

  # cells and places before the repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # repair on the extracted wires, then legalize
  remove_fillers
  global_route -start_incremental
  if {$setup_slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -verbose
  }
  if {$hold_slack < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS) -verbose
  }
  if {$shift_hold_slack < $hold_margin} {
    begin_shift_timing
    repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS) -verbose
    end_shift_timing
  }

  # Lock every cell that the repair left alone, so that legalizing moves only
  # new and resized cells and the routes of the rest stay valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Destroy the wires of every net on a new, resized or moved cell, so that the
  # router draws them again from the new guides.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental

  # route, fill and connect the new cells
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
} else {
  puts "eco: nothing to repair, the routed database goes on as it is"
}
