# Scan shift mode of asd_top, 25 MHz on both clocks

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# Shift selects the scan inputs and opens every clock gate. test_mode bypasses the reset
# synchronizers, and the tester holds both resets released while it shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [get_ports {s_axis_tready hrdata[*] hreadyout hresp scan_out[*]}]
set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# Electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Every port a quarter of the period each way
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ahb_clock [at_mean_arrival hclk]
set core_quarter [expr {0.25 * [get_property [get_clocks clk] period]}]
set ahb_quarter [expr {0.25 * [get_property [get_clocks hclk] period]}]

# Core clock ports
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready rst_n scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $core_quarter $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $core_quarter $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# AHB clock ports
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn scan_in[7]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[7]}]
set_input_delay {*}$ahb_clock -max $ahb_quarter $ahb_inputs
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock -max $ahb_quarter $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs

# scan_en and test_mode also reach the AHB domain
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$ahb_clock -max $ahb_quarter -add_delay $test_inputs
set_input_delay {*}$ahb_clock -min 0.0 -add_delay $test_inputs

# Clock-domain crossings
# No chain crosses between clk and hclk, but the functional D pins of the scan flip-flops stay
# timed in shift. Those crossings are bounded by one period and their hold check is dropped, as
# in the functional mode, because the tester clocks are not related.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
