# Repair on the global routes, with the flow's hold repair arguments
#
# The stage's own repair calls repair_timing_helper with the flow's margins alone.
# The hold repairs of the clock tree and ECO stages also take HOLD_REPAIR_ARGS,
# which keep hold repair to the endpoints that miss the margin; this passes them
# to the repair on the global routes too.
if {[info commands sbvh_stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper sbvh_stock_repair_timing_helper
  proc repair_timing_helper {args} {
    sbvh_stock_repair_timing_helper {*}$args {*}$::env(HOLD_REPAIR_ARGS)
  }
}
