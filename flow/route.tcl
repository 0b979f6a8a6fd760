# Power recovery and figures after global route

# Give spare slack back for leakage, once repair on the global routes is done.
# Repair is the only user of SLVT cells, and this returns many of them to LVT,
# within the 25% share that the idle leakage budget sets.
global_route -start_incremental
repair_timing -recover_power 100 -verbose
global_route -end_incremental

# Spread the cells around each gcell edge that is still above its adjusted
# capacity, so that their nets take other edges when they are routed again,
# and again around any edge that the new route leaves above it.
# Such edges are single tracks in the densest logic, left after the router has
# stopped because every edge still has free tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 6} {incr round} {
  set category [$block findMarkerCategory "Global route"]
  if {$category eq "NULL" || [$category getMarkerCount] == 0} {
    break
  }
  set reach [expr {round(3.0 * $dbu)}]
  set crowded {}
  foreach marker [$category getAllMarkers] {
    set box [$marker getBBox]
    lappend crowded [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set spread {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $crowded {
      lassign $area x_low y_low x_high y_high
      if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
        lappend spread [$inst getName]
        break
      }
    }
  }
  puts "global route: round $round, [$category getMarkerCount] edges above the adjusted capacity, spreading [llength $spread] cells around them"
  if {[llength $spread] == 0} {
    break
  }
  global_route -start_incremental
  set_placement_padding -instances [get_cells $spread] -left 2 -right 2
  detailed_placement
  set_placement_padding -instances [get_cells $spread] -left 0 -right 0

  # An incremental route that ends clean leaves the old markers in place, so
  # clear them first: the stop below then counts what this route leaves.
  odb::dbMarkerCategory_destroy $category
  global_route -end_incremental
}
estimate_parasitics -global_routing

report_wire_length -summary -global_route
set ::report_stage 5_1_grt
source $::env(SBVH_ROOT)/flow/report_stage.tcl

# placed and repaired design for the congestion picture
write_def $::env(RESULTS_DIR)/5_1_grt.def

# Stop on overflow, before detailed routing. The router leaves a marker on every
# gcell edge whose use exceeds its adjusted capacity, and accepts such a route
# as long as the edge still has free tracks.
set category [$block findMarkerCategory "Global route"]
set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set report [open $::env(REPORTS_DIR)/5_1_grt_figures.txt a]
puts $report "global route overflow: $overflow gcell edges"
close $report
if {$overflow > 0} {
  utl::error FLW 50 "global route overflows on $overflow gcell edges; see doc/congestion.png and congestion_post_recover_power.rpt"
}
