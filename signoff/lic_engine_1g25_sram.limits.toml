# Limits of the lic_engine 1.25 GHz part with its 16-symbol CDF store in two
# single-port SRAMs: the function of release 1.5 in release 1.4's outline and
# pins, with core_clk at 800 ps and the workload's power at most 62 mW. Every
# other limit is that of the grade.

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

# IR analysis assumptions for the macros, in mW per instance: the 1.125 GHz
# figures (2.5 and 1.2 mW) scaled by the clock, 888.8 / 800. The 64x256 SRAM
# takes the single-port 2048x39's figure, an assumption of this part
[power.macro_mw]
fakeram7_2048x39 = 2.78
fakeram7_64x256 = 2.78
fakeregfile_128x64 = 1.33

# Functional clocks: 1.25 GHz core (eight engines at two bytes per pixel take a
# 20 GB/s host link), 200 MHz APB
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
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

# Pixel stream from the ingest DMA: the same absolute budget as at 1.125 GHz
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Compressed stream to the output staging buffer: the same absolute budget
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

# The grade's pixel rate, recorded
[[goal]]
figure = "gpixels_per_second"
value = "bench_pixels_per_cycle / period_ns"

# The frozen L outline of release 1.0 (40,165 um2), which the grade keeps
[[goal]]
figure = "die_area_um2"
max = 40250

# Power of the sustained workload at 800 ps, about 19% below release 1.4's 76.2 mW
[[goal]]
figure = "power_mw"
max = 62.0
