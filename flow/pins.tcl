# Pin placement

source $::env(SBVH_ROOT)/flow/macro_row.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
set half [expr {$die_ux / 2}]

# AXI on the north edge, the write channels over the west half
set write_pins [get_ports {m_axi_aw* m_axi_w* m_axi_b*}]
set read_pins [get_ports {m_axi_ar* m_axi_r*}]
set_io_pin_constraint -pin_names $write_pins -region top:0-[format %.3f $half]
set_io_pin_constraint -pin_names $read_pins -region top:[format %.3f $half]-[format %.3f $die_ux]

# command and result ports on the west edge
set_io_pin_constraint -pin_names [get_ports {cmd_* res_*}] -region left:*

# Keep each channel's pins together, so that a ready input lands beside the
# register bank whose enable it drives.
foreach channel {m_axi_aw* m_axi_w* m_axi_b* m_axi_ar* m_axi_r* cmd_* res_*} {
  set_io_pin_constraint -group -pin_names [get_ports $channel]
}

# Clock, reset and scan pins sit on the south edge at the channel mouths, where
# their wires can leave the macro row; core_clk takes the channel nearest the middle.
macro_row_plan
set channels $::macro_channels
set middle_channel 0
set best $die_ux
for {set i 0} {$i < [llength $channels]} {incr i} {
  lassign [lindex $channels $i] x_low x_high y_low y_high opening
  if {$opening ne "north"} {
    continue
  }
  set distance [expr {abs(($x_low + $x_high) / 2 - $half)}]
  if {$distance < $best} {
    set best $distance
    set middle_channel $i
  }
}
# Pins in a channel stand ten M5 tracks apart.
lassign [lindex $channels $middle_channel] x_low x_high
set pitch 0.48
set center [expr {($x_low + $x_high) / 2}]
place_pin -pin_name core_clk -layer M5 -location [list [format %.3f $center] 0] -force_to_die_boundary
set side_pins {rst_n por_n scan_en}
for {set i 0} {$i < [llength $side_pins]} {incr i} {
  set x [expr {$center + ($i + 1) * 4 * $pitch}]
  place_pin -pin_name [lindex $side_pins $i] -layer M5 -location [list [format %.3f $x] 0] -force_to_die_boundary
}

# Spread the sixteen chains over the other channels, each scan_in beside its scan_out.
set others {}
for {set i 0} {$i < [llength $channels]} {incr i} {
  if {$i != $middle_channel && [lindex $channels $i 4] eq "north"} {
    lappend others [lindex $channels $i]
  }
}
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [lindex $others [expr {$chain % [llength $others]}]] x_low x_high
  set slot [expr {$chain / [llength $others]}]
  set x [expr {$x_low + 1.0 + $slot * 4 * $pitch}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [format %.3f $x] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [format %.3f [expr {$x + 2 * $pitch}]] 0] -force_to_die_boundary
}
