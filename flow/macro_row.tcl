# Macro row arrangement

# Returns {instance orientation x y} for every macro, in microns, from the
# macros' own sizes, the core and the settings MACRO_CHANNEL and MACRO_ARRANGEMENT.
# Reference macros are told from vertex macros by their module path. The
# channels between facing pin edges are left in ::macro_channels as
# {x_low x_high y_low y_high mouth}, mouth being the side that opens into the
# logic.
proc macro_row_plan {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_lx [expr {double([$core xMin]) / $dbu}]
  set core_ly [expr {double([$core yMin]) / $dbu}]
  set core_uy [expr {double([$core yMax]) / $dbu}]
  set channel $::env(MACRO_CHANNEL)
  set row_site [[lindex [$block getRows] 0] getSite]
  set site [expr {double([$row_site getWidth]) / $dbu}]
  set row_height [expr {double([$row_site getHeight]) / $dbu}]

  set staging {}
  set reference {}
  set vertex {}
  set narrow {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    switch -glob -- [$master getName] {
      fakeram7_64x256 { lappend staging $inst }
      fakeram7_256x32 { lappend narrow $inst }
      fakeram_256x128 {
        if {[string match *ref_buffer* [$inst getName]]} {
          lappend reference $inst
        } else {
          lappend vertex $inst
        }
      }
    }
  }
  set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
  set staging [lsort -command $by_name $staging]
  set reference [lsort -command $by_name $reference]
  set vertex [lsort -command $by_name $vertex]
  set narrow [lsort -command $by_name $narrow]
  foreach {group count} [list $staging 2 $reference 4 $vertex 4 $narrow 2] {
    if {[llength $group] != $count} {
      utl::error FLW 20 "macro row expects 2, 4, 4 and 2 macros, found [llength $staging], [llength $reference], [llength $vertex] and [llength $narrow]"
    }
  }

  # Columns west to east. A column is a list of macros stacked from the south
  # edge; orientations alternate MY, R0 so that pin edges pair across a channel.
  set columns {}
  if {$::env(MACRO_ARRANGEMENT) eq "south_row"} {
    lappend columns [list $staging MY]
    set orient R0
  } else {
    set orient MY
  }
  foreach inst [concat $reference $vertex] {
    lappend columns [list [list $inst] $orient]
    set orient [expr {$orient eq "R0" ? "MY" : "R0"}]
  }
  lappend columns [list $narrow $orient]

  # MACRO_CHANNEL_EXTRA widens channels, counted from the west, as {channel um ...}.
  set extra [expr {[info exists ::env(MACRO_CHANNEL_EXTRA)] ? $::env(MACRO_CHANNEL_EXTRA) : {}}]
  set channel_count 0

  set plan {}
  set ::macro_channels {}
  set x $core_lx
  set east $core_lx
  set previous ""
  set previous_top 0.0
  foreach column $columns {
    lassign $column insts orient
    # Back-to-back columns stand a site apart, which keeps their M4 obstructions
    # at spacing; the macros' widths are no whole number of sites.
    if {$previous eq "MY" && $orient eq "R0"} {
      incr channel_count
      set x [expr {$east + $channel + ([dict exists $extra $channel_count] ? [dict get $extra $channel_count] : 0)}]
    } elseif {$previous ne ""} {
      set x [expr {$east + $site}]
    }
    set x [expr {ceil($x / $site - 1e-6) * $site}]
    set y $core_ly
    set width 0.0
    # Stacked macros stand a row apart, because the router can't reach pins
    # at the seam of two abutting macros.
    foreach inst $insts {
      set master [$inst getMaster]
      if {$y > $core_ly} {
        set y [expr {$y + $row_height}]
      }
      lappend plan [list $inst $orient $x $y]
      set y [expr {$y + double([$master getHeight]) / $dbu}]
      set width [expr {max($width, double([$master getWidth]) / $dbu)}]
    }
    if {$previous eq "MY" && $orient eq "R0"} {
      lappend ::macro_channels [list $east $x $core_ly [expr {max($y, $previous_top)}] north]
    }
    set east [expr {$x + $width}]
    set previous $orient
    set previous_top $y
  }

  # The core is wider than the row. The spare width goes into the channel that
  # MACRO_SPARE_CHANNEL counts from the west, and the columns east of it move
  # east; with 0 it stays east of the row.
  set spare_channel [expr {[info exists ::env(MACRO_SPARE_CHANNEL)] ? $::env(MACRO_SPARE_CHANNEL) : 0}]
  if {$spare_channel > 0 && $spare_channel <= [llength $::macro_channels]} {
    set core_ux [expr {double([[$block getCoreArea] xMax]) / $dbu}]
    set spare [expr {floor(($core_ux - $east) / $site) * $site}]
    set split [lindex $::macro_channels [expr {$spare_channel - 1}] 1]
    set moved {}
    foreach entry $plan {
      lassign $entry inst orient x y
      if {$x >= $split - 1e-6} {
        set x [expr {$x + $spare}]
      }
      lappend moved [list $inst $orient $x $y]
    }
    set plan $moved
    set channels {}
    foreach channel $::macro_channels {
      lassign $channel x_low x_high y_low y_high mouth
      if {$x_low >= $split - 1e-6} {
        set x_low [expr {$x_low + $spare}]
      }
      if {$x_high >= $split - 1e-6} {
        set x_high [expr {$x_high + $spare}]
      }
      lappend channels [list $x_low $x_high $y_low $y_high $mouth]
    }
    set ::macro_channels $channels
  }

  # Second arrangement: the two staging macros side by side in the north-west
  # corner, under the write pins, MY and R0 so that their pins face each other
  # across a channel that opens south into the logic.
  if {$::env(MACRO_ARRANGEMENT) ne "south_row"} {
    set first [lindex $staging 0]
    set second [lindex $staging 1]
    set height [expr {double([[$first getMaster] getHeight]) / $dbu}]
    set y [expr {$core_ly + floor(($core_uy - $height - $core_ly) / $row_height) * $row_height}]
    set east [expr {$core_lx + double([[$first getMaster] getWidth]) / $dbu}]
    set x [expr {round(($east + $channel) / $site) * $site}]
    lappend plan [list $first MY $core_lx $y]
    lappend plan [list $second R0 $x $y]
    lappend ::macro_channels [list $east $x $y $core_uy south]
  }
  return $plan
}

