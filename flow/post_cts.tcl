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
# at the fast corner. The gate stands at the pin's channel, so that the tap sees
# one small load and the wire to the macro does not slow the tap's registers.
set lead $::env(MACRO_CLOCK_LEAD)
set reach [expr {round($::env(MACRO_TAP_REACH) * $dbu)}]
set gate_offset [expr {round(3.0 * $dbu)}]

# Keep the gates out of the macro channels: a gate deep in a channel takes a
# tap wire and an enable wire down it, where one gated clock wire will do.
set row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax] + round($::env(MACRO_HALO) * $dbu))}]
  }
}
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
  $gate setLocation [expr {round($pin_x + $side * $gate_offset)}] [expr {round(max($pin_y, $row_top))}]
  $gate setPlacementStatus PLACED
  lappend macro_gates [list $inst_name $target $gate $arrival]
  incr hung
  puts [format "macro clock: %-45s from %-32s tap %6.1f ps, launch %6.1f ps, %5.1f um away" \
    $inst_name [$net getName] $arrival $earliest [expr {double($distance) / $dbu}]]
}
puts "macro clock: $hung macro clock gates hung on the register tree"
detailed_placement
estimate_parasitics -placement

# Move each gate to the latest tap that brings the pin by its aim, now that
# the gate's own delay and the wire to the pin are known. Later rounds move a
# gate whose new tap's wire took the pin past its aim to an earlier tap.
for {set round 1} {$round <= 4} {incr round} {
  set moved 0
  for {set index 0} {$index < [llength $macro_gates]} {incr index} {
    lassign [lindex $macro_gates $index] inst_name target gate tap_arrival
    set pin [get_pins -of_objects [get_cells $inst_name] -filter "is_clock == 1"]
    set pin_arrival [clock_arrival $pin fast]
    if {$round == 1} {
      set aim [expr {$target - ($pin_arrival - $tap_arrival)}]
    } elseif {$pin_arrival > $target} {
      set aim [expr {$tap_arrival - ($pin_arrival - $target)}]
    } else {
      continue
    }
    lassign [[$gate findITerm CLK] getAvgXY] ok x y
    set best [latest_tap $tap_arrivals $aim $x $y $reach]
    if {$best eq "" || [lindex $best 1] == $tap_arrival} {
      continue
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [lindex $best 0]
    lset macro_gates $index 3 [lindex $best 1]
    incr moved
  }
  puts "macro clock: round $round moved $moved gates to another tap"
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}
foreach entry $macro_gates {
  lassign $entry inst_name target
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

# repair at both corners in functional mode
repair_timing_helper

# repair hold in scan shift too
source $::env(SBVH_ROOT)/flow/scan_shift.tcl
begin_shift_timing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
end_shift_timing

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::report_stage 4_cts
source $::env(SBVH_ROOT)/flow/report_stage.tcl
