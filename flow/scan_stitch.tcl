# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

proc net_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 30 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A synchronizer's first stage takes a port at D, or is the meta flop of sync_2ff.
proc is_first_stage {inst} {
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [llength [$data getBTerms]] > 0} {
    return 1
  }
  return [regexp {(^|[./])meta([$\[]|$)} [$inst getName]]
}

# Clock gate that drives a clock net, through any buffers and inverters, or
# the clock port for ungated registers.
proc clock_branch {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {[string match BUF* $master] || [string match INV* $master]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [clock_branch [$input getNet]]
        }
      }
    }
    return [$driver getName]
  }
  return [$net getName]
}

# collect the scan flops with their places and clock branches
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    set branch [expr {$clock_net eq "NULL" ? "" : [clock_branch $clock_net]}]
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $branch]
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 31 "only $total scan flops"
}

# Cut the die into one strip a chain, west to east, with equal counts.
set flops [lsort -real -index 1 $flops]
set strips {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  lappend strips [lrange $flops $start [expr {$end - 1}]]
  set start $end
}

# Give the strips to the chains in the order of their scan_in pins.
set pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set box [$bterm getBBox]
  lappend pins [list $chain [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set order [lmap entry [lsort -integer -index 1 $pins] { lindex $entry 0 }]

# Order each strip by clock gate branch, so that a scan link joins two flops of
# one branch. Two branches share only the top of the tree, and the derates on
# the rest of their clock paths exceed a link's clock-to-QN at the fast corner.
# Branches go from south to north by mean height, and each one snakes north
# along the strip's west half and back south along its east half.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set crossings 0
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [lindex $order $i]
  set strip [lindex $strips $i]
  set middle [expr {([lindex $strip 0 1] + [lindex $strip end 1]) / 2}]
  set groups {}
  foreach entry $strip {
    dict lappend groups [lindex $entry 3] $entry
  }
  set ranked {}
  dict for {branch entries} $groups {
    set heights [lmap entry $entries { lindex $entry 2 }]
    lappend ranked [list $branch [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]]
  }
  set members {}
  foreach item [lsort -real -index 1 $ranked] {
    set entries [dict get $groups [lindex $item 0]]
    set west {}
    set east {}
    foreach entry $entries {
      if {[lindex $entry 1] < $middle} {
        lappend west $entry
      } else {
        lappend east $entry
      }
    }
    foreach entry [concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]] {
      lappend members [lindex $entry 0]
    }
  }
  incr crossings [expr {[dict size $groups] - 1}]

  # Keep the chain from ending on a synchronizer's first stage.
  set last [expr {[llength $members] - 1}]
  for {set k $last} {$k > 0} {incr k -1} {
    if {![is_first_stage [lindex $members $k]]} {
      break
    }
  }
  if {$k != $last} {
    set tail [lindex $members $last]
    set members [lreplace $members $last $last [lindex $members $k]]
    set members [lreplace $members $k $k $tail]
  }

  # stitch from scan_in through each QN to the next SI
  set previous [net_of_port $block "scan_in\[$chain\]"]
  foreach inst $members {
    set scan_in_pin [$inst findITerm SI]
    $scan_in_pin disconnect
    $scan_in_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Replace the tie that the RTL put on scan_out with the chain's last QN.
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_term getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    $out_term disconnect
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $out_term connect $previous

  puts $report "chain $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report
puts "scan stitch: $total flops in $chain_count chains of [expr {$total / $chain_count}] to [expr {($total + $chain_count - 1) / $chain_count}]"
puts "scan stitch: $crossings links between clock gate branches"
