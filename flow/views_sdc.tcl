# Integration constraints of one mode

set mode $::env(SBVH_VIEW_MODE)
set views $::env(SBVH_VIEWS_DIR)
set top $::env(SBVH_DESIGN)

foreach lib $::env(SBVH_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SBVH_FINAL_DB)
read_spef $::env(SBVH_VIEW_SPEF)

# Resolve the port budgets against this layout's mean clock arrival, so that
# the written file names its reference register and needs nothing else.
set ::clock_tree_built 1
read_sdc $::env(SBVH_VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $views/$top.$mode.sdc
puts "views: constraints of mode $mode written to $views/$top.$mode.sdc"
