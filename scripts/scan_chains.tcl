# Scan chain trace

# netlist, LEF files and result file from the environment
foreach name {SCAN_NETLIST SCAN_LEFS SCAN_CHAINS} {
  if {![info exists ::env($name)]} {
    puts "SCAN CHECK FAIL: $name is not set"
    exit 1
  }
}
set netlist $::env(SCAN_NETLIST)
if {![file exists $netlist]} {
  puts "SCAN CHECK FAIL: no netlist $netlist"
  exit 1
}
set chain_count 16

# read and link the netlist
foreach lef $::env(SCAN_LEFS) {
  if {![file exists $lef]} {
    puts "SCAN CHECK FAIL: no LEF $lef"
    exit 1
  }
  read_lef $lef
}
read_verilog $netlist
link_design sbvh_builder
set block [ord::get_db_block]
puts "scan trace: $netlist, [llength [$block getInsts]] instances"

# Classify the masters: scan flops by their SI pin, and single-input buffers and inverters.
proc cell_kind {master} {
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } else {
      lappend outputs [$mterm getName]
    }
  }
  if {"SI" in $inputs && ("QN" in $outputs || "Q" in $outputs)} {
    return scan
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    set name [$master getName]
    if {[regexp {^(BUF|HB)} $name]} {
      return buffer
    }
    if {[regexp {^(INV|CKINV)} $name]} {
      return inverter
    }
  }
  return other
}

set kinds {}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    dict set kinds $name [cell_kind $master]
  }
  if {[dict get $kinds $name] ne "scan"} {
    continue
  }
  if {[string match spare_g* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
puts "scan trace: $scan_flops scan flops, and $spare_flops spare flops that join no chain"

# List the masters with their signal pin counts in SCAN_MASTERS, for the simulation models.
if {[info exists ::env(SCAN_MASTERS)]} {
  set masters [open $::env(SCAN_MASTERS) w]
  foreach name [lsort [dict keys $kinds]] {
    set pins 0
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr pins
      }
    }
    puts $masters "$name $pins"
  }
  close $masters
}

# Find the next chain element behind a net: the SI pin of a scan flop or a scan_out port,
# through any buffers and inverters. Each result is {kind object inversions}.
proc next_elements {net} {
  global kinds
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] current parity
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [dict get $kinds [[$inst getMaster] getName]]
      if {$kind eq "scan" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {$kind eq "buffer" || $kind eq "inverter"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$kind eq "inverter" ? !$parity : $parity}]]
          }
        }
      }
    }
  }
  return $found
}

proc fail {message} {
  puts "SCAN CHECK FAIL: $message"
  exit 1
}

# Follow each chain from scan_in to scan_out, and write its flops, inversions, first and last flop.
set report [open $::env(SCAN_CHAINS) w]
set chained 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
  }
  set net [$in_term getNet]
  set length 0
  set inversions 0
  set first ""
  set last ""
  set seen {}
  while 1 {
    set elements [next_elements $net]
    set where [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]
    if {[llength $elements] == 0} {
      fail "chain $chain ends at $where, which reaches no SI pin and no scan_out"
    }
    if {[llength $elements] > 1} {
      fail "chain $chain forks behind $where into [llength $elements] scan inputs"
    }
    lassign [lindex $elements 0] kind object parity
    incr inversions $parity
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain from scan_in\[$chain\] ends at [$object getName]"
      }
      break
    }
    set name [$object getName]
    if {[dict exists $seen $name]} {
      fail "chain $chain loops back to $name"
    }
    dict set seen $name 1
    if {$first eq ""} {
      set first $name
    }
    set last $name
    incr length
    set output [$object findITerm QN]
    if {$output eq "NULL"} {
      set output [$object findITerm Q]
    } else {
      incr inversions
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at $name, whose output is unconnected"
    }
  }
  puts $report "$chain $length $inversions $first $last"
  puts [format "scan trace: chain %2d  %5d flops  %5d inversions" $chain $length $inversions]
  incr chained $length
  lappend lengths $length
}
close $report

# Every scan flop must be on a chain.
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan trace: $chained of $scan_flops scan flops on $chain_count chains of $shortest to $longest"
if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] scan flops are on no chain"
}
