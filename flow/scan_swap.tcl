# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# scan twins of the flops that synthesis may use; SDFH has QN only, like DFFHQN
set twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 10 "scan_en has no net"
}

# Rebuild each flop as its twin, because the masters differ in pins and odb can't swap them.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![dict exists $twins $name]} {
    if {![string match ICG* $name]} {
      lappend left "[$inst getName] ($name)"
    }
    continue
  }
  set twin [$db findMaster [dict get $twins $name]]
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops now SDFH"
if {[llength $left]} {
  utl::warn FLW 11 "[llength $left] sequential cells have no scan twin: [lrange $left 0 9]"
}

# Drive every clock gate's test enable from scan_en, and drop the ties that it leaves.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set test_enable [$inst findITerm SE]
  set old [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {$old ne "NULL" && $old ne $scan_enable && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set tie [[lindex [$old getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
}
puts "scan swap: [llength $gates] clock gates take scan_en at SE"
