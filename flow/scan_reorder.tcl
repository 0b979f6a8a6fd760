# Scan chain order by clock leaf

# Each chain is reordered behind the tree so that consecutive flops share a
# leaf of it. A link between two leaves carries the derates of both clock paths
# below their common buffer, which clock-to-QN alone does not cover at the fast
# corner. Only direct QN-to-SI links move: a flop whose QN reaches the next SI
# through a buffer keeps its place.

set block [ord::get_db_block]

proc scan_input_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

proc is_chain_repeater {inst} {
  set master [$inst getMaster]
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

# SI pin behind a net, directly or through buffers and inverters, as {pin buffered}
proc next_scan_input {net} {
  set load [scan_input_load $net]
  if {$load ne "NULL"} {
    return [list $load 0]
  }
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set load [scan_input_load $net]
    if {$load ne "NULL"} {
      return [list $load 1]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_chain_repeater [$iterm getInst]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return [list "NULL" 0]
}

# Follow a chain from its scan_in and cut it into segments of direct links.
proc chain_segments {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set segments {}
  set segment {}
  set seen {}
  while {$net ne "NULL"} {
    lassign [next_scan_input $net] load buffered
    if {$load eq "NULL"} {
      break
    }
    set inst [$load getInst]
    if {[dict exists $seen [$inst getName]]} {
      utl::error FLW 60 "scan chain $chain loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    if {$buffered && [llength $segment]} {
      lappend segments $segment
      set segment {}
    }
    lappend segment $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $segment]} {
    lappend segments $segment
  }
  return $segments
}

# links between two leaves, inside the segments
proc leaf_changes {segments} {
  set changes 0
  foreach segment $segments {
    set previous ""
    foreach inst $segment {
      set leaf [clock_leaf $inst]
      if {$previous ne "" && $leaf ne $previous} {
        incr changes
      }
      set previous $leaf
    }
  }
  return $changes
}

set before 0
set after 0
set moved 0
for {set chain 0} {$chain < 16} {incr chain} {
  set segments [chain_segments $block $chain]
  incr before [leaf_changes $segments]

  foreach segment $segments {
    if {[llength $segment] < 3} {
      continue
    }
    # Group the flops by leaf, in the order in which the stitch first reaches
    # each leaf. The last flop keeps its place, because its QN goes on to a
    # buffer or to scan_out, so the group of its leaf comes last.
    set last [lindex $segment end]
    set groups {}
    foreach inst [lrange $segment 0 end-1] {
      dict lappend groups [clock_leaf $inst] $inst
    }
    set last_leaf [clock_leaf $last]
    set order {}
    dict for {leaf members} $groups {
      if {$leaf ne $last_leaf} {
        lappend order {*}$members
      }
    }
    if {[dict exists $groups $last_leaf]} {
      lappend order {*}[dict get $groups $last_leaf]
    }
    lappend order $last
    if {$order eq $segment} {
      continue
    }

    # rewire from the net that fed the first flop
    set previous [[[lindex $segment 0] findITerm SI] getNet]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    incr moved
  }
  incr after [leaf_changes [chain_segments $block $chain]]
}
puts "scan reorder: $moved segments reordered, links between clock leaves $before before, $after after"
