# sbvh_builder scan shift mode

# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.
source /opt/signoff/sdc.tcl

# core clock at the 100 MHz shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have typical views only, so their cell delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Tester budget of 3 ns on every synchronous port. scan_en is left free, so it is
# timed from this budget into every scan select and clock gate test enable, with
# the shift paths (scan_en high) and the capture paths (scan_en low) both timed
# at the shift period. Functional mode holds it low.
set outside [at_mean_arrival core_clk]
set tester_inputs [get_ports -filter "direction == input" {cmd_* res_* m_axi_* scan_*}]
set tester_outputs [all_outputs]
set_input_delay {*}$outside -max 3000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 3000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs

# rst_n and por_n are asynchronous at the pins and go straight into their two-flop synchronizers.
# The bound keeps each wire to its first stage within 900 ps, and hold has no meaning there.
set reset_inputs [get_ports {rst_n por_n}]
set_max_delay -ignore_clock_latency -from $reset_inputs 900
set_false_path -hold -from $reset_inputs
