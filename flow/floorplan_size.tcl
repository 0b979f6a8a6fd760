# Utilization of the frozen outline

set build $::env(SBVH_BUILD)
read_db $::env(SBVH_SYNTH_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set target_utilization 0.62
set channel 12.0

# sum cell and macro area by master
set cell_area 0.0
set macro_area 0.0
set macro_widths {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict lappend macro_widths [$master getName] [expr {double([$master getWidth]) / $dbu}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# frozen core, from flow/config.mk
lassign $::env(SBVH_CORE_AREA) core_lx core_ly core_ux core_uy
set width [expr {$core_ux - $core_lx}]
set height [expr {$core_uy - $core_ly}]
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]

# macro row: staging column, eight 256x128 macros, the 256x32 column, five channels
set row_width [expr {5 * $channel}]
foreach {master widths} $macro_widths {
  if {[string match fakeram_256x128 $master]} {
    foreach width_one $widths { set row_width [expr {$row_width + $width_one}] }
  } else {
    set row_width [expr {$row_width + [lindex $widths 0]}]
  }
}

# derivation for the record
set note [open $build/floorplan_derivation.txt w]
puts $note "Floorplan of sbvh_builder in the outline frozen with the RTL"
puts $note ""
puts $note [format "Standard cells after synthesis:  %10.1f um2 (%d instances in all)" $cell_area [llength [$block getInsts]]]
puts $note [format "Macros (LEF outlines):           %10.1f um2" $macro_area]
puts $note [format "Frozen core: %.3f x %.3f um (%.1f um2), die with a %.2f um margin: %.3f x %.3f um" \
  $width $height [expr {$width * $height}] $core_lx [expr {$core_ux + $core_lx}] [expr {$core_uy + $core_ly}]]
puts $note [format "Core at %.0f%% utilization for this area: %.1f um2" [expr {100 * $target_utilization}] \
  [expr {($cell_area + $macro_area) / $target_utilization}]]
puts $note [format "Macro row with 5 channels of %.0f um: %.2f um, %.2f um short of the core width" $channel $row_width [expr {$width - $row_width}]]
puts $note [format "Starting utilization (cells and macros over the core): %.1f%%" [expr {100 * $utilization}]]
puts $note ""
puts $note "The scan swap replaces each DFFHQNx* (1.08 um wide) with SDFHx* (1.35 um), so the flop area"
puts $note "grows by a quarter after this estimate; taps, the clock tree and repair come on top as well."
close $note

puts "floorplan: frozen core [format %.3f $width] x [format %.3f $height] um, utilization [format %.1f [expr {100 * $utilization}]]%"

# cell count and area by top-level unit
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
  } elseif {[regexp {^(g_[A-Za-z0-9_]+)} $name -> unit]} {
  } else {
    set unit "(top)"
  }
  set master [$inst getMaster]
  if {![dict exists $counts $unit]} {
    dict set counts $unit 0
    dict set areas $unit 0.0
  }
  dict incr counts $unit
  dict set areas $unit [expr {[dict get $areas $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set table [open $build/cell_counts.txt w]
puts $table [format "%-24s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $counts]] {
  puts $table [format "%-24s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
puts $table [format "%-24s %8d %10.1f" total [llength [$block getInsts]] [expr {$cell_area + $macro_area}]]
close $table
