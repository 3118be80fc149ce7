# Functional mode of asd_top

# Clocks
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name hclk -period 16.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# Both pins are tied low in use and change only in scan shift, which has its own mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports s_axis_tready]
set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_load 0.015 [get_ports {hrdata[*] hreadyout hresp scan_out[*]}]

# Electrical limits
# The SRAM inputs allow 1 ns of transition, so the whole block keeps to that.
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ahb_clock [at_mean_arrival hclk]

# Pixel stream, west
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_clock -max 3.4 $pixel_inputs
set_input_delay {*}$core_clock -min 0.0 $pixel_inputs
set_output_delay {*}$core_clock -max 3.4 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# Result stream, east
set_input_delay {*}$core_clock -max 4.2 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max 4.2 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs

# AHB-Lite, north
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$ahb_clock -max 7.2 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 7.2 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs

# Scan and test pins, a quarter of the period
# Chains 0 to 6 run on clk and chain 7 on hclk. scan_en and test_mode reach both domains.
set core_quarter [expr {0.25 * [get_property [get_clocks clk] period]}]
set ahb_quarter [expr {0.25 * [get_property [get_clocks hclk] period]}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max $core_quarter [concat $core_scan_in $test_inputs]
set_input_delay {*}$core_clock -min 0.0 [concat $core_scan_in $test_inputs]
set_input_delay {*}$ahb_clock -max $ahb_quarter -add_delay $test_inputs
set_input_delay {*}$ahb_clock -min 0.0 -add_delay $test_inputs
set_input_delay {*}$ahb_clock -max $ahb_quarter [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -max $core_quarter $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_output_delay {*}$ahb_clock -max $ahb_quarter [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_clock -min 0.0 [get_ports {scan_out[7]}]

# Reset pins
# rst_n and hresetn are asynchronous and reach only the reset synchronizers here. The bound keeps
# the pin-to-synchronizer delay within one core period, and removal is judged after the synchronizer.
# Both exceptions end at asynchronous register pins: routing puts antenna diodes on these long port
# nets, and a diode's input would otherwise be one more endpoint in reach, in number set by the layout.
set reset_inputs [get_ports {rst_n hresetn}]
set reset_pins [all_registers -async_pins]
set_max_delay 8.51 -ignore_clock_latency -from $reset_inputs -to $reset_pins
set_false_path -hold -from $reset_inputs -to $reset_pins

# Clock-domain crossings
# clk and hclk are asynchronous. Every crossing ends in a synchronizer or in a FIFO word that is
# read only after its synchronized pointer, so its delay is bounded by one core period and its
# hold check is dropped.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
