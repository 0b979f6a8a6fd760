# Spare cell groups

# Every group holds one set of gates and flops for a metal-only fix. The groups
# stand on a staggered lattice over the standard-cell area, whose Manhattan
# covering radius is its pitch, and a group is added wherever a row point is
# still further than SPARE_RADIUS from every group (the macro channels). Inputs are
# tied low through one tie cell a group, outputs are left open, and the flops
# take core_clk, so that the tree builder balances them with the registers.
# The flops are scan flops on no chain, with SE on scan_en and SI tied low, so
# that a fix which uses one can also splice it into a chain in metal. This runs
# before the scan_en tree is built, which then takes their SE pins.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {round($::env(SPARE_RADIUS) * $dbu)}]
set sample_step [expr {round(2.0 * $dbu)}]
set pitch [expr {$radius - $sample_step}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# group contents, as {kind master count}
set group_cells {
  inv   INVx2_ASAP7_75t_L     2
  and   AND2x2_ASAP7_75t_L    2
  nand  NAND2x1_ASAP7_75t_L   1
  nor   NOR2x1_ASAP7_75t_L    1
  ao    AO22x1_ASAP7_75t_L    1
  aoi   AOI22x1_ASAP7_75t_L   1
  buf   BUFx8_ASAP7_75t_L     1
  flop  SDFHx1_ASAP7_75t_L    2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
foreach {kind name count} $group_cells {
  if {[$db findMaster $name] eq "NULL"} {
    utl::error FLW 40 "spare cells: no master $name"
  }
}

# macro boxes with their halos
set ::spare_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc in_macro {x y} {
  foreach box $::spare_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Sample the rows every 2 um along and across, outside the macros.
set ::spare_points {}
set last_y ""
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$last_y ne "" && $y != $last_y && $y - $last_y < $sample_step} {
    continue
  }
  set last_y $y
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $sample_step} {
    if {![in_macro $x $y]} {
      lappend ::spare_points [list $x $y]
    }
  }
}
if {![llength $::spare_points]} {
  utl::error FLW 41 "spare cells: no row points outside the macros"
}

proc distance_to_groups {x y} {
  set best 1e12
  foreach group $::spare_groups {
    lassign $group gx gy
    set d [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$d < $best} {
      set best $d
    }
  }
  return $best
}

proc nearest_point {x y} {
  set best ""
  set best_d 1e12
  foreach point $::spare_points {
    lassign $point px py
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$d < $best_d} {
      set best_d $d
      set best $point
    }
  }
  return [list $best $best_d]
}

# Lay the lattice over the core, edge to edge, each site moved to the nearest
# row point. Its spacings are the pitch or just under, so that the core's
# edges fall on lattice rows and columns.
set core [$block getCoreArea]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set columns [expr {int(ceil(double([$core dx]) / (2 * $pitch)))}]
set step_y [expr {double([$core dy]) / $rows}]
set step_x [expr {double([$core dx]) / $columns}]
set ::spare_groups {}
set lattice 0
for {set j 0} {$j <= $rows} {incr j} {
  set y [expr {round([$core yMin] + $j * $step_y)}]
  for {set i 0} {$i <= $columns} {incr i} {
    set x [expr {round([$core xMin] + ($i + ($j % 2) / 2.0) * $step_x)}]
    if {$x > [$core xMax]} {
      continue
    }
    lassign [nearest_point $x $y] point d
    if {$d <= $pitch / 2} {
      lappend ::spare_groups $point
      incr lattice
    }
  }
}

# Add a group for each row point still out of reach, south to north. The
# group goes half a radius north-east of the point, at the nearest row point,
# so that it also covers the rest of a channel's width and depth.
set filled 0
foreach point [lsort -integer -index 1 $::spare_points] {
  lassign $point x y
  if {[distance_to_groups $x $y] <= $radius} {
    continue
  }
  lassign [nearest_point [expr {$x + $radius / 2}] [expr {$y + $radius / 2}]] site
  lassign $site sx sy
  if {abs($sx - $x) + abs($sy - $y) > $radius} {
    set site $point
  }
  lappend ::spare_groups $site
  incr filled
}

# Create each group's cells around its site, with its tie cell.
proc add_cell {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set clock_net [[$block findBTerm core_clk] getNet]

# Take scan_en behind its port buffer, where the scan_en tree starts.
set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match *buffer* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    set scan_enable_net [[$inst findITerm Y] getNet]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach group [lsort -command {apply {{a b} {
    set dy [expr {[lindex $a 1] - [lindex $b 1]}]
    expr {$dy != 0 ? $dy : [lindex $a 0] - [lindex $b 0]}}}} $::spare_groups] {
  lassign $group x y
  set prefix [format "spare_g%02d" $index]
  set tie [add_cell $block $tie_master ${prefix}_tie $x $y]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1
  set slot 1
  foreach {kind name count} $group_cells {
    set master [$db findMaster $name]
    for {set n 0} {$n < $count} {incr n} {
      set cx [expr {$x + ($slot % 3 - 1) * round(1.5 * $dbu)}]
      set cy [expr {$y + ($slot / 3 - 2) * $row_height}]
      set inst [add_cell $block $master ${prefix}_${kind}$n $cx $cy]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$mterm getName] eq "SE"} {
          $iterm connect $scan_enable_net
        } else {
          $iterm connect $tie_net
        }
      }
      # Flops stay free, because a flop kept from change stops the tree builder.
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      incr slot
    }
  }
  $tie_net setDoNotTouch 1
  incr index
}
global_connect

puts [format "spare cells: %d groups, %d on the lattice of pitch %.1f um and %d added within %.1f um of every one of %d row points" \
  $index $lattice [expr {double($pitch) / $dbu}] $filled [expr {double($radius) / $dbu}] [llength $::spare_points]]
