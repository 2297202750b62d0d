signoff_1: first whole sign-off of the routed layout
====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit ``e452994`` (the RTL after the stage
removal), building the layout from synthesis to the GDS and then running the sign-off command in both modes at the
SS, TT and FF corners, and the project's own checks. The command took 15 minutes on eight cores.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.8133 % (at most 3), 26.7 mV at u_cdf.g_quarter[1].u_quarter.u_macro (94.306, 227.76)
           fail drop/VSS: 5.3221 % (at most 3), 37.3 mV at u_cdf.g_quarter[1].u_quarter.u_macro (94.306, 227.76)
   SIGNOFF FAIL lic_engine (not signed off): 27 passed; failed: ir

=====================================  ==============================
figure                                 value
=====================================  ==============================
setup slack, func, SS / TT / FF        +28.7 / +200.6 / +259.2 ps
hold slack, func, SS / TT / FF         +21.6 / +12.6 / +4.7 ps
setup slack, shift, SS                 +5.63 ns
clock latency and skew, core_clk (SS)  162 ps, 15 ps
port skew                              7 ps
clock slew (TT)                        30 ps
synthesized cells, placed cells        30,498, 34,125
cell area, macro area                  5,278 um2, 14,765 um2
utilization (cells, taps, macros)      52.2% of the core
power (workload)                       79.4 mW, 59.7 mW of it the macros' stated power
static IR drop at the bumps            3.81% VDD, 5.32% VSS
coverage, lines and branches           99.6%, 99.2%
mutants, all and control               28 of 30, 20 of 20
bench pixels per cycle                 0.99953
=====================================  ==============================

The own checks passed: latency 17 cycles for every pixel, stage balance with every judged stage at 83% or more of
the slowest (s13, 765 ps), at most 29 sinks on a select or advance register, the Vt share, the four-state run and
the scan shift through all eight chains.

The only miss is the static drop. This was the first run that fed the grid at the chip's bumps (the specification's
50 um grid of 16 um bumps) instead of over every M9 strap, which the earlier runs did and passed. Both rails drop
most at the CDF register files under the notch, the farthest corner of the L from the bumps' full grid, and the
VSS bumps meet only one M9 strap each. The grid is the next work.

Worst paths
-----------

Excerpt of the sign-off's timing data (``make signoff-paths``, read from the run's own folder), slacks in ps:

Five worst setup paths, func mode, SS:

========  =====  ============================================  ==================================================
slack ps  stage  start                                         end
========  =====  ============================================  ==================================================
+28.7     s13    u_cdf.s12_low[8]$_DFFE_PP_/QN                 u_range_coder.s13_low_product_msb[22]$_DFFE_PP_/D
+30.9     s16    u_range_coder.s15_raw_value[1]$_DFFE_PP_/QN   u_range_coder.s16_product_lsb[22]$_DFFE_PP_/D
+30.9     s04    u_gap.s03_vertical_northeast[1]$_DFFE_PP_/QN  u_gap.s04_difference[18]$_DFFE_PP_/D
+32.5     s04    u_gap.s03_horizontal_north[1]$_DFFE_PP_/QN    u_gap.s04_gradient[14]$_DFFE_PP_/D
+34.0     s13    u_cdf.s12_high[9]$_DFFE_PP_/QN                u_range_coder.s13_high_product_msb[21]$_DFFE_PP_/D
========  =====  ============================================  ==================================================

Five worst hold paths, func mode, FF:

========  ========  ====================================  =========================================
slack ps  stage     start                                 end
========  ========  ====================================  =========================================
+4.7      s03       scan_in[2]                            u_gap.s03_horizontal_west[2]$_DFFE_PP_/SI
+6.0      u_packer  u_context.s06_first$_DFFE_PP_/QN      u_packer.bank_bytes[0][13]$_DFFE_PP_/SI
+7.1      control   u_window.advance_q_copy51$_DFF_P_/QN  u_window.advance_q_copy52$_DFF_P_/SI
+7.1      control   u_range_coder.advance_q$_DFF_P_/QN    u_range_coder.advance_q_copy0$_DFF_P_/SI
+7.2      control   u_window.advance_q_copy54$_DFF_P_/QN  u_window.advance_q_copy55$_DFF_P_/SI
========  ========  ====================================  =========================================

Worst shift paths, setup at SS and hold at FF:

========  =====  ===============================================  =========================================
slack ps  stage  start                                            end
========  =====  ===============================================  =========================================
+5633.9   port   u_range_coder.bank_held_byte[1][0]$_DFFE_PP_/QN  scan_out[3]
+4.7      s03    scan_in[2]                                       u_gap.s03_horizontal_west[2]$_DFFE_PP_/SI
========  =====  ===============================================  =========================================
