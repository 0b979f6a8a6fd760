# Clock tree preparation

# Estimate clock wires on M5, where the tree is routed. The platform's clock
# value is near three times M5's resistance and would overbuild the tree.
set_wire_rc -clock -layer M5

# Take each macro's clock gate off the clock. The tree would otherwise balance
# the macros with the registers, and their 50 ps input hold would then need
# buffers on every input; post_cts.tcl hangs the gates on earlier taps of the
# register tree.
set ::macro_clock_pins {}

# A macro's clock pin loads its gate with 25 fF, which the RTL's gate cell
# drives with over 150 ps of slew at the slow corner, so the gates take a
# stronger cell with the same pins, which post_cts.tcl keeps from repair.
set gate_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
      continue
    }
    set gate "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "NULL"} {
      utl::error FLW 42 "macro [$inst getName]: its clock pin is not driven by a clock gate"
    }
    if {![$gate swapMaster $gate_master]} {
      utl::error FLW 43 "macro [$inst getName]: its clock gate can't take $::env(MACRO_CLOCK_GATE)"
    }
    set gate_clock [$gate findITerm CLK]
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$gate_clock getNet] getName] [$gate getName]]
    $gate_clock disconnect
  }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock gates taken off before the tree"
