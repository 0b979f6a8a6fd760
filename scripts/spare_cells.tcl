# Spare cell check

set problems 0

proc fail {message} {
  puts "SPARE CHECK FAIL: $message"
  incr ::problems
}

proc finish {} {
  if {$::problems == 0} {
    puts "SPARE CHECK PASS"
    exit 0
  }
  puts "SPARE CHECK FAIL: $::problems [expr {$::problems == 1 ? "problem" : "problems"}]"
  exit 1
}

proc stop {message} {
  fail $message
  finish
}

proc environment {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

# Read the layout and bound
set layout [environment SPARE_DB]
set bound_um [environment SPARE_BOUND_UM]
if {![string is double -strict $bound_um] || $bound_um <= 0} {
  stop "SPARE_BOUND_UM is not a positive distance ($bound_um)"
}
if {![file readable $layout]} {
  stop "cannot read $layout"
}
if {[catch {read_db $layout} message]} {
  stop "cannot read $layout as a database ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$layout holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set bound [expr {round($bound_um * $dbu)}]
puts "spare check: $layout, bound $bound_um um"

proc um {value} {
  return [format "%.1f" [expr {double($value) / $::dbu}]]
}

# kind, master pattern and cells of a group
set plan {
  inv   {^INVx}    2
  and   {^AND2x}   2
  nand  {^NAND2x}  1
  nor   {^NOR2x}   1
  ao    {^AO22x}   1
  aoi   {^AOI22x}  1
  buf   {^BUFx}    1
  flop  {^SDFH}    2
  tie   {^TIELOx}  1
}
set kinds [lmap {kind pattern planned} $plan {set kind}]

proc master_kind {master_name} {
  foreach {kind pattern planned} $::plan {
    if {[regexp $pattern $master_name]} {
      return $kind
    }
  }
  return ""
}

# Sort the instances into macros, fill and tap cells, spares and standard
# cells. Standard cells go into 5 um buckets by their centres, so that the
# distance search can skip whole buckets.
set bucket_size [expr {5 * $dbu}]

proc scan_instances {} {
  global block bucket_size cell_bucket spare_list instances area
  foreach class {macro physical cell spare} {
    set instances($class) 0
    set area($class) 0.0
  }
  set spare_list {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists master_class($master)]} {
      set master_name [$master getName]
      if {[$master isBlock]} {
        set master_class($master) macro
      } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} $master_name]} {
        set master_class($master) physical
      } else {
        set master_class($master) cell
      }
      set master_area($master) [expr {double([$master getWidth]) * [$master getHeight]}]
      set master_names($master) $master_name
    }
    set class $master_class($master)
    incr instances($class)
    if {$class ne "cell"} {
      continue
    }
    set area(cell) [expr {$area(cell) + $master_area($master)}]
    set name [$inst getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match spare_* $name]} {
      incr instances(spare)
      set area(spare) [expr {$area(spare) + $master_area($master)}]
      lappend spare_list [list $name $inst $master_names($master) $x $y]
      continue
    }
    lappend cell_bucket([expr {$x / $bucket_size}],[expr {$y / $bucket_size}]) $inst $x $y
  }
}

scan_instances
if {$instances(cell) == 0} {
  stop "$layout holds no standard cells"
}
if {$instances(spare) == 0} {
  stop "$layout holds no spare cells (instances named spare_*)"
}
if {$instances(spare) == $instances(cell)} {
  stop "$layout holds no standard cells besides the spares"
}

# Group the spares and tell their kinds
proc sort_spares {} {
  global spare_list kinds member kind_points kind_masters group_names
  foreach kind $kinds {
    set kind_points($kind) {}
    set kind_masters($kind) {}
  }
  foreach spare [lsort -dictionary -index 0 $spare_list] {
    lassign $spare name inst master_name x y
    if {![regexp {^(spare_g[0-9]+)_(?:(tie)|(inv|and|nand|nor|ao|aoi|buf|flop)[0-9]+)$} $name -> group tie other]} {
      fail "cannot tell the group and kind of $name ($master_name)"
      continue
    }
    set named_kind [expr {$tie ne "" ? $tie : $other}]
    set kind [master_kind $master_name]
    if {$kind eq ""} {
      fail "$name is a $master_name, which is none of the spare kinds"
    } elseif {$kind ne $named_kind} {
      fail "$name is a $master_name, kind $kind by its master and $named_kind by its name"
    }

    # Keep a spare of no known kind in its group for the pin checks, but count
    # it as nothing.
    lappend member($group) [list $name $inst $kind $named_kind $x $y]
    if {$kind ne ""} {
      lappend kind_points($kind) $x $y $name
      dict incr kind_masters($kind) $master_name
    }
  }
  set group_names [lsort -dictionary [array names member]]
}

sort_spares
puts "spare check: [llength $group_names] groups, $instances(spare) spares"
foreach kind $kinds {
  set masters [lmap {master_name number} $kind_masters($kind) {string cat "$master_name $number"}]
  puts "spare check: kind $kind, [expr {[llength $kind_points($kind)] / 3}] cells ([join $masters {, }])"
}
if {![llength $group_names]} {
  stop "no spare belongs to a group"
}

# Check each group's contents
foreach group $group_names {
  set sum_x 0
  set sum_y 0
  set held [dict create]
  foreach cell $member($group) {
    lassign $cell name inst kind named_kind x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {$kind ne ""} {
      dict incr held $kind
    }
  }
  set cells [llength $member($group)]
  puts "spare check: group $group, centre ([um [expr {$sum_x / $cells}]], [um [expr {$sum_y / $cells}]]) um, $cells cells"
  foreach {kind pattern planned} $plan {
    set number [expr {[dict exists $held $kind] ? [dict get $held $kind] : 0}]
    if {$number != $planned} {
      fail "$group holds $number $kind against $planned in the plan"
    }
  }
}

# A port must reach a flop's CLK (core_clk) or SE (scan_en) through buffers and
# inverters alone, which holds both before its tree is built (the port's own
# net) and after.
foreach port {core_clk scan_en} {
  if {[$block findBTerm $port] eq "NULL"} {
    fail "no port $port, so no spare flop can be on it"
  }
}

proc tree_fault {net port} {
  global tree_verdict
  if {[info exists tree_verdict($net,$port)]} {
    return $tree_verdict($net,$port)
  }
  set fault "no path to $port within 64 stages"
  set current $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[lsearch -exact [lmap bterm [$current getBTerms] {$bterm getName}] $port] >= 0} {
      set fault ""
      break
    }
    set drivers [lmap iterm [$current getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
    if {[llength $drivers] != 1} {
      set fault "[$current getName] has [llength $drivers] drivers and no port $port"
      break
    }
    set driver [[lindex $drivers 0] getInst]
    set driver_master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $driver_master]} {
      set fault "[$current getName] is driven by [$driver getName] ($driver_master), not a buffer or inverter"
      break
    }
    set inputs [lmap iterm [$driver getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    set current [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    if {$current eq "NULL"} {
      set fault "the input of [$driver getName] ($driver_master) is not connected"
      break
    }
  }
  set tree_verdict($net,$port) $fault
  return $fault
}

# Report a spare net that reaches a scan port or scan pin, once per net
proc check_scan {net pin} {
  global scan_checked
  if {[info exists scan_checked($net)]} {
    return
  }
  set scan_checked($net) 1
  foreach bterm [$net getBTerms] {
    if {[string match scan_* [$bterm getName]]} {
      fail "$pin is on [$net getName], which reaches port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    set load_pin [[$iterm getMTerm] getName]
    if {$load_pin in {SI SE} && ![string match spare_* [[$iterm getInst] getName]]} {
      fail "$pin is on [$net getName], which reaches [[$iterm getInst] getName]/$load_pin"
    }
  }
}

# Check the pins, placement and dont_touch of one group
proc check_group {group} {
  global member
  set tie_net NULL
  set names {}
  foreach cell $member($group) {
    lassign $cell name inst kind
    lappend names $name
    if {$kind eq "tie"} {
      set outputs [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
      set tie_net [expr {[llength $outputs] == 1 ? [[lindex $outputs 0] getNet] : "NULL"}]
      if {$tie_net eq "NULL"} {
        fail "$name drives no net"
      }
    }
  }
  if {$tie_net ne "NULL"} {
    set tie_name [$tie_net getName]
    foreach bterm [$tie_net getBTerms] {
      fail "$tie_name reaches port [$bterm getName]"
    }
    foreach iterm [$tie_net getITerms] {
      set load [[$iterm getInst] getName]
      if {[lsearch -exact $names $load] < 0} {
        fail "$tie_name also ties $load/[[$iterm getMTerm] getName], outside $group"
      }
    }
  } else {
    fail "$group has no tie-low net, so its inputs are not tied"
  }

  foreach cell $member($group) {
    lassign $cell name inst kind named_kind
    if {![$inst isPlaced]} {
      fail "$name is not placed"
    }
    if {$named_kind ne "flop" && ![$inst isDoNotTouch]} {
      fail "$name is not marked dont_touch"
    }
    if {$named_kind eq "tie"} {
      continue
    }

    # A spare that a change has used has an input off the tie net or its
    # output on a net. Its pins belong to the change, so only its place and
    # dont_touch are checked.
    set taken {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] in {CLK SE} || $net eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend taken "[$mterm getName] [$net getName]"
      } elseif {[$iterm isInputSignal] && $net ne $tie_net} {
        lappend taken "[$mterm getName] [$net getName]"
      }
    }
    if {[llength $taken]} {
      global used_spares
      lappend used_spares $name
      set box [$inst getBBox]
      puts "spare check: used $name ([[$inst getMaster] getName]) at ([um [$box xMin]], [um [$box yMin]]) um, [join $taken {, }]"
      continue
    }

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$pin eq "SE"} {
        if {$net eq "NULL"} {
          fail "$name/SE is not connected"
        } else {
          set fault [tree_fault $net scan_en]
          if {$fault ne ""} {
            fail "$name/SE is on [$net getName], off the scan_en tree: $fault"
          }
        }
        continue
      }
      if {$net ne "NULL"} {
        check_scan $net $name/$pin
      }
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "$name/$pin drives [$net getName]"
        }
      } elseif {$pin eq "CLK" || [$mterm getSigType] eq "CLOCK"} {
        if {$net eq "NULL"} {
          fail "$name/$pin is not connected, so the flop is off the clock"
        } else {
          set fault [tree_fault $net core_clk]
          if {$fault ne ""} {
            fail "$name/$pin is on [$net getName], off the clock: $fault"
          }
        }
      } elseif {$net eq "NULL"} {
        fail "$name/$pin is not connected"
      } elseif {$net ne $tie_net} {
        fail "$name/$pin is on [$net getName], not on the tie-low net of $group"
      }
    }
  }
}

puts "spare check: connections of [llength $group_names] groups"
set used_spares {}
foreach group $group_names {
  check_group $group
}

# The bound holds for the spares left unused.
if {[llength $used_spares]} {
  set used_groups [lsort -unique [lmap name $used_spares {regsub {_[a-z]+[0-9]+$} $name ""}]]
  puts "spare check: [llength $used_groups] groups with used spares, [llength $used_spares] spares used: [join $used_spares {, }]"
  foreach kind $kinds {
    set kind_points($kind) [lmap {x y name} $kind_points($kind) {
      if {$name in $used_spares} continue
      list $x $y $name
    }]
    set kind_points($kind) [concat {*}$kind_points($kind)]
  }
}

# Find, for one kind, the standard cell furthest from its nearest spare of that
# kind. Buckets go in order of an upper bound on their cells' distances (their
# box's far corner from the best spare), and the search ends at the first
# bucket whose bound cannot beat the largest distance found so far.
proc largest_distance {kind} {
  global cell_bucket kind_points bucket_extent
  set points $kind_points($kind)
  set order {}
  foreach key [array names cell_bucket] {
    lassign $bucket_extent($key) x0 y0 x1 y1
    set upper Inf
    foreach {px py spare} $points {
      set d [expr {max(abs($px - $x0), abs($px - $x1)) + max(abs($py - $y0), abs($py - $y1))}]
      if {$d < $upper} {
        set upper $d
      }
    }
    lappend order [list $upper $key]
  }
  set worst -1
  set result {}
  foreach entry [lsort -real -decreasing -index 0 $order] {
    lassign $entry upper key
    if {$upper <= $worst} {
      break
    }
    lassign $bucket_extent($key) x0 y0 x1 y1
    set candidates {}
    foreach {px py spare} $points {
      set dx [expr {$px < $x0 ? $x0 - $px : ($px > $x1 ? $px - $x1 : 0)}]
      set dy [expr {$py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0)}]
      if {$dx + $dy <= $upper} {
        lappend candidates $px $py $spare
      }
    }
    foreach {inst x y} $cell_bucket($key) {
      set best Inf
      foreach {px py spare} $candidates {
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$d < $best} {
          set best $d
          set nearest $spare
        }
      }
      if {$best > $worst} {
        set worst $best
        set result [list $worst $inst $x $y $nearest]
      }
    }
  }
  return $result
}

proc bucket_extents {} {
  global cell_bucket bucket_extent
  foreach key [array names cell_bucket] {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach {inst x y} $cell_bucket($key) {
      set x0 [expr {min($x0, $x)}]
      set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]
      set y1 [expr {max($y1, $y)}]
    }
    set bucket_extent($key) [list $x0 $y0 $x1 $y1]
  }
}

# Measure each kind against the bound
bucket_extents
set other_cells [expr {$instances(cell) - $instances(spare)}]
puts "spare check: distances from $other_cells standard cells to the nearest spare of each kind"
foreach kind $kinds {
  if {![llength $kind_points($kind)]} {
    fail "no spare $kind, so its distance cannot be measured"
    continue
  }
  lassign [largest_distance $kind] distance inst x y nearest
  set line "distance $kind [um $distance] um against $bound_um um over [expr {[llength $kind_points($kind)] / 3}] unused, from [$inst getName] at ([um $x], [um $y]) um to $nearest"
  if {$distance > $bound} {
    fail $line
  } else {
    puts "spare check: $line"
  }
}

# Report the spares' share of the area
puts [format "spare check: area %d spares of %d standard cells, %.1f of %.1f um2 (%.2f%%), %d fill, tap and decap cells left out" \
  $instances(spare) $instances(cell) [expr {$area(spare) / $dbu / $dbu}] [expr {$area(cell) / $dbu / $dbu}] \
  [expr {100.0 * $area(spare) / $area(cell)}] $instances(physical)]

finish
