# sbvh_builder functional mode

# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.
source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 900 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have typical views only, so their cell delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Hold scan_en low, because the scan chains shift only in shift mode. The layout flow sets
# SCAN_EN_FREE so that the chain paths get hold repair while it builds the layout.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets from the mean clock arrival at the registers
set outside [at_mean_arrival core_clk]

# AXI master to the L2 crossbar
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$outside -max 585 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 585 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# command and result ports to the build scheduler
set scheduler_inputs [get_ports {cmd_valid cmd_data[*] res_ready}]
set scheduler_outputs [get_ports {cmd_ready res_valid res_data[*]}]
set_input_delay {*}$outside -max 360 $scheduler_inputs
set_input_delay {*}$outside -min 0 $scheduler_inputs
set_output_delay {*}$outside -max 405 $scheduler_outputs
set_output_delay {*}$outside -min 0 $scheduler_outputs

# rst_n and por_n are asynchronous at the pins and go straight into their two-flop synchronizers.
# The bound keeps each wire to its first stage within one cycle, and hold has no meaning there.
set reset_inputs [get_ports {rst_n por_n}]
set_max_delay -ignore_clock_latency -from $reset_inputs 900
set_false_path -hold -from $reset_inputs

# scan ports
# scan_in reaches only the SI pins of the first flop of each chain, which scan_en
# low deselects here, and shift mode times it.
set_input_delay {*}$outside -max 0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_false_path -from [get_ports {scan_in[*]}]

# scan_out carries the chains only while scan_en is high, and shift mode times it there.
set_output_delay {*}$outside -max 0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]
