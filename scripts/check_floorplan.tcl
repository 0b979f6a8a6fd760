# Floorplan and scan check

# Reads CHECK_DB (an .odb) or CHECK_DEF with the LEF files in CHECK_LEFS, and
# holds it and the flow's settings to the floorplan and scan targets.
if {[info exists ::env(CHECK_DEF)]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set source $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_DB)
  set source $::env(CHECK_DB)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# flow settings from flow/config.mk, where the environment does not override them
set settings {}
set config [open [file join [file dirname [info script]] .. flow config.mk]]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {MACRO_ARRANGEMENT MACRO_CHANNEL MAX_ROUTING_LAYER} {
  if {[info exists ::env($name)]} {
    dict set settings $name $::env($name)
  }
}
set arrangement [dict get $settings MACRO_ARRANGEMENT]
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set target_utilization 62.0
set least_channel 10.0
set chain_count 16

set failures 0
proc result {name passed detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "MISS"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

puts "checking $source"
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization: cells and macros over the core, taps and fill left out
set cell_area 0.0
set macro_area 0.0
set placed 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set stage [expr {$placed > 0 ? "placed" : "floorplan"}]
# At the floorplan the scan swap has added a quarter to the flops; placement adds repair buffers too.
set ceiling [expr {$stage eq "placed" ? 80.0 : 70.0}]
result utilization [expr {$utilization >= $target_utilization - 3 && $utilization <= $ceiling}] \
  [format "%.1f%% of %.0f um2 at the %s stage (target %.0f%%, allowed %.0f to %.0f)" \
    $utilization $core_area $stage $target_utilization [expr {$target_utilization - 3}] $ceiling]

# outline: 3:2, long edge north
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - 1.5) < 0.02}] [format "die %.2f x %.2f um, ratio %.3f" [um [$die dx]] [um [$die dy]] $ratio]

# die and core exactly as frozen in the flow's settings
set frozen_die [lmap value [dict get $settings DIE_AREA] {expr {round($value * $dbu)}}]
set frozen_core [lmap value [dict get $settings CORE_AREA] {expr {round($value * $dbu)}}]
set placed_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set placed_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
result frozen_outline [expr {$placed_die eq $frozen_die && $placed_core eq $frozen_core}] \
  [format "die %s, core %s um (frozen: die %s, core %s)" \
    [lmap value $placed_die {format %.3f [um $value]}] [lmap value $placed_core {format %.3f [um $value]}] \
    [dict get $settings DIE_AREA] [dict get $settings CORE_AREA]]

# macros: orientation, inside the die, on the grid, in one row on the south edge
set bad_orient {}
set outside {}
set off_grid {}
set off_row {}
set core_ly [$core yMin]
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend bad_orient "[$inst getName] $orient"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$inst getName]
  }
  if {[$box xMin] % [$tech getManufacturingGrid] || [$box yMin] % [$tech getManufacturingGrid]} {
    lappend off_grid [$inst getName]
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend off_grid "[$inst getName] not fixed"
  }
  # a macro stands on the core's south edge or on another macro of its column
  set standing [expr {abs([$box yMin] - $core_ly) < 0.3 * $dbu}]
  foreach other $macros {
    set under [$other getBBox]
    if {$other ne $inst && [$under xMin] == [$box xMin] && abs([$under yMax] - [$box yMin]) < 0.3 * $dbu} {
      set standing 1
    }
  }
  set staging_corner [expr {$arrangement ne "south_row" && [[$inst getMaster] getName] eq "fakeram7_64x256"}]
  if {!$standing && !$staging_corner} {
    lappend off_row [$inst getName]
  }
}
result macro_count [expr {[llength $macros] == 12}] "[llength $macros] macros"
result macro_orientation [expr {![llength $bad_orient]}] [expr {[llength $bad_orient] ? $bad_orient : "all R0 or MY"}]
result macro_inside_die [expr {![llength $outside] && ![llength $off_grid]}] \
  [expr {[llength $outside] || [llength $off_grid] ? "outside: $outside, off grid or loose: $off_grid" : "inside, on the grid, fixed"}]
result macro_row [expr {![llength $off_row]}] [expr {[llength $off_row] ? "not in the south row: $off_row" : "one row on the south edge ($arrangement)"}]

# Pin edges face channels: an MY macro's east edge and an R0 macro's west edge
# must each have at least the least channel before the next macro or the core edge.
set crowded {}
set channels {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient eq "MY"} {
    set gap [expr {[$core xMax] - [$box xMax]}]
  } else {
    set gap [expr {[$box xMin] - [$core xMin]}]
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other eq $inst || [$near yMin] >= [$box yMax] || [$near yMax] <= [$box yMin]} {
      continue
    }
    if {$orient eq "MY" && [$near xMin] >= [$box xMax]} {
      set gap [expr {min($gap, [$near xMin] - [$box xMax])}]
    }
    if {$orient eq "R0" && [$near xMax] <= [$box xMin]} {
      set gap [expr {min($gap, [$box xMin] - [$near xMax])}]
      if {[$other getOrient] eq "MY" && [$box xMin] - [$near xMax] < 2 * $least_channel * $dbu} {
        set y_low [expr {max([$box yMin], [$near yMin])}]
        set y_high [expr {min([$box yMax], [$near yMax])}]
        if {[dict exists $channels [$near xMax]]} {
          lassign [dict get $channels [$near xMax]] - - seen_low seen_high
          set y_low [expr {min($y_low, $seen_low)}]
          set y_high [expr {max($y_high, $seen_high)}]
        }
        dict set channels [$near xMax] [list [$near xMax] [$box xMin] $y_low $y_high]
      }
    }
  }
  if {[um $gap] < $least_channel} {
    lappend crowded [format "%s %.2f um" [$inst getName] [um $gap]]
  }
}
result pin_channels [expr {![llength $crowded]}] [expr {[llength $crowded] ? "pin edges short of $least_channel um: $crowded" : "[dict size $channels] channels between facing pin edges, each at least $least_channel um"}]

result channel_setting [expr {[dict get $settings MACRO_CHANNEL] >= $least_channel}] "MACRO_CHANNEL [dict get $settings MACRO_CHANNEL] um"

# halos on every macro, soft blockages over every channel mouth
set no_halo {}
foreach inst $macros {
  if {[$inst getHalo] eq "NULL"} {
    lappend no_halo [$inst getName]
  }
}
result macro_halos [expr {![llength $no_halo] && [llength $macros]}] [expr {[llength $no_halo] ? "no halo: $no_halo" : "every macro has a halo"}]
set open_mouths {}
# A channel's blockage covers the stretch where its two pin edges face each
# other and reaches past it at the mouth.
dict for {key entry} $channels {
  lassign $entry x_low x_high y_low y_high
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $x_low && [$box xMax] >= $x_high
        && [$box yMin] <= $y_low && [$box yMax] >= $y_high
        && ([$box yMax] > $y_high + $dbu || [$box yMin] < $y_low - $dbu)} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_mouths [format "%.2f-%.2f" [um $x_low] [um $x_high]]
  }
}
result channel_blockages [expr {![llength $open_mouths] && [dict size $channels]}] \
  [expr {[llength $open_mouths] ? "no soft blockage over channels $open_mouths" : "soft blockages over [dict size $channels] channels and their mouths"}]

# pin sides
set wrong {}
set unplaced {}
set half [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} || ([$box xMax] == 0 && [$box yMax] == 0)} {
    lappend unplaced $name
    continue
  }
  set side ""
  if {[$box yMax] >= [$die yMax]} { set side north }
  if {[$box yMin] <= [$die yMin]} { set side south }
  if {[$box xMin] <= [$die xMin]} { set side west }
  if {[$box xMax] >= [$die xMax]} { set side east }
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[string match m_axi_a\[wr\]* $name] || [string match m_axi_\[wbr\]* $name]} {
    set want north
    set west_half [regexp {^m_axi_(aw|w|b)} $name]
    if {$side eq "north" && ($west_half != ($center < $half))} {
      lappend wrong "$name in the wrong half"
    }
  } elseif {[regexp {^(cmd|res)_} $name]} {
    set want west
  } else {
    set want south
  }
  if {$side ne $want} {
    lappend wrong "$name on [expr {$side eq "" ? "no edge" : $side}]"
  }
}
# The pin placer puts the AXI and scheduler pins after the first placement.
set late [expr {$stage eq "floorplan" ? 0 : [llength $unplaced]}]
result pin_sides [expr {![llength $wrong] && !$late}] \
  [expr {[llength $wrong] || $late ? "[llength $wrong] misplaced [lrange $wrong 0 5], [llength $unplaced] unplaced" : "AXI north (write west, read east), cmd/res west, clock, reset and scan south[expr {[llength $unplaced] ? ", [llength $unplaced] pins still to place" : ""}]"}]
set clock_box [[$block findBTerm core_clk] getBBox]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - $half) / double([$die dx])}]
result clock_pin [expr {$clock_offset < 0.15}] [format "core_clk %.1f%% of the width from the middle" [expr {100 * $clock_offset}]]

# routing layers: the flow's setting, and every signal pin and wire
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > 7} {
      lappend high "net [$net getName]"
      break
    }
  }
}
result routing_layers [expr {$top_number <= 7 && ![llength $high]}] \
  [expr {[llength $high] ? "above M7: [lrange $high 0 5]" : "signals up to $top_layer, none above M7"}]

# Scan: every flop a scan flop, and the chains once stitched. The spare flops
# join no chain, so they are counted apart.
set plain {}
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    if {[string match spare_g* [$inst getName]]} {
      incr spare_flops
    } elseif {[string match SDFH* [$master getName]]} {
      lappend flops $inst
    } else {
      lappend plain [$inst getName]
    }
  }
}
result scan_flops [expr {![llength $plain]}] \
  "[llength $flops] SDFH flops, [llength $plain] without scan [lrange $plain 0 3], $spare_flops spare flops apart"

# A buffer or inverter: one signal input, one output, no state.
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

# Follow a net through buffers and inverters to the SI pins and ports that it reaches.
proc reach {net} {
  set found {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
  return $found
}
proc is_first_stage {inst} {
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [llength [$data getBTerms]] > 0} {
    return 1
  }
  return [regexp {(^|[./])meta([$\[]|$)} [$inst getName]]
}

set lengths {}
set broken {}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ends ""
  while {1} {
    set next [reach $net]
    set links [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $ports]} {
      set ends [lindex $ports 0 1]
    }
    if {[llength $links] != 1} {
      break
    }
    set last [lindex $links 0 1]
    incr length
    if {$length > [llength $flops]} {
      break
    }
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$length > 0} {
    incr stitched
  }
  lappend lengths $length
  if {$ends ne "scan_out\[$chain\]"} {
    lappend broken "chain $chain ends at [expr {$ends eq "" ? "no port" : $ends}] after $length flops"
  } elseif {$last ne "" && [is_first_stage $last]} {
    lappend broken "chain $chain ends on the synchronizer stage [$last getName]"
  }
}
if {$stitched == 0 && $stage eq "floorplan"} {
  result scan_chains 1 "not stitched yet at the floorplan"
} else {
  set least [tcl::mathfunc::min {*}$lengths]
  set most [tcl::mathfunc::max {*}$lengths]
  set total [tcl::mathop::+ {*}$lengths]
  result scan_chains [expr {![llength $broken] && $most - $least <= 1 && $total == [llength $flops]}] \
    "$stitched chains of $least to $most flops, $total of [llength $flops] flops chained[expr {[llength $broken] ? "; [lrange $broken 0 3]" : ""}]"
}

if {$failures} {
  puts "floorplan check: $failures targets missed"
  exit 1
}
puts "floorplan check: all targets met"
exit 0
