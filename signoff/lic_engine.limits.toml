# Limits of the lic_engine specification, flat on ASAP7

kind = "block"
kit = "asap7"

# Planned size: about 32,000 cells, from the first synthesis at six stripes in
# flight (31,514 cells), the top of the accepted range; the setting is twice that.
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis assumptions for the macros, in mW per instance
[power.macro_mw]
fakeram7_2048x39 = 2.5
fakeregfile_64x64 = 1.2
fakeregfile_128x64 = 1.2

# Functional clocks: 1.125 GHz core, 200 MHz APB
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.027]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.027]

# Pixel stream from the ingest DMA
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Compressed stream to the output staging buffer
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.315]

# Configuration and byte counts
[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Sustained workload: pixels accepted per cycle
[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.999

# Frozen L outline: the cell and macro area of the frozen netlist (4,376.9 and
# 14,765.1 um2) at the starting utilization of 53% over the L gives 36,117 um2 of
# L, a core box of about 160.0 x 240.1 um less its northeast notch of 30% x 20%,
# and with 2.16 um of margin on each edge a die box of 40,170 um2. The bound
# allows for rounding to rows and sites.
[[goal]]
figure = "die_area_um2"
max = 40250
