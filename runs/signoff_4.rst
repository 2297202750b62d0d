signoff_4: signed off
=====================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit ``765fc02``. It differs from
``signoff_2`` only in the timing repair after the clock tree and at global routing, which now aims at 60 ps of
setup slack and removes no buffer. The sign-off command passed every check in both modes at the SS, TT and FF
corners, and the project's six own checks passed::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 2.1276 % (at most 3), 14.9 mV at u_cdf.g_quarter[1].u_quarter.u_macro (94.306, 227.76)
           drop/VSS: 1.213 % (at most 3), 8.49 mV at u_cdf.g_quarter[1].u_quarter.u_macro (94.306, 227.76)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS lic_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   stage balance: slowest s04 at 704.1 ps, every judged stage must reach 563.3 ps (80%), 0 short
   6 passed, 0 failed

=====================================  ==============================
figure                                 value
=====================================  ==============================
setup slack, func, SS / TT / FF        +100.0 / +227.3 / +281.0 ps
hold slack, func, SS / TT / FF         +23.4 / +13.0 / +6.5 ps
setup slack, shift, SS                 +5.68 ns
clock latency and skew, core_clk (SS)  164 ps, 18 ps
port skew, clock slew (TT)             10 ps, 31 ps
synthesized cells, placed cells        30,498, 34,478
cell area, macro area                  5,312 um2, 14,765 um2
utilization (cells, taps, macros)      52.2% of the bounding box
power (workload)                       79.6 mW
static IR drop at the bumps            2.13% VDD, 1.21% VSS
interval update after acceptance       17 cycles for every pixel
lightest judged stage                  s21 (packer) at 574 ps, 81% of s04
select and advance fanout              at most 29 sinks
SLVT share                             13.9% synthesized, 10.8% routed
coverage, lines and branches           99.6%, 99.2%
mutants, all and control               28 of 30, 20 of 20
bench pixels per cycle                 0.99953
=====================================  ==============================

The lightest stages are the packer (81%) and the emission's cut stages (85% and 86%), so the margin to the limit of
80% is small there.

Worst paths
-----------

Excerpt of the sign-off's timing data (``make signoff-paths``, read from the run's own folder), slacks in ps:

Five worst setup paths, func mode, SS:

========  =====  =============================================  =========================================
slack ps  stage  start                                          end
========  =====  =============================================  =========================================
+100.0    s08    u_context.s07_depth[0]$_DFFE_PP_/QN            u_context.fc_s08_energy[1]$_DFFE_PP_/D
+100.0    s08    u_context.s07_depth[0]$_DFFE_PP_/QN            u_context.s08_bias_address[0]$_DFFE_PP_/D
+101.5    s04    u_gap.s03_horizontal_north[1]$_DFFE_PP_/QN     u_gap.s04_gradient[17]$_DFFE_PP_/D
+102.5    s17    u_range_coder.s16_low_shifted[0]$_DFFE_PP_/QN  u_range_coder.s17_chunk[12]$_DFFE_PP_/D
+103.7    s07    u_bias.s12_last_error[0]$_DFFE_PP_/QN          u_context.s07_activity[17]$_DFFE_PP_/D
========  =====  =============================================  =========================================

Five worst hold paths, func mode, FF:

========  =======  =================================================  ==================================================
slack ps  stage    start                                              end
========  =======  =================================================  ==================================================
+6.5      control  u_bias.advance_q_copy22$_DFF_P_/QN                 u_bias.advance_q_copy23$_DFF_P_/SI
+6.7      control  u_range_coder.advance_q_copy21$_DFF_P_/QN          u_range_coder.advance_q_copy22$_DFF_P_/SI
+7.0      control  u_gap.advance_q_copy53$_DFF_P_/QN                  u_gap.advance_q_copy54$_DFF_P_/SI
+7.2      s13      u_range_coder.s13_low_product_msb[2]$_DFFE_PP_/QN  u_range_coder.s13_low_product_lsb[11]$_DFFE_PP_/SI
+7.2      control  u_window.advance_q_copy50$_DFF_P_/QN               u_window.advance_q_copy51$_DFF_P_/SI
========  =======  =================================================  ==================================================

Worst shift paths, setup at SS and hold at FF:

========  =======  ===============================================  ==================================
slack ps  stage    start                                            end
========  =======  ===============================================  ==================================
+5675.1   port     u_range_coder.bank_held_byte[1][0]$_DFFE_PP_/QN  scan_out[3]
+6.5      control  u_bias.advance_q_copy22$_DFF_P_/QN               u_bias.advance_q_copy23$_DFF_P_/SI
========  =======  ===============================================  ==================================
