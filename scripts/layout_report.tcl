# Utilization and clock report of the final layout

proc fail {message} {
  puts "LAYOUT REPORT FAIL: $message"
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
set dbu [$block getDbUnitsPerMicron]
puts "layout report: $layout"

# Count cells and macros over the core, without cells that have no signal pins (taps, fill, decaps).
proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

set cell_area 0.0
set macro_area 0.0
set cells 0
set physical 0
set macros {}
set pin_counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {![dict exists $pin_counts $name]} {
    dict set pin_counts $name [signal_pins $master]
  }
  if {[dict get $pin_counts $name] == 0} {
    incr physical
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $cells == 0} {
  fail "no core area or no cells in $layout"
}
set die [$block getDieArea]
puts [format "layout report: die %.1f x %.1f um, core %.1f x %.1f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "layout report: %d cells (%.0f um2), %d macros (%.0f um2), %d cells without signal pins left out" \
  $cells $cell_area [llength $macros] $macro_area $physical]
puts [format "layout report: utilization %.1f%% (cells and macros over the core)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "layout report: cell density %.1f%% (cells over the core outside the macros)" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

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
foreach macro [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
  lappend libraries $library_dir/$macro.lib
}
if {[llength $libraries] < 15} {
  fail "found only [llength $libraries] Liberty files of corner $corner in $library_dir"
}
foreach library $libraries {
  need_file $library
  read_liberty $library
}

# constraints and parasitics
set constraints [environment LAYOUT_SDC]
need_file $constraints

# The flow writes its constraints against the slow libraries, so other corners read a copy
# whose driving cells are found by cell name alone.
if {$corner ne "slow"} {
  set work [environment LAYOUT_WORK]
  file mkdir $work
  set source [open $constraints]
  set text [read $source]
  close $source
  regsub -all -- {-library\s+\S+\s+} $text "" text
  set constraints $work/constraints_$corner.sdc
  set copy [open $constraints w]
  puts -nonewline $copy $text
  close $copy
}
read_sdc $constraints
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  need_file $::env(LAYOUT_SPEF)
  read_spef $::env(LAYOUT_SPEF)
  puts "layout report: parasitics from $::env(LAYOUT_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "layout report: parasitics estimated from placement, since LAYOUT_SPEF is not set, so every figure is an estimate"
}

set_propagated_clock [all_clocks]

# Worst enable slack of each kind of clock gate, with the constraints' derates and
# uncertainty: the gates of the SRAM wrappers (macro), those that synthesis added
# (register, named clockgate$) and the RTL's own gates in the units (unit).
set gate_slack [dict create macro {} register {} unit {}]
set gate_count [dict create macro 0 register 0 unit 0]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $cell]
  if {[string match *clockgate\$* $name]} {
    set kind register
  } elseif {[string match *.u_sram*.u_clock_gate* $name]} {
    set kind macro
  } else {
    set kind unit
  }
  dict incr gate_count $kind
  set pin [get_pins $name/ENA]
  foreach side {max min} {
    set value [get_property $pin slack_$side]
    if {$value ne "" && abs($value) < 1e6} {
      dict lappend gate_slack $kind [list $side $value $name]
    }
  }
}
foreach kind {unit macro register} {
  set line [format "layout report: %s gates %d, enable" $kind [dict get $gate_count $kind]]
  foreach side {max min} label {setup hold} {
    set values [lsearch -all -inline -index 0 [dict get $gate_slack $kind] $side]
    if {[llength $values] == 0} {
      append line " $label: no timed enable"
      continue
    }
    set worst [lindex [lsort -real -index 1 $values] 0]
    append line [format " %s %.1f ps (%s)" $label [lindex $worst 1] [lindex $worst 2]]
  }
  puts $line
}

# Time the tree without derates, so that the figures are the nominal insertion delay at this corner.
unset_timing_derate
set clock [lindex [all_clocks] 0]
if {$clock eq ""} {
  fail "$constraints defines no clock"
}
set clock_name [get_name $clock]
set period [get_property $clock period]

# clock arrival at every register
set macro_names [lmap inst $macros {$inst getName}]
set arrival {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_name [get_cells -of_objects $pin]] in $macro_names} {
    continue
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e6} {
    incr unclocked
    continue
  }
  dict set arrival [get_full_name $pin] $value
}
if {[dict size $arrival] == 0} {
  fail "no register has a clock arrival"
}

proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

lassign [summary [dict values $arrival]] earliest mean latest
puts [format "layout report: %s at %s, period %.0f ps, %d registers, %d without a clock arrival" \
  $clock_name $corner $period [dict size $arrival] $unclocked]
puts [format "layout report: insertion delay %.1f ps min, %.1f ps mean, %.1f ps max" $earliest $mean $latest]
puts [format "layout report: register skew %.1f ps (%.1f%% of the period)" \
  [expr {$latest - $earliest}] [expr {100.0 * ($latest - $earliest) / $period}]]

# macro clock pins, which take an earlier tap on purpose
set macro_arrival {}
set macro_lines {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {$value ne "" && abs($value) < 1e6} {
        lappend macro_arrival $value
        lappend macro_lines [format "layout report: macro %-45s clock pin at %6.1f ps" [$inst getName] $value]
      }
    }
  }
}
if {[llength $macros] > 0} {
  if {[llength $macro_arrival] == 0} {
    fail "no macro clock pin has a clock arrival"
  }
  lassign [summary $macro_arrival] macro_earliest macro_mean macro_latest
  puts [format "layout report: %d macro clock pins at %.1f to %.1f ps, mean %+.1f ps from the register mean" \
    [llength $macro_arrival] $macro_earliest $macro_latest [expr {$macro_mean - $mean}]]
  puts [join $macro_lines "\n"]
}

# registers on port paths against the mean arrival
proc register_clock_pin {pin} {
  global arrival
  set inst [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -of_objects $inst] {
    set name [get_full_name $clock_pin]
    if {[dict exists $arrival $name]} {
      return $name
    }
  }
  return ""
}

# Clock, reset and scan ports have no budget from the clock, so their registers are left out.
set skipped {core_clk rst_n por_n scan_en scan_in scan_out}
set port_registers {}
foreach port [all_inputs] {
  if {[regsub {\[.*} [get_name $port] ""] in $skipped} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set clock_pin [register_clock_pin $pin]
    if {$clock_pin ne ""} {
      dict set port_registers $clock_pin input
    }
  }
}
foreach port [all_outputs] {
  if {[regsub {\[.*} [get_name $port] ""] in $skipped} {
    continue
  }
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    set clock_pin [register_clock_pin $pin]
    if {$clock_pin ne ""} {
      dict set port_registers $clock_pin output
    }
  }
}
if {[dict size $port_registers] == 0} {
  fail "found no register on a port path"
}

set deviations {}
foreach {pin side} $port_registers {
  lappend deviations [list $pin $side [expr {[dict get $arrival $pin] - $mean}]]
}
set deviations [lsort -real -index 2 $deviations]
set inputs [llength [lsearch -all -index 1 $deviations input]]
set outputs [llength [lsearch -all -index 1 $deviations output]]
lassign [lindex $deviations 0] early_pin early_side early_value
lassign [lindex $deviations end] late_pin late_side late_value
set widest [expr {max(abs($early_value), abs($late_value))}]
puts [format "layout report: %d port registers (%d on inputs, %d on outputs), %+.1f to %+.1f ps from the mean" \
  [llength $deviations] $inputs $outputs $early_value $late_value]
puts [format "layout report: widest port register offset %.1f ps (%.1f%% of the period)" \
  $widest [expr {100.0 * $widest / $period}]]
puts [format "layout report: earliest %s (%s), latest %s (%s)" $early_pin $early_side $late_pin $late_side]

# Report the slack into the handshake registers of the command and result
# ports, whose next state ECO 1 changed, so that layouts before and after it
# compare on the touched paths.
foreach register {u_cmd_if.cmd_ready u_res_if.res_valid} {
  set pins [get_pins -quiet "${register}\$_*/D"]
  if {[llength $pins] != 1} {
    fail "found [llength $pins] D pins of $register"
  }
  set setup [get_property $pins slack_max]
  set hold [get_property $pins slack_min]
  puts [format "layout report: %s/D setup slack %.1f ps, hold slack %.1f ps" $register $setup $hold]
}

# skew between registers joined by a path, as the timer reports it
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
puts "layout report: $corner corner done"
