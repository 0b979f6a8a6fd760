# Final figures

# Read the constraints as sign-off reads them in functional mode, with scan_en
# held at 0, and then the extracted wires for each corner, because a load set
# after the parasitics is timed wrongly until they are read again.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
source $::env(SBVH_SDC)
set_propagated_clock [all_clocks]
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

set ::report_stage 6_final
source $::env(SBVH_ROOT)/flow/report_stage.tcl

# hold of the scan chains
source $::env(SBVH_ROOT)/flow/scan_shift.tcl
begin_shift_timing
set shift_hold [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
end_shift_timing
set report [open $::env(REPORTS_DIR)/6_final_figures.txt a]
puts $report [format "hold WNS in scan shift: %.1f ps" $shift_hold]
close $report

# worst paths of each check
report_checks -path_delay max -scene slow -group_path_count 20 -format end > $::env(REPORTS_DIR)/6_final_paths.txt
report_checks -path_delay min -scene fast -group_path_count 20 -format end >> $::env(REPORTS_DIR)/6_final_paths.txt
report_checks -path_delay max -scene slow -digits 1 >> $::env(REPORTS_DIR)/6_final_paths.txt

# facts for the flow check (scripts/check_flow.tcl), one a line
set block [ord::get_db_block]
set facts [open $::env(REPORTS_DIR)/6_final_checks.txt w]
puts $facts "# facts of $::env(DESIGN_NAME) after the final report"

# slack in functional mode at both corners, and hold in scan shift
foreach scene {slow fast} {
  puts $facts [format "slack setup_%s %.3f %.3f" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene]]
  puts $facts [format "slack hold_%s %.3f %.3f" $scene \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
begin_shift_timing
foreach scene {slow fast} {
  puts $facts [format "slack shift_hold_%s %.3f %.3f" $scene \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
end_shift_timing

# Sort the endpoints that the timer calls unconstrained. One that a max delay
# bounds, or that only false paths reach, is excepted by the constraints, and an
# input port that drives nothing is no endpoint of the logic.
set setup_report $::env(REPORTS_DIR)/6_final_check_setup.txt
check_setup -verbose -unconstrained_endpoints > $setup_report
set text [open $setup_report]
set endpoints {}
foreach line [split [read $text] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend endpoints $name
  }
}
close $text
foreach name $endpoints {
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    puts $facts "endpoint unread_input $name"
    continue
  }
  set object [expr {$port ne "" ? $port : [get_pins -quiet $name]}]
  if {$object eq ""} {
    puts $facts "endpoint unconstrained $name"
    continue
  }
  with_output_to_variable timed {report_checks -to $object -format end}
  with_output_to_variable any {report_checks -to $object -unconstrained -format end}
  if {![string match "*No paths*" $timed]} {
    puts $facts "endpoint bounded $name"
  } elseif {[string match "*No paths*" $any]} {
    puts $facts "endpoint excepted $name"
  } else {
    puts $facts "endpoint unconstrained $name"
  }
}
puts $facts "endpoints checked [llength $endpoints]"

# signal nets with two pins or more and no wire
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts $facts "net unrouted [$net getName] $pins"
  } else {
    incr routed
  }
}
puts $facts "nets routed $routed"

# supply pins that are off a net, or on a net of the other kind
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts $facts "supply unconnected [$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[$net getSigType] ne $kind} {
      puts $facts "supply wrong_net [$inst getName]/[[$iterm getMTerm] getName] [$net getName]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set failure [catch {check_power_grid -net [$net getName] \
      -error_file $::env(REPORTS_DIR)/6_final_grid_[$net getName].rpt} result]
    set state [expr {$failure || $result eq "0" ? "broken" : "connected"}]
    puts $facts "grid $state [$net getName]"
  }
}

# placement, and every macro's master, orientation, status and box in database units
set placement_report $::env(REPORTS_DIR)/6_final_placement.rpt
file delete $placement_report
set state [expr {[catch {check_placement -report_file_name $placement_report}] ? "illegal" : "legal"}]
puts $facts "placement $state"
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $facts "units [$block getDbUnitsPerMicron] [$tech getManufacturingGrid]"
puts $facts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $facts "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $facts [join [list macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
close $facts
puts "flow check facts written to $::env(REPORTS_DIR)/6_final_checks.txt"
