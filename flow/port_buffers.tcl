# Input port buffers that timing-driven placement dropped

# The stock flow buffers every port before global placement, but the timing-driven
# placer removes buffers on the way, and so left m_axi_arready driving two gates
# of the read engine straight from its pin. After placement, each input port whose
# net reaches a cell other than a buffer or an inverter gets a buffer at its pin,
# which detailed placement then legalizes. Timing repair after the clock tree
# also reconnected the read engine's gate to the pin of m_axi_arready past its
# buffer, so every input port's own net is then kept from repair: hold and setup
# buffers go behind the port buffer. scan_en is left free, since its buffer tree
# is built next, by location.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_buffer_cell BUFx2_ASAP7_75t_L
set core [$block getCoreArea]

proc port_buffer_is_repeater {master} {
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

set clock_ports {core_clk}
set free_ports {scan_en}
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  if {[lsearch -exact $clock_ports $name] >= 0} {
    continue
  }
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![port_buffer_is_repeater [[$iterm getInst] getMaster]]} {
      incr bare
    }
  }
  if {$bare == 0} {
    continue
  }
  # at the pin, pulled inside the core
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max($y, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
  set safe [string map {[ _ ] _} $name]
  insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_buf_$safe -net_name port_net_$safe
  puts "port buffer: $name reached $bare cells with no buffer"
  incr added
}
puts "port buffers added after global placement: $added"

set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[lsearch -exact [concat $clock_ports $free_ports] [$bterm getName]] >= 0} {
    continue
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "input port nets kept from repair: $kept"
