# lic_packer alone at 800 ps, for the clock-gate trial

# Clock
set core_period 800.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27.0 [all_clocks]
set_clock_uncertainty -hold 10.0 [all_clocks]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Stage 20 and the resets
# These come from registers of the range coder and the reset synchronizer, so they take a quarter period.
set inner_inputs [get_ports {s20_* core_rst core_port_rst}]
set_input_delay -clock core_clk -max 200.0 $inner_inputs
set_input_delay -clock core_clk -min 0.0 $inner_inputs

# Stall and byte counts
# advance_next feeds the pipeline's stall logic, and st_bytes the status registers.
set inner_outputs [get_ports {advance_next st_bytes*}]
set_output_delay -clock core_clk -max 200.0 $inner_outputs
set_output_delay -clock core_clk -min 0.0 $inner_outputs

# Compressed stream, as at the chip's ports
set stream_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tid* m_axis_tlast m_axis_tvalid}]
set_output_delay -clock core_clk -max 315.0 $stream_outputs
set_output_delay -clock core_clk -min 0.0 $stream_outputs
set_input_delay -clock core_clk -max 315.0 [get_ports m_axis_tready]
set_input_delay -clock core_clk -min 0.0 [get_ports m_axis_tready]
