# Layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach master {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# show cells and macros, hide the grid and the signal wires
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  lappend options -display_option [list "Layers/[$layer getName]" false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -resolution 0.5 {*}$options $::env(PICTURE_PNG)
