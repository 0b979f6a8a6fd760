# Scan shift timing

# Shift paths are timed within the functional constraints: scan_en is left free,
# because held at 1 it stops the clock gates and leaves the gated registers'
# chain paths untimed, and scan_in is timed from its input delay, because the
# functional constraints cut it and the first flop of each chain would get no
# hold repair.
proc begin_shift_timing {} {
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -from [get_ports {scan_in[*]}]
}

proc end_shift_timing {} {
  set_false_path -from [get_ports {scan_in[*]}]
  set_case_analysis 0 [get_ports scan_en]
}
