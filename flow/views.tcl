# Hand-off views of one corner

# One corner a session: with both loaded, the fast model takes the slow
# corner's clock-to-output and hides hold at the next level up.
set corner $::env(SBVH_VIEW_CORNER)
set views $::env(SBVH_VIEWS_DIR)
set top $::env(SBVH_DESIGN)
file mkdir $views

foreach lib $::env(SBVH_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SBVH_FINAL_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc box_microns {box} {
  global micron
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value / $micron}] }
}

# Physical views and the netlist come once, from the slow session.
if {$corner eq "slow"} {
  set abstract $::env(SBVH_VIEW_WORK)/${top}_abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # Obstruct the signal layers over the whole die, and give the grid layers
  # their own straps only, so that the chip's grid can run over the block.
  set die [box_microns [$block getDieArea]]
  set obstructions {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    dict lappend obstructions $layer $die
  }
  set pin_shapes {}
  set grid_shapes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_shapes [[$box getTechLayer] getName],[box_microns $box] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        set layer [[$sbox getTechLayer] getName]
        if {$layer ni {M8 M9}} continue
        set shape [box_microns $sbox]
        if {[dict exists $pin_shapes $layer,$shape]} continue
        dict set grid_shapes $layer,$shape [list $layer $shape]
      }
    }
  }
  foreach {key value} $grid_shapes {
    dict lappend obstructions {*}$value
  }

  # Replace the abstract's obstruction section by these.
  set in [open $abstract]
  set lines [split [read $in] \n]
  close $in
  set out [open $views/$top.lef w]
  set skipping 0
  set written 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      set skipping 1
      puts $out "  OBS"
      dict for {layer rectangles} $obstructions {
        puts $out "    LAYER $layer ;"
        foreach rectangle $rectangles {
          puts $out "      RECT $rectangle ;"
        }
      }
      puts $out "  END"
      set written 1
      continue
    }
    if {$skipping} {
      if {$line eq "  END"} {
        set skipping 0
      }
      continue
    }
    puts $out $line
  }
  close $out
  if {!$written} {
    error "views: the abstract $abstract has no obstruction section"
  }
  puts "views: LEF obstructions [dict map {layer rectangles} $obstructions {llength $rectangles}]"

  # Leave the physical-only cells out of the netlist.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$top.v
}

# Read the constraints without their set_driving_cell lines: the timing model
# would count the driver of the clock port into every arc.
set ::clock_tree_built 1
read_sdc $::env(SBVH_VIEW_SDC)
set_propagated_clock [all_clocks]

# extracted wires of this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SBVH_RCX_RULES)
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# The model states the tree's own latency, so the source latency is taken off.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# Record the clock arrival at the reference register, from which the port
# budgets count, early and late: the chip's tree balances its own registers
# on these ports to it. It counts from the source of the port's driver, as the
# budgets do, so the driving cells come back after the model is written.
set sdc [open $::env(SBVH_VIEW_FULL_SDC)]
foreach line [split [read $sdc] \n] {
  if {[string match "set_driving_cell *" $line]} {
    eval $line
  }
}
close $sdc
set reference [lindex [at_mean_arrival core_clk] 3]
with_output_to_variable arrival {report_arrival -digits 3 $reference}
if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
  error "views: no rising clock arrival at [get_full_name $reference]: $arrival"
}
set out [open $views/${top}_$corner.clock w]
puts $out "reference_register [get_full_name $reference]"
puts $out "early_ps $early"
puts $out "late_ps $late"
close $out
puts "views: $corner reference register [get_full_name $reference], clock at $early to $late ps"

puts "views: $corner written to $views"
