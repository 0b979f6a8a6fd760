# Synthesis of sbvh_builder

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# libraries, slow corner, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(SYNTH_LEFS)

# sources
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_slang -top $top {*}$parameters -I $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_RTL)

# Keep every register of the text under its own name and polarity, so that the
# design check, the scan swap and equivalence all find the same flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units as borders for the cell counts, but optimise across them.
set_keep_hierarchy -all -across

# Gate registers by their load enables, with the clock gate cell of the RTL's
# own gates, where enough bits share an enable. Registers behind an RTL gate
# get no second one.
if {$::env(SYNTH_CLOCK_GATE_CELL) ne ""} {
  unset_dont_use $::env(SYNTH_CLOCK_GATE_CELL)
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE_CELL) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) -not_behind_gates \
    -except $::env(SYNTH_CLOCK_GATE_EXCEPT)
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt

# netlist, flat with the unit's path in every cell name
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
