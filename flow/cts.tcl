# Clock tree preparation

# Estimate clock wires on M5, where the tree is routed. The platform's clock
# value is near three times M5's resistance and would overbuild the tree.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the clock. The tree would otherwise balance
# them with the registers, and their 50 ps input hold would then need buffers on
# every input; post_cts.tcl hangs them on earlier taps of the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins taken off before the tree"
