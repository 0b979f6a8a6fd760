# Liberty model of the block in a small top

read_liberty $::env(VIEWS_CELL_LIB)
read_liberty $::env(VIEWS_MODEL_LIB)
read_verilog $::env(VIEWS_TOP_V)
link_design $::env(VIEWS_TOP)
read_sdc $::env(VIEWS_TOP_SDC)

# worst setup and hold slack of each port, in ns
set out [open $::env(VIEWS_SLACKS) w]
foreach name $::env(VIEWS_PORTS) {
  set port [get_ports $name]
  set direction [get_property $port direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side]
    }
    set slack none
    foreach end $ends {
      set value [get_property $end slack]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
      }
    }
    if {$slack ne "none"} {
      set slack [format %.6f [expr {$slack / 1000.0}]]
    }
    puts $out "$name\t$side\t$slack"
  }
}
close $out
puts "views timing: [llength $::env(VIEWS_PORTS)] ports timed"
