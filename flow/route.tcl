# Power recovery and figures after global route

# Give spare slack back for leakage, once repair on the global routes is done.
# Repair is the only user of SLVT cells, and this returns many of them to LVT,
# within the 25% share that the idle leakage budget sets.
global_route -start_incremental
repair_timing -recover_power 100 -verbose
global_route -end_incremental
estimate_parasitics -global_routing

report_wire_length -summary -global_route
set ::report_stage 5_1_grt
source $::env(SBVH_ROOT)/flow/report_stage.tcl

# placed and repaired design for the congestion picture
write_def $::env(RESULTS_DIR)/5_1_grt.def

# Stop on overflow, before detailed routing. The router leaves a marker on every
# gcell edge whose use exceeds its adjusted capacity, and accepts such a route
# as long as the edge still has free tracks.
set block [ord::get_db_block]
set category [$block findMarkerCategory "Global route"]
set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set report [open $::env(REPORTS_DIR)/5_1_grt_figures.txt a]
puts $report "global route overflow: $overflow gcell edges"
close $report
if {$overflow > 0} {
  utl::error FLW 50 "global route overflows on $overflow gcell edges; see doc/congestion.png and congestion_post_recover_power.rpt"
}
