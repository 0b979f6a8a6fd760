# Hand-off views of one corner

# One corner a session: with both loaded, the fast model takes the slow
# corner's clock-to-output and hides hold at the next level up.
set corner $::env(SBVH_VIEW_CORNER)
set views $::env(SBVH_VIEWS_DIR)
set top $::env(SBVH_DESIGN)
file mkdir $views

foreach lib $::env(SBVH_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SBVH_FINAL_DB)

# Physical views and the netlist come once, from the slow session.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$top.v
}

# Read the constraints without their set_driving_cell lines: the timing model
# would count the driver of the clock port into every arc.
set ::clock_tree_built 1
read_sdc $::env(SBVH_VIEW_SDC)
set_propagated_clock [all_clocks]

# extracted wires of this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SBVH_RCX_RULES)
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

if {$corner eq "slow"} {
  write_sdc $views/$top.sdc
}

# The model states the tree's own latency, so the source latency is taken off.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
puts "views: $corner written to $views"
