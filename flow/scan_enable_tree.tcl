# Buffer tree for scan_en

# scan_en reaches every scan flop and clock gate. Timing-driven placement drops
# inner buffers, so the tree is built here, after it, by location: a buffer per
# cluster of test-enable pins, and one per strip of the die over the clusters.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set strip_master [$db findMaster BUFx12f_ASAP7_75t_L]
set strip_count 16
set cluster_size 48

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

# Collect the test-enable pins behind the port and its first buffer.
set root [[$block findBTerm scan_en] getNet]
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match *buffer* [$inst getName]] && [is_repeater [$inst getMaster]]} {
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} {
        set root [$out getNet]
      }
    }
  }
}
set sinks {}
set repeaters {}
set todo [list $root]
while {[llength $todo]} {
  set todo [lassign $todo net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      lassign [$inst getLocation] x y
      lappend sinks [list $iterm $x $y]
    } elseif {[is_repeater [$inst getMaster]]} {
      lappend repeaters $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
}

# Take the old repeaters out.
foreach inst $repeaters {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && $net ne $root && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach sink $sinks {
  [lindex $sink 0] disconnect
}

# Place a buffer at the middle of its loads.
proc add_buffer {block master name input loads} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  set x 0
  set y 0
  foreach load $loads {
    lassign $load iterm lx ly
    $iterm disconnect
    $iterm connect $net
    incr x $lx
    incr y $ly
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $inst setPlacementStatus PLACED
  return [list [$inst findITerm A] [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# strips west to east, clusters south to north within each
set sinks [lsort -integer -index 1 $sinks]
set total [llength $sinks]
set start 0
set leaves 0
for {set strip 0} {$strip < $strip_count} {incr strip} {
  set end [expr {($strip + 1) * $total / $strip_count}]
  set members [lsort -integer -index 2 [lrange $sinks $start [expr {$end - 1}]]]
  set start $end
  set strip_loads {}
  for {set first 0} {$first < [llength $members]} {incr first $cluster_size} {
    set cluster [lrange $members $first [expr {$first + $cluster_size - 1}]]
    lappend strip_loads [add_buffer $block $leaf_master scan_en_leaf_${strip}_[expr {$first / $cluster_size}] $root $cluster]
    incr leaves
  }
  add_buffer $block $strip_master scan_en_trunk_${strip} $root $strip_loads
}
puts "scan_en tree: $total pins, $leaves cluster buffers under $strip_count strip buffers, [llength $repeaters] old repeaters removed"
