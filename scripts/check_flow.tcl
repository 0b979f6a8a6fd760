#!/usr/bin/env tclsh
# Flow check

proc usage {} {
  puts stderr "usage: check_flow.tcl -reports DIR -logs DIR -pending FILE \[-design NAME\] \[-message ID\]..."
  exit 2
}

set reports ""
set logs ""
set pending_file ""
set design sbvh_builder
set extra_messages {}
foreach {option value} $argv {
  switch -- $option {
    -reports { set reports $value }
    -logs { set logs $value }
    -pending { set pending_file $value }
    -design { set design $value }
    -message { lappend extra_messages $value }
    default { usage }
  }
}
if {$reports eq "" || $logs eq "" || $pending_file eq ""} {
  usage
}

# read the pending rows
set rows {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    regexp {^(\S+)\s*(.*)$} $line -> key reason
    lappend rows [list $key $reason]
  }
  close $handle
}
set used_rows {}

# A failing item is listed by the check's own key (no colon), or by the row of
# the sign-off check that it stands for: NAME:CHECK, or NAME:CHECK:ITEM with the
# item's name.
proc listed_by {own_key signoff_checks item} {
  global rows design used_rows
  foreach row $rows {
    set key [lindex $row 0]
    if {$key eq $own_key} {
      dict set used_rows $key 1
      return $key
    }
    set parts [split $key :]
    if {[llength $parts] < 2 || ![string match [lindex $parts 0] $design]} {
      continue
    }
    if {[lindex $parts 1] ni $signoff_checks} {
      continue
    }
    if {[llength $parts] == 2 || [string match [join [lrange $parts 2 end] :] $item]} {
      return $key
    }
  }
  return ""
}

set failed 0
set own_keys {}

# Print one check: every failing item, with the pending row that lists it.
proc judge {name own_key signoff_checks items summary} {
  global failed own_keys
  lappend own_keys $own_key
  set open {}
  set listed {}
  foreach item $items {
    set row [listed_by $own_key $signoff_checks [lindex $item 0]]
    if {$row eq ""} {
      lappend open $item
    } else {
      lappend listed [list {*}$item $row]
    }
  }
  if {[llength $open]} {
    set verdict FAIL
    incr failed
  } elseif {[llength $listed]} {
    set verdict PENDING
  } else {
    set verdict ok
  }
  puts [format "%-8s %-14s %s" $verdict $name $summary]
  foreach item [lrange $open 0 9] {
    puts "           [lindex $item 1]"
  }
  if {[llength $open] > 10} {
    puts "           ... and [expr {[llength $open] - 10}] more"
  }
  foreach item [lrange $listed 0 4] {
    puts "           [lindex $item 1] (listed: [lindex $item 2])"
  }
}

# A check whose report is missing can't run, and fails.
proc missing {name what} {
  global failed
  incr failed
  puts [format "%-8s %-14s %s" FAIL $name "can't run: no $what"]
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

puts "flow check of $design: reports in $reports"

# facts written by the final report
set facts_file [file join $reports 6_final_checks.txt]
set facts {}
if {[file exists $facts_file]} {
  foreach line [split [read_file $facts_file] "\n"] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend facts $line
    }
  }
}
# Names may hold brackets and backslashes, so each line is split at its spaces.
proc facts_of {kind} {
  global facts
  set lines {}
  foreach line [lsearch -all -inline -glob $facts "$kind *"] {
    lappend lines [split $line " "]
  }
  return $lines
}

# slack in functional mode at both corners, and hold in scan shift
set slacks [facts_of slack]
if {![llength $slacks]} {
  missing slack "slack in $facts_file"
} else {
  set items {}
  set worst {}
  foreach line $slacks {
    lassign $line - item wns tns
    if {$wns < 0} {
      lappend items [list $item [format "%s: WNS %.1f ps, TNS %.1f ps" $item $wns $tns]]
    }
    lappend worst [format "%s %.1f" $item $wns]
  }
  judge slack flow_slack {slack} $items "WNS in ps: [join $worst {, }]"
}

# router violations: the report of the last ECO that routed again, else the router's
set drc_files {}
foreach name {5_4_eco_drc.rpt 5_route_drc.rpt} {
  if {[file exists [file join $reports $name]]} {
    lappend drc_files [file join $reports $name]
  }
}
if {![llength $drc_files]} {
  missing router_drc "violation report of the router in $reports"
} else {
  set drc_file [lindex [lsort -command {apply {{a b} {expr {[file mtime $b] - [file mtime $a]}}}} $drc_files] 0]
  set items {}
  set kind ""
  foreach line [split [read_file $drc_file] "\n"] {
    if {[regexp {^violation type:\s*(.*)$} $line -> kind]} {
      continue
    }
    if {$kind ne "" && [regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
      set item [string map {" " _} "$kind/$layer"]
      lappend items [list $item "$kind on $layer at $box"]
      set kind ""
    }
  }
  judge router_drc flow_router_drc {routing} $items "[llength $items] violations in [file tail $drc_file]"
}

# unrouted signal nets
if {![llength [facts_of "nets routed"]]} {
  missing unrouted "net count in $facts_file"
} else {
  set items {}
  foreach line [facts_of "net unrouted"] {
    lassign $line - - net pins
    lappend items [list $net "$net ($pins pins) has no wire"]
  }
  judge unrouted flow_unrouted {routing} $items \
    "[llength $items] signal nets without wires, [lindex [lindex [facts_of "nets routed"] 0] 2] routed"
}

# endpoints without a timing check
if {![llength [facts_of "endpoints checked"]]} {
  missing unconstrained "endpoint list in $facts_file"
} else {
  set items {}
  foreach line [facts_of "endpoint unconstrained"] {
    set pin [lindex $line 2]
    lappend items [list $pin "$pin has no timing check"]
  }
  set counts {}
  foreach kind {excepted bounded unread_input} {
    lappend counts "[llength [facts_of "endpoint $kind"]] [string map {_ " "} $kind]"
  }
  judge unconstrained flow_unconstrained {constrained} $items \
    "[llength $items] unconstrained endpoints ([join $counts {, }] set aside)"
}

# Constraints that match nothing: the timer's warnings for names that it can't
# find and for commands left with an empty list, in every stage's log.
set log_files [lsort [glob -nocomplain -directory $logs *.log]]
if {![llength $log_files]} {
  missing constraints "stage logs in $logs"
} else {
  set patterns {{\[WARNING STA-[0-9]+\] .* not found} {\[WARNING STA-047[0-9]\]}}
  foreach id $extra_messages {
    lappend patterns "\\\[WARNING $id\\\]"
  }
  set seen {}
  foreach path $log_files {
    foreach line [split [read_file $path] "\n"] {
      foreach pattern $patterns {
        if {[regexp -- $pattern $line]} {
          dict lappend seen [string trim $line] [file tail $path]
          break
        }
      }
    }
  }
  set items {}
  dict for {line where} $seen {
    regexp {'([^']+)'} $line -> object
    if {![info exists object]} {
      set object $line
    }
    lappend items [list $object "$line ([join [lsort -unique $where] {, }])"]
    unset object
  }
  judge constraints flow_constraints {sdc exceptions} $items \
    "[llength $items] warnings of names or lists that match nothing in [llength $log_files] logs"
}

# macros: placed and fixed, R0 or MY, inside the core, on the grid, apart
set units [facts_of units]
set core [facts_of core]
if {![llength $units] || ![llength $core]} {
  missing macros "macro list in $facts_file"
} else {
  lassign [lindex $units 0] - dbu grid
  lassign [lindex $core 0] - core_lx core_ly core_ux core_uy
  set macros [facts_of macro]
  set items {}
  foreach line $macros {
    lassign $line - name master orient status lx ly ux uy
    set faults {}
    if {$status ni {FIRM FIXED LOCKED COVER}} {
      lappend faults "status $status"
    }
    if {$orient ni {R0 MY}} {
      lappend faults "orientation $orient"
    }
    if {$lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy} {
      lappend faults "outside the core"
    }
    if {$lx % $grid || $ly % $grid} {
      lappend faults "off the manufacturing grid"
    }
    foreach other $macros {
      lassign $other - other_name - - - olx oly oux ouy
      if {$other_name ne $name && $lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
        lappend faults "overlaps $other_name"
      }
    }
    if {[llength $faults]} {
      lappend items [list $name "$name ($master): [join $faults {, }]"]
    }
  }
  set macro_count [llength $macros]
  judge macros flow_macros {macros} $items "$macro_count macros, [llength $items] illegal"
  set placement [lindex [lindex [facts_of placement] 0] 1]
  set items {}
  if {$placement ne "legal"} {
    lappend items [list placement "check_placement: [expr {$placement eq "" ? "not run" : $placement}], see 6_final_placement.rpt"]
  }
  judge placement flow_placement {placement macros} $items "placement [expr {$placement eq "" ? "not checked" : $placement}]"
}

# supply pins on their nets, and each supply net in one piece
set grids [facts_of grid]
if {![llength $grids]} {
  missing supply "grid state in $facts_file"
} else {
  set items {}
  foreach line [concat [facts_of "supply unconnected"] [facts_of "supply wrong_net"]] {
    lappend items [list [lindex $line 2] [string trim "[lindex $line 2]: [string map {_ " "} [lindex $line 1]] [lrange $line 3 end]"]]
  }
  foreach line $grids {
    lassign $line - state net
    if {$state ne "connected"} {
      lappend items [list $net "$net: not in one piece, see 6_final_grid_$net.rpt"]
    }
  }
  set nets {}
  foreach line $grids {
    lappend nets "[lindex $line 2] [lindex $line 1]"
  }
  judge supply flow_supply {grid} $items "[llength $items] faults; [join $nets {, }]"
}

# A project row under which nothing fails must go.
foreach row $rows {
  set key [lindex $row 0]
  if {$key in $own_keys && ![dict exists $used_rows $key]} {
    puts [format "%-8s %-14s %s" FAIL pending "row $key lists nothing that fails; remove it"]
    incr failed
  }
}

if {$failed} {
  puts "flow check: $failed checks failed"
  exit 1
}
puts "flow check: passed"
