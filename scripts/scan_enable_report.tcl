# Scan enable timing report of the final layout

proc fail {message} {
  puts "SCAN ENABLE REPORT FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file exists $path]} {
    fail "cannot read $path"
  }
}

proc environment {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# Read the layout: LAYOUT_DEF with the LEF files in LAYOUT_LEFS, or else the database LAYOUT_DB.
if {[info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) ne ""} {
  set layout $::env(LAYOUT_DEF)
  need_file $layout
  foreach lef [environment LAYOUT_LEFS] {
    need_file $lef
    read_lef $lef
  }
  read_def $layout
} else {
  set layout [environment LAYOUT_DB]
  need_file $layout
  read_db $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$layout holds no design"
}
set port_term [$block findBTerm scan_en]
if {$port_term eq "NULL" || [$port_term getNet] eq "NULL"} {
  fail "$layout has no connected port scan_en"
}
puts "scan enable report: $layout"

# libraries of the corner: every threshold flavour and the macros
set corner [environment LAYOUT_CORNER slow]
switch $corner {
  slow { set tag SS }
  fast { set tag FF }
  default { fail "unknown corner $corner" }
}
set library_dir [environment FLOW_HOME]/platforms/asap7/lib/NLDM
# Take one file per cell family and flavour, since the kit has a later second issue of some.
set libraries {}
set families {}
foreach library [lsort [glob -nocomplain $library_dir/asap7sc7p5t_*_{L,SL,R}VT_${tag}_nldm_2*.lib*]] {
  regexp {asap7sc7p5t_([A-Z]+_[A-Z]+VT)_} [file tail $library] -> family
  if {$family ni $families} {
    lappend families $family
    lappend libraries $library
  }
}
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macro_masters] {
  lappend libraries $library_dir/$macro.lib
}
if {[llength $libraries] < 15} {
  fail "found only [llength $libraries] Liberty files of corner $corner in $library_dir"
}
foreach library $libraries {
  need_file $library
  read_liberty $library
}

# parasitics, then the shift constraints against the built tree
set parasitics [environment LAYOUT_SPEF]
need_file $parasitics
read_spef $parasitics
puts "scan enable report: parasitics from $parasitics"

set constraints [environment LAYOUT_SDC]
need_file $constraints

# Constraints that the flow wrote name the slow libraries in their driving cells, so
# other corners read a copy whose driving cells are found by cell name alone.
set source [open $constraints]
set text [read $source]
close $source
if {$corner ne "slow" && [regsub -all -- {-library\s+\S+\s+} $text "" text]} {
  set work [environment LAYOUT_WORK]
  file mkdir $work
  set constraints $work/scan_enable_$corner.sdc
  set copy [open $constraints w]
  puts -nonewline $copy $text
  close $copy
}
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
puts "scan enable report: constraints from $constraints"

# Read the wires again, because the timer keeps the net models that it built
# before the constraints' set_load, and those would time the output ports wrongly.
read_spef $parasitics

set clock [lindex [all_clocks] 0]
if {$clock eq ""} {
  fail "$constraints defines no clock"
}
puts [format "scan enable report: %s at %s, period %.0f ps" \
  [get_name $clock] $corner [get_property $clock period]]

# Walk the scan_en tree through its buffers and inverters.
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

proc sink_kind {master pin} {
  if {$pin eq "SE" && [string match SDF* $master]} {
    return "flop SE"
  }
  if {$pin eq "SE" && [string match ICG* $master]} {
    return "clock gate SE"
  }
  return other
}

set repeater_masters {}
set repeater_levels {}
set inverting 0
set sinks {}
set todo [list [list [$port_term getNet] 0 0]]
while {[llength $todo]} {
  set todo [lassign $todo item]
  lassign $item net level inversions
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      dict incr repeater_masters [$master getName]
      dict incr repeater_levels [expr {$level + 1}]
      set flips [expr {$inversions + [string match INV* [$master getName]]}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend todo [list [$out getNet] [expr {$level + 1}] $flips]
        }
      }
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set name [string map {\\ {}} [$inst getName]]/$pin
    lappend sinks [list $name [sink_kind [$master getName] $pin] $level]
    incr inverting [expr {$inversions % 2}]
  }
}
if {[llength $sinks] == 0} {
  fail "scan_en reaches no pin beyond its buffers and inverters"
}

# sinks by kind and by depth
set kinds [dict create "flop SE" 0 "clock gate SE" 0 other 0]
set depths {}
foreach sink $sinks {
  dict incr kinds [lindex $sink 1]
  dict incr depths [lindex $sink 2]
}
puts [format "scan enable report: %d sinks, %d flop SE, %d clock gate SE, %d other" \
  [llength $sinks] [dict get $kinds "flop SE"] [dict get $kinds "clock gate SE"] [dict get $kinds other]]
foreach sink [lrange [lsearch -all -inline -index 1 $sinks other] 0 9] {
  puts "scan enable report: other sink [lindex $sink 0]"
}
foreach {level count} [lsort -integer -stride 2 $depths] {
  puts [format "scan enable report:   %5d sinks behind %d buffers or inverters" $count $level]
}
puts "scan enable report: $inverting sinks behind an odd number of inverters"

# buffers and inverters of the tree
set repeater_count [tcl::mathop::+ 0 {*}[dict values $repeater_masters]]
puts "scan enable report: $repeater_count buffers and inverters in the tree, [dict size $repeater_levels] levels"
foreach {master count} [lsort -stride 2 $repeater_masters] {
  puts [format "scan enable report:   %-24s %5d" $master $count]
}
foreach {level count} [lsort -integer -stride 2 $repeater_levels] {
  puts [format "scan enable report:   %5d at level %d" $count $level]
}

# Print a path end as its slack, endpoint and points.
proc path_lines {label path} {
  set endpoint [get_property $path endpoint]
  set cell [get_cells -of_objects $endpoint]
  set master [get_property $cell ref_name]
  set kind [sink_kind $master [get_property $endpoint lib_pin_name]]
  puts [format "scan enable report: %s %.1f ps at %s (%s), arrival %.1f ps, required %.1f ps" \
    $label [get_property $path slack] [get_full_name $endpoint] $kind \
    [get_property $path arrival] [get_property $path required]]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set where port
    if {[string first / $name] >= 0} {
      set where [get_property [get_cells -of_objects $pin] ref_name]
    }
    puts [format "scan enable report:   %9.1f  %s (%s)" [get_property $point arrival] $name $where]
  }
}

# worst setup and hold from scan_en, with the whole mode beside them
set port [get_ports scan_en]
foreach side {max min} label {setup hold} {
  set paths [find_timing_paths -from $port -path_delay $side -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $label path starts at scan_en"
  }
  path_lines "scan_en $label slack" [lindex $paths 0]
  report_checks -from $port -path_delay $side -digits 1

  set whole [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  if {$whole eq ""} {
    fail "no $label path in the mode"
  }
  puts [format "scan enable report: mode %s slack %.1f ps, %s to %s" $label [get_property $whole slack] \
    [get_full_name [get_property $whole startpoint]] [get_full_name [get_property $whole endpoint]]]
}

# worst slack of each kind of sink
foreach kind {"flop SE" "clock gate SE" other} {
  set pins [lmap sink [lsearch -all -inline -index 1 $sinks $kind] { lindex $sink 0 }]
  if {[llength $pins] == 0} {
    continue
  }
  set line [format "scan enable report: %s, %d sinks, worst" $kind [llength $pins]]
  foreach side {max min} label {setup hold} {
    set worst ""
    foreach name $pins {
      set value [get_property [get_pins $name] slack_$side]
      if {$value ne "" && abs($value) < 1e6 && ($worst eq "" || $value < [lindex $worst 0])} {
        set worst [list $value $name]
      }
    }
    if {$worst eq ""} {
      append line " $label: not timed"
    } else {
      append line [format " %s %.1f ps (%s)" $label {*}$worst]
    }
  }
  puts $line
}

# Time the tree without derates, so that the arrivals are its nominal insertion delay at this corner.
unset_timing_derate

# Take each sink's later edge, counted from the input delay at the port, so that
# the tester's driving cell is part of the tree's delay.
set start_rise [get_property $port arrival_max_rise]
set start_fall [get_property $port arrival_max_fall]
set delays {}
set untimed 0
foreach sink $sinks {
  set pin [get_pins [lindex $sink 0]]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq "" || abs($rise) > 1e6 || abs($fall) > 1e6} {
    incr untimed
    continue
  }
  lappend delays [list [expr {max($rise - $start_rise, $fall - $start_fall)}] [lindex $sink 0]]
}
if {[llength $delays] == 0} {
  fail "no scan_en sink has an arrival"
}
set ranked [lsort -real -index 0 $delays]
set earliest [lindex $ranked 0 0]
set latest [lindex $ranked end 0]
set mean [expr {[tcl::mathop::+ 0.0 {*}[lmap delay $delays { lindex $delay 0 }]] / [llength $delays]}]
puts [format "scan enable report: insertion delay %.1f ps min, %.1f ps max, %.1f ps spread, %.1f ps mean, %d sinks without an arrival" \
  $earliest $latest [expr {$latest - $earliest}] $mean $untimed]
puts "scan enable report: earliest [lindex $ranked 0 1], latest [lindex $ranked end 1]"
puts "scan enable report: $corner corner done"
