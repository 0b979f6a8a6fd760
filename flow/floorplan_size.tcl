# Die size from the synthesized area

set build $::env(SBVH_BUILD)
read_db $::env(SBVH_SYNTH_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set target_utilization 0.62
set aspect [expr {3.0 / 2.0}]
set channel 12.0
set core_margin 2.16
set site_width 0.054
set row_height 0.27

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

# core from the utilization at a 3:2 outline
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set width_by_area [expr {sqrt($core_target * $aspect)}]

# macro row: staging column, eight 256x128 macros, the 256x32 column, five channels
set row_width [expr {5 * $channel}]
foreach {master widths} $macro_widths {
  if {[string match fakeram_256x128 $master]} {
    foreach width $widths { set row_width [expr {$row_width + $width}] }
  } else {
    set row_width [expr {$row_width + [lindex $widths 0]}]
  }
}
set width_by_row [expr {$row_width + $channel}]

# Snap the core to whole site pairs and row pairs, and keep the die, margins included, at 3:2.
set width [expr {max($width_by_area, $width_by_row)}]
set width [expr {ceil($width / (2 * $site_width)) * 2 * $site_width}]
set die_height [expr {($width + 2 * $core_margin) / $aspect}]
set height [expr {round(($die_height - 2 * $core_margin) / (2 * $row_height)) * 2 * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]

set core_lx $core_margin
set core_ux [expr {$core_margin + $width}]
set core_uy [expr {$core_margin + $height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]

# settings for the flow
set out [open $::env(SBVH_RESULTS)/floorplan.mk w]
puts $out "export DIE_AREA = 0 0 [format %.3f $die_ux] [format %.3f $die_uy]"
puts $out "export CORE_AREA = [format %.3f $core_lx] [format %.3f $core_lx] [format %.3f $core_ux] [format %.3f $core_uy]"
close $out

# derivation for the record
set binding [expr {$width_by_row > $width_by_area ? "the macro row" : "the utilization"}]
set note [open $build/floorplan_derivation.txt w]
puts $note "Floorplan derivation for sbvh_builder"
puts $note ""
puts $note [format "Standard cells after synthesis:  %10.1f um2 (%d instances in all)" $cell_area [llength [$block getInsts]]]
puts $note [format "Macros (LEF outlines):           %10.1f um2" $macro_area]
puts $note [format "Core at %.0f%% utilization:       %10.1f um2" [expr {100 * $target_utilization}] $core_target]
puts $note [format "Width for a 3:2 core:            %10.2f um" $width_by_area]
puts $note [format "Macro row with 5 channels of %.0f um: %7.2f um, plus %.0f um of logic at the east end: %.2f um" $channel $row_width $channel $width_by_row]
puts $note "The width is set by $binding."
puts $note [format "Core, snapped to site pairs and row pairs: %.3f x %.3f um (%.1f um2)" $width $height [expr {$width * $height}]]
puts $note [format "Die with a %.2f um margin: %.3f x %.3f um" $core_margin $die_ux $die_uy]
puts $note [format "Starting utilization (cells and macros over the core): %.1f%%" [expr {100 * $utilization}]]
puts $note ""
puts $note "The scan swap replaces each DFFHQNx* (1.08 um wide) with SDFHx* (1.35 um), so the flop area"
puts $note "grows by a quarter after this estimate; taps, the clock tree and repair come on top as well."
close $note

puts "floorplan: core [format %.3f $width] x [format %.3f $height] um, utilization [format %.1f [expr {100 * $utilization}]]%, set by $binding"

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
