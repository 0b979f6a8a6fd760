# Macro clock taps and timing repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# early arrival of the rising clock edge at a pin, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):} $text -> early]} {
    return $early
  }
  return ""
}

proc is_repeater {master} {
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Latest tap that reaches by the target, from those within reach of the pin if
# any is; returns {net arrival distance}.
proc latest_tap {taps target pin_x pin_y reach} {
  set best ""
  set best_near ""
  foreach tap $taps {
    lassign $tap net driver arrival
    if {$arrival > $target} {
      continue
    }
    lassign [$driver getAvgXY] ok x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance <= $reach && ($best_near eq "" || $arrival > [lindex $best_near 1])} {
      set best_near [list $net $arrival $distance]
    }
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $net $arrival $distance]
    }
  }
  if {$best_near ne ""} {
    return $best_near
  }
  return $best
}

estimate_parasitics -placement

# Collect the taps: every net of the tree under the macros' old clock net,
# reached through buffers and an even number of inverters.
set taps {}
set root [$block findNet [lindex $::macro_clock_pins 0 2]]
set todo [list [list $root 0]]
while {[llength $todo]} {
  set todo [lassign $todo entry]
  lassign $entry net inverted
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {!$inverted && $driver ne "NULL"} {
    lappend taps [list $net $driver]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_repeater [$inst getMaster]]} {
      continue
    }
    set out [output_of $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set flip [string match INV* [[$inst getMaster] getName]]
    lappend todo [list [$out getNet] [expr {$inverted ^ $flip}]]
  }
}
set tap_arrivals {}
foreach tap $taps {
  lassign $tap net driver
  set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] fast]
  if {$arrival ne ""} {
    lappend tap_arrivals [list $net $driver $arrival]
  }
}
puts "macro clock: [llength $tap_arrivals] tree nets can take a macro"

# Hang each macro's clock gate on the latest tap that still brings the macro's
# clock pin MACRO_CLOCK_LEAD before the earliest register that launches into it,
# at the fast corner. The gate stands beside the pin, so that the tap sees one
# small load and the wire to the macro does not slow the tap's registers.
set lead $::env(MACRO_CLOCK_LEAD)
set reach [expr {round($::env(MACRO_TAP_REACH) * $dbu)}]
set gate_offset [expr {round(3.0 * $dbu)}]

set macro_gates {}
set hung 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name old_net gate_name
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm $pin_name]
  set gate [$block findInst $gate_name]

  # launching registers, up to four cells back from the macro's inputs
  set launch {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $clock_pin && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen {}
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[[$driver getMaster] isSequential]} {
          dict set launch [$driver getName] 1
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  set earliest ""
  foreach name [dict keys $launch] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"] {
      set arrival [clock_arrival $pin fast]
      if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
        set earliest $arrival
      }
    }
  }
  if {$earliest eq ""} {
    utl::error FLW 40 "macro $inst_name: no register launches into it"
  }
  set target [expr {$earliest - $lead}]

  lassign [$clock_pin getAvgXY] ok pin_x pin_y
  set best [latest_tap $tap_arrivals $target $pin_x $pin_y $reach]
  if {$best eq ""} {
    utl::error FLW 41 "macro $inst_name: no tap reaches it $lead ps before $earliest ps"
  }
  lassign $best net arrival distance

  [$gate findITerm CLK] connect $net
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  $gate setLocation [expr {round($pin_x + $side * $gate_offset)}] [expr {round($pin_y)}]
  $gate setPlacementStatus PLACED
  lappend macro_gates [list $inst_name $target $gate $arrival]
  incr hung
  puts [format "macro clock: %-45s from %-32s tap %6.1f ps, launch %6.1f ps, %5.1f um away" \
    $inst_name [$net getName] $arrival $earliest [expr {double($distance) / $dbu}]]
}
puts "macro clock: $hung macro clock gates hung on the register tree"
detailed_placement
estimate_parasitics -placement

# Try each gate on the taps within reach that its first hang's delay, tap to
# pin, leaves on time with 15 ps to spare, latest first, and keep the first
# that brings the pin by its aim, or the one that brings it earliest. Where no
# tap within reach is that early, the earliest within reach serve. Taps beyond
# reach are tried only where none is within it: a long wire on a trunk net
# slows every register below that net.
set tries $::env(MACRO_TAP_TRIES)
for {set index 0} {$index < [llength $macro_gates]} {incr index} {
  lassign [lindex $macro_gates $index] inst_name target gate first_arrival
  set pin [get_pins -of_objects [get_cells $inst_name] -filter "is_clock == 1"]
  lassign [[$gate findITerm CLK] getAvgXY] ok x y
  set reach_back [expr {$target - ([clock_arrival $pin fast] - $first_arrival) + 15.0}]
  set on_time {}
  set near {}
  set far {}
  foreach tap $tap_arrivals {
    lassign $tap net driver arrival
    if {$arrival > $target} {
      continue
    }
    lassign [$driver getAvgXY] ok tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $reach} {
      lappend far [list $net $arrival $distance]
    } elseif {$arrival <= $reach_back} {
      lappend on_time [list $net $arrival $distance]
    } else {
      lappend near [list $net $arrival $distance]
    }
  }
  if {[llength $on_time]} {
    set candidates [lsort -real -decreasing -index 1 $on_time]
  } elseif {[llength $near]} {
    set candidates [lsort -real -increasing -index 1 $near]
  } else {
    set candidates [lsort -integer -index 2 $far]
  }
  set best ""
  foreach candidate [lrange $candidates 0 [expr {$tries - 1}]] {
    lassign $candidate net arrival distance
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    estimate_parasitics -placement
    set pin_arrival [clock_arrival $pin fast]
    puts [format "macro clock: %-45s try %-32s tap %6.1f ps, %5.1f um away, pin at %6.1f ps" \
      $inst_name [$net getName] $arrival [expr {double($distance) / $dbu}] $pin_arrival]
    if {$best eq "" || $pin_arrival < [lindex $best 1]} {
      set best [list $net $pin_arrival]
    }
    if {$pin_arrival <= $target} {
      set best [list $net $pin_arrival]
      break
    }
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [lindex $best 0]
}
estimate_parasitics -placement

# Keep each gate's cell and tap from repair.
foreach entry $macro_gates {
  lassign $entry inst_name target gate
  $gate setDoNotTouch 1
  set pin [get_pins -of_objects [get_cells $inst_name] -filter "is_clock == 1"]
  puts [format "macro clock: %-45s pin at %6.1f ps, aimed at %6.1f ps or earlier" $inst_name [clock_arrival $pin fast] $target]
}

# Order the scan chains by the tree's leaves before any repair.
source $::env(SBVH_ROOT)/flow/scan_reorder.tcl

# Read the constraints again: behind the tree the port budgets count from the
# registers' mean arrival, which only the built tree gives. They are read in
# functional mode, with scan_en held at 0 as sign-off holds it. With scan_en
# free the timer gives some multi-input cells less delay (the worst routed path
# read 111 ps faster), so a repair in that state leaves functional paths short.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
source $::env(SBVH_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro input hold before repair
set macro_inputs {}
foreach entry $::macro_clock_pins {
  foreach pin [get_pins [lindex $entry 0]/*] {
    if {[get_property $pin direction] eq "input" && ![sta::is_clock $pin]} {
      lappend macro_inputs $pin
    }
  }
}
report_checks -path_delay min -scene fast -to $macro_inputs -group_path_count 12 -format end \
  > $::env(REPORTS_DIR)/cts_macro_hold.txt
report_checks -path_delay min -scene fast -group_path_count 20 -format end > $::env(REPORTS_DIR)/cts_hold_before.txt
report_checks -path_delay min -scene fast -digits 1 >> $::env(REPORTS_DIR)/cts_hold_before.txt
report_checks -path_delay max -scene slow -digits 1 > $::env(REPORTS_DIR)/cts_setup_before.txt

# repair at both corners in functional mode, hold only at the endpoints that
# miss the margin
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)

# repair hold in scan shift too
source $::env(SBVH_ROOT)/flow/scan_shift.tcl
begin_shift_timing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
end_shift_timing

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::report_stage 4_cts
source $::env(SBVH_ROOT)/flow/report_stage.tcl
