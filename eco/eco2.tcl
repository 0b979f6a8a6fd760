# ECO 2: handshake outputs gated by por_n, in spare cells

# The flow sources its hooks inside a procedure, so the names that the
# procedures below share are declared global.
global block dbu tech outputs choices nodes loads parent reach source_reach stage_cost load_cost por_point repeater_count used_spares changed_nets held_again
set script_file [file normalize [info script]]
if {[info exists ::env(ECO2_ROUTE_DB)]} {
  read_db $::env(ECO2_ROUTE_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

proc um {value} {
  return [format "%.1f" [expr {double($value) / $::dbu}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc at {point} {
  return "([um [lindex $point 0]], [um [lindex $point 1]]) um"
}

# Routing session
# The change routes its nets in a second run of this script, with
# ECO2_ROUTE_DB set, in which every other wire is held.

proc hold_wire {net} {
  set wire [$net getWire]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

# Write a net's wire as the encoder's calls, one a line.
proc dump_wire {channel net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  puts $channel "net [list [$net getName]]"
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $op \
      $odb::dbWireDecoder_PATH {
        set rule [$decoder getRule]
        puts $channel [list path [[$decoder getLayer] getName] [$decoder getWireType] [expr {$rule eq "NULL" ? "" : [$rule getName]}]]
      } $odb::dbWireDecoder_JUNCTION {
        puts $channel [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        puts $channel [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        puts $channel [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        puts $channel [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        puts $channel [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        puts $channel [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_TECH_VIA {
        puts $channel [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_RECT {
        puts $channel [list rect {*}[$decoder getRect]]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        puts $channel [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        puts $channel [list bterm [[$decoder getBTerm] getName]]
      } default {
        error "eco2: wire of [$net getName] holds opcode $op, which the copy does not take"
      }
  }
  puts $channel end
}

if {[info exists ::env(ECO2_ROUTE_DB)]} {
  set_thread_count $::env(ECO2_THREADS)
  set work $::env(ECO2_ROUTE_WORK)
  set changed {}
  foreach name [split [string trim [read [set file [open $work/changed_nets.txt]]]] "\n"] {
    dict set changed $name 1
  }
  close $file

  # Turn every other net into a special net, its wire into special shapes,
  # so that both routers take it as fixed metal. Nets without wire become
  # special too, so that neither router takes them up.
  set held 0
  set shapes 0
  foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      hold_wire $net
      incr held
    }
    $net setSpecial
  }
  puts "eco2 route: $held wired nets held as special shapes, [dict size $changed] nets to route"

  # Route the changed nets alone, with the flow's layers and pin access.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  global_route -allow_congestion -verbose
  set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  foreach {name option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      lappend route_args $option $::env($name)
    }
  }
  if {[info exists ::env(ECO2_ROUTE_ARGS)]} {
    lappend route_args {*}$::env(ECO2_ROUTE_ARGS)
  }
  detailed_route {*}$route_args

  # Write the new wires for the first session.
  set channel [open $work/wires.txt w]
  set unrouted {}
  dict for {name flag} $changed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      lappend unrouted $name
      continue
    }
    dump_wire $channel $net
  }
  close $channel
  if {[llength $unrouted]} {
    puts "eco2 route: no wire on [join $unrouted { }]"
    exit 1
  }
  puts "eco2 route: wires written to $work/wires.txt"
  exit 0
}

# The change

set outputs {cmd_ready res_valid m_axi_arvalid m_axi_rready m_axi_awvalid m_axi_wvalid m_axi_bready}
set work $::env(ECO2_WORK)
file mkdir $work

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco2: [$net getName] has no driver"
}

proc unhold {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held_again $object
  }
}

# Find each output's port buffer, the net that feeds it and that net's driver.
foreach port $outputs {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco2: no port $port"
  }
  set buffer [[driver_of [$bterm getNet]] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco2: $port is driven by [$buffer getName], not a buffer"
  }
  set feed [[$buffer findITerm A] getNet]
  set driver [[driver_of $feed] getInst]
  dict set port_buffer $port $buffer
  dict set port_feed $port $feed
  dict set port_driver $port $driver
  puts "eco2: $port from [$driver getName] ([[$driver getMaster] getName]) at [at [centre $driver]] over [$feed getName] to [$buffer getName] at [at [centre $buffer]]"
}

# por_n behind its port buffer
set por_bterm [$block findBTerm por_n]
set por_buffer ""
foreach iterm [[$por_bterm getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    set por_buffer $inst
  }
}
if {$por_buffer eq ""} {
  error "eco2: por_n has no port buffer"
}
set por_net [[$por_buffer findITerm Y] getNet]
puts "eco2: por_n from [$por_buffer getName] at [at [centre $por_buffer]] on [$por_net getName]"

# Collect the free spares of a kind: every input on its group's tie net, the
# output open.
proc free_spares {kind} {
  set spares {}
  foreach inst [$::block getInsts] {
    if {![regexp "^(spare_g\[0-9\]+)_${kind}\[0-9\]+\$" [$inst getName] -> group]} {
      continue
    }
    set tie [$::block findNet ${group}_tie_lo]
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne $tie} {
        set free 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      lappend spares $inst
    }
  }
  return $spares
}

# Take a spare's input off its tie net and put it on another net.
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    unhold $old
    dict set ::changed_nets [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] $net
}

set ::held_again {}
set ::changed_nets [dict create]
set used_spares {}

# timing of the port paths, before the change on the release's extraction
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
source $::env(SBVH_SDC)
set_propagated_clock [all_clocks]
foreach scene {slow fast} {
  read_spef -corner $scene $::env(ECO2_RELEASE_SPEF)
}

proc path_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $ends]} {
    return "none"
  }
  return [format "%.1f" [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

proc report_ports {label} {
  foreach port $::outputs {
    set pin [get_ports $port]
    set setup [path_slack -from [get_clocks core_clk] -to $pin -path_delay max -scene slow]
    set hold [path_slack -from [get_clocks core_clk] -to $pin -path_delay min -scene fast]
    set por [path_slack -from [get_ports por_n] -to $pin -path_delay max -scene slow]
    set por_fast [path_slack -from [get_ports por_n] -to $pin -path_delay max -scene fast]
    puts [format "eco2: timing %-6s %-13s register to pin setup SS %7s hold FF %7s ps, por_n to pin SS %7s FF %7s ps" \
      $label $port $setup $hold $por $por_fast]
  }
}
report_ports before

# Choose an AND gate for each output. A gate's cost is the path from the
# driver through the gate to the port buffer, with the gate's own wire to
# the port buffer counted twice, because the AND2x2 is weaker than the
# driver and por_n reaches gates by the port buffers sooner. The outputs
# share the free gates so that the summed cost is least, each among its
# three cheapest. With ECO2_AND_PER_GROUP at 1 no two gates come from one
# group, so that the group's other AND gate keeps the spare plan's 40 um
# bound for AND gates, at the cost of longer wires to the port buffers.
set and_gates [free_spares and]
foreach port $outputs {
  set from [centre [dict get $port_driver $port]]
  set to [centre [dict get $port_buffer $port]]
  set costs {}
  set seen {}
  foreach gate $and_gates {
    set point [centre $gate]
    lappend costs [list [expr {[distance $from $point] + 2 * [distance $point $to]}] $gate]
  }
  set best {}
  foreach choice [lsort -integer -index 0 $costs] {
    set group [regsub {_and[0-9]+$} [[lindex $choice 1] getName] ""]
    if {$::env(ECO2_AND_PER_GROUP) > 1 || $group ni $seen} {
      lappend seen $group
      lappend best $choice
    }
  }
  dict set choices $port [lrange $best 0 3]
}

proc assign {ports taken} {
  if {![llength $ports]} {
    return [list 0 {}]
  }
  set port [lindex $ports 0]
  set best [list Inf {}]
  foreach choice [dict get $::choices $port] {
    lassign $choice cost gate
    set group [regsub {_and[0-9]+$} [$gate getName] ""]
    if {$gate in $taken || ($::env(ECO2_AND_PER_GROUP) == 1 && [lsearch -glob [lmap other $taken {$other getName}] ${group}_*] >= 0)} {
      continue
    }
    lassign [assign [lrange $ports 1 end] [concat $taken $gate]] rest gates
    if {$rest ne "Inf" && $cost + $rest < [lindex $best 0]} {
      set best [list [expr {$cost + $rest}] [concat $gate $gates]]
    }
  }
  return $best
}
lassign [assign $outputs {}] total gates
if {$total eq "Inf"} {
  error "eco2: not enough free AND gates near the outputs"
}

# Put each gate between the feed net and the port buffer.
set sinks {}
foreach port $outputs gate $gates {
  set buffer [dict get $port_buffer $port]
  set feed [dict get $port_feed $port]
  unhold $gate
  unhold $buffer
  set gated [odb::dbNet_create $block eco2_${port}_gated]
  reconnect $gate A $feed
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $gated
  dict set ::changed_nets [$gated getName] $gated
  dict set ::changed_nets [$feed getName] $feed
  lappend sinks [list $port $gate [centre $gate]]
  lappend used_spares $gate
  puts "eco2: $port gated by [$gate getName] ([[$gate getMaster] getName]) at [at [centre $gate]]"
}

# Distribute por_n to the gates' B pins over free spare BUFx8 cells. The
# gates are taken farthest first, and each takes the cheapest way from the
# por_n port buffer, where a stage costs its wire, a fixed length and a
# length for each load that its driver has already, so that the ways share
# repeaters without piling loads on one. The reach keeps each wire within
# the slew limit, and the port buffer, a BUFx2, drives only near repeaters.
set reach [expr {round($::env(ECO2_POR_REACH_UM) * $dbu)}]
set source_reach [expr {round($::env(ECO2_POR_SOURCE_REACH_UM) * $dbu)}]
set stage_cost [expr {round($::env(ECO2_POR_STAGE_UM) * $dbu)}]
set load_cost [expr {round($::env(ECO2_POR_LOAD_UM) * $dbu)}]
set nodes [dict create source [centre $por_buffer]]
foreach repeater [free_spares buf] {
  dict set nodes $repeater [centre $repeater]
}
set loads [dict create]
set parent [dict create]

proc load_count {node} {
  return [expr {[dict exists $::loads $node] ? [llength [dict get $::loads $node]] : 0}]
}

proc cheapest_ways {} {
  global nodes parent reach source_reach stage_cost load_cost
  set cost [dict create source 0]
  set way [dict create]
  set open [dict keys $nodes]
  while {[llength $open]} {
    set best ""
    foreach node $open {
      if {[dict exists $cost $node] && ($best eq "" || [dict get $cost $node] < [dict get $cost $best])} {
        set best $node
      }
    }
    if {$best eq ""} {
      break
    }
    set open [lsearch -all -inline -not -exact $open $best]
    set limit [expr {$best eq "source" ? $source_reach : $reach}]
    foreach node $open {
      set length [distance [dict get $nodes $best] [dict get $nodes $node]]
      if {$length > $limit} {
        continue
      }
      # A repeater already in the tree keeps its driver.
      if {[dict exists $parent $node] && [dict get $parent $node] ne $best} {
        continue
      }
      set through [expr {[dict get $cost $best] + $length + $stage_cost}]
      if {![dict exists $parent $node]} {
        set through [expr {$through + $load_cost * [load_count $best]}]
      }
      if {![dict exists $cost $node] || $through < [dict get $cost $node]} {
        dict set cost $node $through
        dict set way $node $best
      }
    }
  }
  return [list $cost $way]
}

set por_point [centre $por_buffer]
foreach sink [lsort -integer -decreasing -command {apply {{a b} {
    expr {[distance $::por_point [lindex $a 2]] - [distance $::por_point [lindex $b 2]]}}}} $sinks] {
  lassign $sink port gate place
  lassign [cheapest_ways] cost way
  set best ""
  dict for {node point} $nodes {
    if {$node eq "source" || ![dict exists $cost $node] || [distance $point $place] > $reach} {
      continue
    }
    set through [expr {[dict get $cost $node] + [distance $point $place] + $load_cost * [load_count $node]}]
    if {$best eq "" || $through < $best_cost} {
      set best $node
      set best_cost $through
    }
  }
  if {$best eq ""} {
    error "eco2: no way for por_n to [$gate getName] ($port) within the reach"
  }
  dict lappend loads $best $gate
  for {set node $best} {$node ne "source"} {set node $up} {
    set up [dict get $way $node]
    if {![dict exists $parent $node]} {
      dict set parent $node $up
      dict lappend loads $up $node
    }
  }
}

# Wire the tree from the source down.
set repeater_count 0
proc wire_tree {node net} {
  foreach load [dict get $::loads $node] {
    if {[dict exists $::nodes $load]} {
      unhold $load
      set out [odb::dbNet_create $::block eco2_por_n_[incr ::repeater_count]]
      reconnect $load A $net
      [$load findITerm Y] connect $out
      dict set ::changed_nets [$out getName] $out
      lappend ::used_spares $load
      puts "eco2: por_n repeater [$load getName] ([[$load getMaster] getName]) at [at [centre $load]] on [$net getName], [um [distance [dict get $::nodes $node] [centre $load]]] um from its driver"
      wire_tree $load $out
    } else {
      reconnect $load B $net
      puts "eco2: por_n to [$load getName] on [$net getName], [um [distance [dict get $::nodes $node] [centre $load]]] um from its driver"
    }
  }
}
wire_tree source $por_net
dict set ::changed_nets [$por_net getName] $por_net

# Keep the used spares and the tie nets from later change.
foreach object $::held_again {
  $object setDoNotTouch 1
}
foreach inst $used_spares {
  $inst setDoNotTouch 1
}
puts "eco2: [llength $used_spares] spares used, [dict size $::changed_nets] nets to route: [join [dict keys $::changed_nets] { }]"

# Record the changed nets' shapes by layer, then take their wires off.
proc shapes_by_layer {nets} {
  set result [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          dict lappend result [[$box getTechLayer] getName] [list [$net getName] [$via getName] {*}[$shape getViaXY]]
        }
      } else {
        dict lappend result [[$shape getTechLayer] getName] [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $result
}
set shapes_before [shapes_by_layer [dict values $::changed_nets]]
dict for {name net} $::changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route the changed nets in a second session, in which every other net is
# held as fixed metal. The router of an incremental route in this session
# would move neighbours and clock wires to make way. Its violation report
# goes where the flow check reads the router's.
set changed_file [open $work/changed_nets.txt w]
puts $changed_file [join [dict keys $::changed_nets] "\n"]
close $changed_file
write_db $work/edited.odb
puts "eco2: routing [dict size $::changed_nets] nets in a second session, log in $work/route.log"
set status [catch {
  exec env ECO2_ROUTE_DB=$work/edited.odb ECO2_ROUTE_WORK=$work ECO2_THREADS=$::env(NUM_CORES) \
    [info nameofexecutable] -exit -no_init $script_file > $work/route.log 2>@1
} message]
if {$status} {
  puts [exec tail -30 $work/route.log]
  error "eco2: routing session failed ($message)"
}
puts [exec grep -E "^eco2 route:|Number of violations|violations left" $work/route.log]

# Copy the new wires in, call for call.
set file [open $work/wires.txt]
set encoder [odb::dbWireEncoder]
set routed 0
while {[gets $file line] >= 0} {
  set words $line
  switch [lindex $words 0] {
    net {
      set net [$block findNet [lindex $words 1]]
      $encoder begin [odb::dbWire_create $net]
      set ids [dict create]
    }
    path {
      lassign $words op layer type rule
      if {$rule eq ""} {
        $encoder newPath [$tech findLayer $layer] $type
      } else {
        $encoder newPath [$tech findLayer $layer] $type [$block findNonDefaultRule $rule]
      }
    }
    junction {
      lassign $words op id layer type
      $encoder newPath [dict get $ids $id] $type
    }
    short {
      lassign $words op id layer type
      $encoder newPathShort [dict get $ids $id] [$tech findLayer $layer] $type
    }
    vwire {
      lassign $words op id layer type
      $encoder newPathVirtualWire [dict get $ids $id] [$tech findLayer $layer] $type
    }
    point {
      lassign $words op id x y
      dict set ids $id [$encoder addPoint $x $y]
    }
    point_ext {
      lassign $words op id x y ext
      dict set ids $id [$encoder addPoint $x $y $ext]
    }
    via {
      lassign $words op id name
      dict set ids $id [$encoder addVia [$block findVia $name]]
    }
    tech_via {
      lassign $words op id name
      dict set ids $id [$encoder addTechVia [$tech findVia $name]]
    }
    rect {
      lassign $words op x0 y0 x1 y1
      $encoder addRect $x0 $y0 $x1 $y1
    }
    iterm {
      lassign $words op inst pin
      $encoder addITerm [[$block findInst $inst] findITerm $pin]
    }
    bterm {
      $encoder addBTerm [$block findBTerm [lindex $words 1]]
    }
    end {
      $encoder end
      incr routed
    }
  }
}
close $file
puts "eco2: wires of $routed nets copied from the routing session"

# Check the new wires for antenna violations.
set antenna_nets 0
dict for {name net} $::changed_nets {
  if {[check_antennas -net $name] > 0} {
    incr antenna_nets
  }
}
puts "eco2: antenna check of the changed nets: $antenna_nets nets with violations"
if {$antenna_nets > 0} {
  error "eco2: $antenna_nets changed nets break the antenna rules"
}

# Check the spliced layout against the routing rules.
drt::check_drc -output_file $work/check_drc.rpt
set markers [regexp -all -line {^\s*violation type} [read [set file [open $work/check_drc.rpt]]]]
close $file
puts "eco2: routing rule check of the whole layout: $markers violations"
if {$markers > 0} {
  error "eco2: the layout breaks the routing rules in $markers places, see $work/check_drc.rpt"
}

# Name the layers whose shapes changed: those masks carry the change.
set shapes_after [shapes_by_layer [dict values $::changed_nets]]
set changed_layers {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set before [expr {[dict exists $shapes_before $name] ? [lsort [dict get $shapes_before $name]] : {}}]
  set after [expr {[dict exists $shapes_after $name] ? [lsort [dict get $shapes_after $name]] : {}}]
  if {$before ne $after} {
    lappend changed_layers $name
  }
}
puts "eco2: layers changed: [join $changed_layers { }]"

set spare_list [lmap inst $used_spares {string cat "[$inst getName] [at [centre $inst]]"}]
puts "eco2: spares used: [join $spare_list {, }]"
puts "eco2: nets rerouted: [join [lsort [dict keys $::changed_nets]] { }]"

# Check the DEF against the release's, net by net: every net but the
# changed ones must keep its wiring exactly, and every other section its text.
write_def $work/eco2.def

proc next_statement {channel} {
  set text ""
  while {[gets $channel line] >= 0} {
    if {$text eq ""} {
      if {[string match "END NETS*" $line]} {
        return [list "" $line]
      }
      regexp {^\s*-\s+(\S+)} $line -> name
    }
    append text $line "\n"
    if {[string index [string trimright $line] end] eq ";"} {
      return [list $name $text]
    }
  }
  error "eco2: DEF ends inside its nets"
}

proc compare_def {release_file eco_file} {
  set release [open $release_file]
  set eco [open $eco_file]
  set other_lines 0
  set kept 0
  set changed {}
  set new {}
  set moved {}
  while {[gets $release line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    while {[set length [gets $eco eco_line]] >= 0 && [string match "#*" $eco_line]} {}
    if {$length < 0} {
      error "eco2: the ECO's DEF ends early"
    }
    if {[string match "NETS *" $line]} {
      lassign [next_statement $eco] eco_name eco_text
      while 1 {
        lassign [next_statement $release] name text
        if {$name eq ""} {
          break
        }
        while {$eco_name ne $name} {
          if {$eco_name eq ""} {
            error "eco2: net $name of the release is missing from the ECO's DEF"
          }
          lappend new $eco_name
          lassign [next_statement $eco] eco_name eco_text
        }
        if {[dict exists $::changed_nets $name]} {
          lappend changed $name
        } elseif {$text eq $eco_text} {
          incr kept
        } else {
          lappend moved $name
        }
        lassign [next_statement $eco] eco_name eco_text
      }
      while {$eco_name ne ""} {
        lappend new $eco_name
        lassign [next_statement $eco] eco_name eco_text
      }
      continue
    }
    if {$line ne $eco_line} {
      error "eco2: the ECO's DEF differs outside the nets: '[string range $line 0 80]' against '[string range $eco_line 0 80]'"
    }
    incr other_lines
  }
  close $release
  close $eco
  return [list $kept $changed $new $moved $other_lines]
}

lassign [compare_def $::env(ECO2_RELEASE_DEF) $work/eco2.def] kept changed new moved other_lines
puts "eco2: DEF against the release: $other_lines lines outside the nets the same, $kept nets with the same wiring, [llength $changed] changed, [llength $new] new, [llength $moved] other nets with other wiring"
foreach name $new {
  if {![dict exists $::changed_nets $name]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco2: nets outside the change lost their wiring: [lrange $moved 0 19]"
}

# timing after the change, on a fresh extraction of the whole design
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/eco2.spef
foreach scene {slow fast} {
  read_spef -corner $scene $work/eco2.spef
}
report_ports after
report_checks -from [get_ports por_n] -to [get_ports $outputs] -path_delay max -scene slow -group_path_count 7 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $work/por_n_paths.txt
report_checks -from [get_clocks core_clk] -to [get_ports $outputs] -path_delay max -scene slow -group_path_count 7 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $work/port_paths.txt

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
