# lic_engine 1.25 GHz grade functional mode

source /opt/signoff/sdc.tcl

# Clocks
set core_period 800.0
set apb_period 5000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 27.0 [all_clocks]
set_clock_uncertainty -hold 10.0 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Select the functional mode
# Scan is off in functional use, so the reset synchronizers and clock gates run from their own logic.
set_case_analysis 0 [get_ports scan_mode]
# The scan flops load their functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Pixel stream
set core_outside [at_mean_arrival core_clk]
set pixel_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]
set_input_delay {*}$core_outside -max 355.0 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max 355.0 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# Compressed stream
set stream_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tid* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 315.0 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs
set_input_delay {*}$core_outside -max 315.0 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# APB
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2500.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan chains 0 to 6 in core_clk, chain 7 in apb_clk
set scan_share 0.4
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$apb_outside -max [expr {$scan_share * $apb_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max [expr {$scan_share * $apb_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]

# Resets
# The reset inputs get a zero input delay only so that the timer starts their paths, which the bounds below time.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock apb_clk [get_ports apb_rst_n]
# core_rst_n is asynchronous and is synchronized in core_clk, so its delay is bounded by one core period instead of timed.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# The reset synchronizer takes the edge of core_rst_n at any time, so no hold requirement applies to it.
set_false_path -hold -from [get_ports core_rst_n]
# apb_rst_n is asynchronous and is synchronized in apb_clk, so its delay is bounded by one APB period instead of timed.
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] $apb_period
# The reset synchronizer takes the edge of apb_rst_n at any time, so no hold requirement applies to it.
set_false_path -hold -from [get_ports apb_rst_n]

# Crossings between core_clk and apb_clk
# Every crossing ends at a two-flop synchronizer or at data held stable by its handshake, so it is bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $core_period
# Data held by the handshake from core_clk is sampled only after its synchronized request, so hold does not apply.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Every crossing ends at a two-flop synchronizer or at data held stable by its handshake, so it is bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $core_period
# Data held by the handshake from apb_clk is sampled only after its synchronized request, so hold does not apply.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
