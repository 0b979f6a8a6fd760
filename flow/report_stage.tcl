# Stage figures

# Writes REPORTS_DIR/<stage>_figures.txt for the stage in ::report_stage: slack
# at both corners, cells, area and SLVT share, clock latency and skew at the
# registers, and the spread of the port registers about the mean arrival.
set stage $::report_stage
set report_file $::env(REPORTS_DIR)/${stage}_figures.txt
set report [open $report_file w]
set period [sta::time_sta_ui [[lindex [get_clocks core_clk] 0] period]]
puts $report "$stage figures of $::env(DESIGN_NAME)"
puts $report ""

# slack at both corners
puts $report [format "%-6s %12s %14s %12s %14s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene {slow fast} {
  puts $report [format "%-6s %9.1f ps %11.1f ps %9.1f ps %11.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
puts $report ""

# cell mix, taps and fill left out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $report [format "standard cells: %d, area %.1f um2, SLVT %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
puts $report ""

# Clock latency at the registers, midway between early and late, as the port
# budgets count it. Macros and clock gates are no sinks of the tree.
set latencies {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach scene {slow fast} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set latencies $scene $pin [expr {($early + $late) / 2}]
    }
  }
}
set means {}
puts $report [format "%-6s %10s %10s %10s %10s" corner "mean ps" "min ps" "max ps" "skew ps"]
dict for {scene pins} $latencies {
  set values [dict values $pins]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  dict set means $scene $mean
  puts $report [format "%-6s %10.1f %10.1f %10.1f %10.1f" $scene $mean $low $high [expr {$high - $low}]]
}
puts $report "registers on the tree: [dict size [lindex [dict values $latencies] 0]]"
puts $report ""

# Port registers: those that a synchronous port reaches or that drive one.
set timed_ports {}
foreach port [get_ports -filter "direction == input" {cmd_* res_* m_axi_*}] {
  lappend timed_ports $port
}
set port_pins {}
foreach pin [get_fanout -from $timed_ports -endpoints_only -flat] {
  lappend port_pins $pin
}
foreach pin [get_fanin -to [get_ports -filter "direction == output" {cmd_* res_* m_axi_*}] -startpoints_only -flat] {
  lappend port_pins $pin
}
set port_insts {}
foreach pin $port_pins {
  if {[get_property $pin is_port]} {
    continue
  }
  dict set port_insts [get_full_name [get_cells -of_objects $pin]] 1
}
puts $report [format "%-6s %22s %28s" corner "port registers" "largest offset from mean"]
dict for {scene pins} $latencies {
  set worst 0.0
  set worst_pin ""
  set count 0
  dict for {pin latency} $pins {
    if {![dict exists $port_insts [get_full_name [$pin instance]]]} {
      continue
    }
    incr count
    set offset [expr {abs($latency - [dict get $means $scene])}]
    if {$offset > $worst} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [format "%-6s %22d %22.1f ps  %s" $scene $count $worst $worst_pin]
}
puts $report [format "limit: %.1f ps (5%% of the period)" [expr {0.05 * $period}]]
close $report

puts "stage figures written to $report_file"
puts [exec cat $report_file]
