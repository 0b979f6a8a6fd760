# Placed timing and cell mix

set report_file $::env(REPORTS_DIR)/place_timing.txt
set report [open $report_file w]

# setup at the slow corner, func mode
set wns [sta::worst_slack -max -scene slow]
set tns [sta::total_negative_slack -max -scene slow]
set hold [sta::worst_slack -min -scene fast]
puts $report [format "setup WNS at slow: %.1f ps" $wns]
puts $report [format "setup TNS at slow: %.1f ps" $tns]
puts $report [format "hold WNS at fast (before the clock tree): %.1f ps" $hold]
puts $report ""

# worst 20 paths, one a line
set rows {}
foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 20 -sort_by_slack] {
  lappend rows [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report [format "%8s  %-60s %s" slack startpoint endpoint]
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
  puts $report [format "%8.1f  %-60s %s" {*}$row]
}
puts $report ""

# cell mix
set block [ord::get_db_block]
set cells 0
set slvt 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[string match SDFH* $master]} {
    incr scan
  }
}
puts $report [format "standard cells: %d, SLVT %d (%.1f%%), scan flops %d" $cells $slvt [expr {100.0 * $slvt / $cells}] $scan]

# depth and fanout of the scan_en tree
set level [list [$block findNet scan_en]]
set depth 0
set widest 0
while {[llength $level]} {
  set next {}
  foreach net $level {
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock] && [llength [$inst getITerms]] <= 4
            && [[$iterm getMTerm] getName] eq "A"} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
  }
  if {[llength $next]} {
    incr depth
  }
  set level $next
}
puts $report "scan_en tree: $depth levels of buffers, widest net $widest pins"
close $report

puts "placed timing written to $report_file"
report_checks -path_delay max -scene slow -group_path_count 5 > $::env(REPORTS_DIR)/place_paths.txt
