# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name cfg_clk -period 1882 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST MODE
if {![info exists scan_en_free] || !$scan_en_free} {
  # Functional mode holds scan_en low, which keeps the clock gates on their enables and the SRAM chip enables live.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" {s_axis_coef_* m_axis_res_*}]
set_load 10 [get_ports -filter "direction == output" {s_axil_* scan_out*}]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macro has only a typical view, so its delays get twice the library derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Coefficient and result streams
set stream_inputs [get_ports -filter "direction == input" {s_axis_coef_* m_axis_res_*}]
set stream_outputs [get_ports -filter "direction == output" {s_axis_coef_* m_axis_res_*}]
set_input_delay {*}$core_outside -max 380 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 380 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# AXI4-Lite
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$cfg_outside -max 941 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 941 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# Resets
set_input_delay {*}$core_outside -max 380 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside -max 380 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# Scan ports
# scan_in and scan_out carry no path until the chains are stitched after placement. They are budgeted now so that
# the stitched chains are timed without a change here. Chains 0 to 5 hold core_clk flops and chains 6 and 7
# cfg_clk flops, as the stitching sets them, so each port is budgeted against the clock of its own chain.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set cfg_scan_inputs [get_ports {scan_in[6] scan_in[7]}]
set cfg_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 380 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 380 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 380 $cfg_scan_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_inputs
set_output_delay {*}$cfg_outside -max 380 $cfg_scan_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_outputs
