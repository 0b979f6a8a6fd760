# Layout and congestion pictures

# SBVH_PICTURE is layout (the final layout), spares (the placement with the
# spare cell groups marked) or congestion (the global routes' use of the
# tracks). The layout tool draws no pictures, so this runs in
# OpenROAD from a DEF, with its own global route for the congestion map, set up
# as the flow's.
foreach lef $::env(SBVH_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(SBVH_PICTURE_DEF)
set block [ord::get_db_block]
if {[llength [$block getTrackGrids]] == 0} {
  source $::env(SBVH_PICTURE_TRACKS)
}

if {$::env(SBVH_PICTURE) eq "congestion"} {
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -allow_congestion
}

# Draw about 1000 pixels across the die.
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set resolution [expr {$width / 1000.0}]
set image $::env(SBVH_PICTURE_FILE)
if {$::env(SBVH_PICTURE) eq "congestion"} {
  set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
  }
} elseif {$::env(SBVH_PICTURE) eq "spares"} {
  set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name spare_g* -highlight 0
  }
} else {
  set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
  }
}
gui::show "gui::fit; $view; save_image -resolution $resolution $image" false
puts "picture: $image"
