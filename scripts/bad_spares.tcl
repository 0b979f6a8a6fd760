# Layout with the spare cells of one quarter removed

proc stop {message} {
  puts "bad input: $message"
  exit 1
}

foreach name {SPARE_DB SPARE_BAD_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![file readable $::env(SPARE_DB)]} {
  stop "cannot read $::env(SPARE_DB)"
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(SPARE_DB) holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# north-east quarter of the core
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Find each group's cells and centre
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    lappend member($group) $inst
    lappend centres_x($group) [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend centres_y($group) [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set groups [lsort -dictionary [array names member]]
if {![llength $groups]} {
  stop "no spare groups in $::env(SPARE_DB)"
}

# Remove every group whose centre lies in the quarter, and the nets left
# without a terminal. dont_touch is cleared first, because the database
# refuses to destroy a cell or disconnect a net that holds it.
set removed {}
set cells 0
foreach group $groups {
  set x [expr {[tcl::mathop::+ {*}$centres_x($group)] / [llength $centres_x($group)]}]
  set y [expr {[tcl::mathop::+ {*}$centres_y($group)] / [llength $centres_y($group)]}]
  if {$x <= $middle_x || $y <= $middle_y} {
    continue
  }
  set nets {}
  foreach inst $member($group) {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch] && $net ni $nets} {
        $net setDoNotTouch 0
        lappend nets $net
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr cells
  }
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } else {
      $net setDoNotTouch 1
    }
  }
  lappend removed $group
}
if {![llength $removed]} {
  stop "no spare group has its centre in the north-east quarter"
}
puts [format "bad input: removed %d of %d groups (%d cells) north-east of (%.1f, %.1f) um: %s" \
  [llength $removed] [llength $groups] $cells \
  [expr {double($middle_x) / $dbu}] [expr {double($middle_y) / $dbu}] [join $removed " "]]

file mkdir [file dirname $::env(SPARE_BAD_DB)]
write_db $::env(SPARE_BAD_DB)
puts "bad input: $::env(SPARE_BAD_DB)"
