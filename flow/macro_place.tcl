# Macro placement

source $::env(SBVH_ROOT)/flow/macro_row.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set mouth $::env(MACRO_MOUTH)

# place and fix every macro
set plan [macro_row_plan]
foreach entry $plan {
  lassign $entry inst orient x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-50s %-3s at %8.3f %8.3f" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# halos, which keep cells off the macro edges
foreach entry $plan {
  set inst [lindex $entry 0]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Soft blockages fill each channel and its mouth, because the placer would else
# pack the channels with logic and the routes from the pins would overflow there.
set channel_width $::env(MACRO_CHANNEL)
foreach channel $::macro_channels {
  lassign $channel x_low x_high y_low y_high opening
  if {$opening eq "north"} {
    set y_high [expr {$y_high + $mouth}]
  } else {
    set y_low [expr {$y_low - $mouth}]
  }
  # A channel that takes the spare width holds logic, and only a strip of a
  # channel's width in front of each pin edge is kept clear.
  if {$x_high - $x_low > 3 * $channel_width} {
    set strips [list [list $x_low [expr {$x_low + $channel_width}]] [list [expr {$x_high - $channel_width}] $x_high]]
  } else {
    set strips [list [list $x_low $x_high]]
  }
  foreach strip $strips {
    lassign $strip strip_low strip_high
    set blockage [odb::dbBlockage_create $block \
      [expr {round($strip_low * $dbu)}] [expr {round($y_low * $dbu)}] \
      [expr {round($strip_high * $dbu)}] [expr {round($y_high * $dbu)}]]
    $blockage setSoft
  }
  puts [format "channel %8.3f to %8.3f, blocked softly from %8.3f to %8.3f in %d strips" $x_low $x_high $y_low $y_high [llength $strips]]
}
