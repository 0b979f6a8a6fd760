# SLVT share of the netlist

proc fail {message} {
  puts "SLVT CHECK FAIL: $message"
  exit 1
}

foreach name {SLVT_NETLIST SLVT_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set netlist $::env(SLVT_NETLIST)
if {![file exists $netlist]} {
  fail "no netlist $netlist"
}

# The hand-off sheet's idle leakage budget allows at most this share of SLVT cells.
set limit 25.0

# read and link the netlist
foreach lef $::env(SLVT_LEFS) {
  if {![file exists $lef]} {
    fail "no LEF $lef"
  }
  read_lef $lef
}
read_verilog $netlist
link_design sbvh_builder
set block [ord::get_db_block]

# Count logic cells by the flavour in their name. Macros and cells without signal
# pins (taps, fill, decaps) hold no logic and are left out.
set count [dict create SLVT 0 LVT 0 RVT 0]
set left_out 0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $flavours $name]} {
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr pins
      }
    }
    if {[$master isBlock] || $pins == 0} {
      set flavour none
    } elseif {[string match *_ASAP7_75t_SL $name]} {
      set flavour SLVT
    } elseif {[string match *_ASAP7_75t_L $name]} {
      set flavour LVT
    } elseif {[string match *_ASAP7_75t_R $name]} {
      set flavour RVT
    } else {
      fail "cannot tell the threshold flavour of $name"
    }
    dict set flavours $name $flavour
  }
  set flavour [dict get $flavours $name]
  if {$flavour eq "none"} {
    incr left_out
  } else {
    dict incr count $flavour
  }
}

set total [expr {[dict get $count SLVT] + [dict get $count LVT] + [dict get $count RVT]}]
if {$total == 0} {
  fail "no logic cells in $netlist"
}
set share [expr {100.0 * [dict get $count SLVT] / $total}]
puts "slvt share: $netlist"
puts [format "slvt share: %d logic cells, SLVT %d, LVT %d, RVT %d, %d macros and cells without signal pins left out" \
  $total [dict get $count SLVT] [dict get $count LVT] [dict get $count RVT] $left_out]
if {$share > $limit} {
  fail [format "SLVT is %.1f%% of the cells, above %.0f%%" $share $limit]
}
puts [format "SLVT CHECK PASS: %.1f%% SLVT, at most %.0f%%" $share $limit]
