# Final figures

# Read the constraints as sign-off reads them in functional mode, with scan_en
# held at 0, and then the extracted wires for each corner, because a load set
# after the parasitics is timed wrongly until they are read again.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
source $::env(SBVH_SDC)
set_propagated_clock [all_clocks]
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

set ::report_stage 6_final
source $::env(SBVH_ROOT)/flow/report_stage.tcl

# hold of the scan chains, with scan_en free
unset_case_analysis [get_ports scan_en]
set shift_hold [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
set_case_analysis 0 [get_ports scan_en]
set report [open $::env(REPORTS_DIR)/6_final_figures.txt a]
puts $report [format "hold WNS with scan_en free (scan shift): %.1f ps" $shift_hold]
close $report

# worst paths of each check
report_checks -path_delay max -scene slow -group_path_count 20 -format end > $::env(REPORTS_DIR)/6_final_paths.txt
report_checks -path_delay min -scene fast -group_path_count 20 -format end >> $::env(REPORTS_DIR)/6_final_paths.txt
report_checks -path_delay max -scene slow -digits 1 >> $::env(REPORTS_DIR)/6_final_paths.txt
