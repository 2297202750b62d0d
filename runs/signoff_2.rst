signoff_2: whole sign-off with the bump-fed grid
================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit ``5b72dff``, which has the grid of
`ir_drop <ir_drop.rst>`_ and the RTL frozen at ``e452994``. The sign-off command passed every check in both modes at
the SS, TT and FF corners::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS lic_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==============================
figure                                 value
=====================================  ==============================
setup slack, func, SS / TT / FF        +19.5 / +191.6 / +251.8 ps
hold slack, func, SS / TT / FF         +23.2 / +12.6 / +6.1 ps
setup slack, shift, SS                 +5.65 ns
clock latency and skew, core_clk (SS)  166 ps, 15 ps
port skew, clock slew (TT)             9 ps, 30 ps
synthesized cells, placed cells        30,498, 34,156
cell area, macro area                  5,283 um2, 14,765 um2
utilization (cells, taps, macros)      52.2% of the bounding box
power (workload)                       79.4 mW
static IR drop at the bumps            2.13% VDD, 1.21% VSS
coverage, lines and branches           99.6%, 99.2%
mutants, all and control               28 of 30, 20 of 20
bench pixels per cycle                 0.99953
=====================================  ==============================

Of the project's own checks, five passed (latency 17 cycles, fanout, Vt share, four-state, scan shift) and the
stage balance failed by one stage. The denser M5 over the macros moved the routing, and the first cut stage fell
to 78% of the slowest stage::

   s16     112     780.1      49.4   1.00  ok      u_range_coder.s15_raw_value[4] -> u_range_coder.s16_product_lsb[22]
   s19      63     611.4     208.4   0.78  short   u_range_coder.s18_held_byte[1] -> u_range_coder.s19_byte_count[0]
   stage balance: slowest s16 at 780.1 ps, every judged stage must reach 624.1 ps (80%), 1 short

Worst paths
-----------

Excerpt of the sign-off's timing data (``make signoff-paths``, read from the run's own folder), slacks in ps:

Five worst setup paths, func mode, SS:

========  =====  ===========================================  ==================================================
slack ps  stage  start                                        end
========  =====  ===========================================  ==================================================
+19.5     s13    u_cdf.s12_high[2]$_DFFE_PP_/QN               u_range_coder.s13_high_product_lsb[23]$_DFFE_PP_/D
+20.5     s16    u_range_coder.s15_raw_value[4]$_DFFE_PP_/QN  u_range_coder.s16_product_lsb[22]$_DFFE_PP_/D
+20.7     s16    u_range_coder.s15_raw_value[8]$_DFFE_PP_/QN  u_range_coder.s16_product_msb[20]$_DFFE_PP_/D
+20.8     s16    u_range_coder.s15_raw_value[8]$_DFFE_PP_/QN  u_range_coder.s16_product_msb[16]$_DFFE_PP_/D
+21.2     s16    u_range_coder.s15_raw_value[4]$_DFFE_PP_/QN  u_range_coder.s16_product_lsb[16]$_DFFE_PP_/D
========  =====  ===========================================  ==================================================

Five worst hold paths, func mode, FF:

========  =======  =================================================  ==================================================
slack ps  stage    start                                              end
========  =======  =================================================  ==================================================
+6.1      control  u_bias.advance_q_copy12$_DFF_P_/QN                 u_bias.advance_q_copy13$_DFF_P_/SI
+6.5      control  u_window.advance_q_copy50$_DFF_P_/QN               u_window.advance_q_copy51$_DFF_P_/SI
+6.7      s13      u_range_coder.s13_low_product_msb[2]$_DFFE_PP_/QN  u_range_coder.s13_low_product_lsb[11]$_DFFE_PP_/SI
+6.7      control  u_window.advance_q_copy54$_DFF_P_/QN               u_window.advance_q_copy55$_DFF_P_/SI
+6.8      control  u_gap.advance_q_copy34$_DFF_P_/QN                  u_gap.advance_q_copy35$_DFF_P_/SI
========  =======  =================================================  ==================================================

Worst shift paths, setup at SS and hold at FF:

========  =======  ===============================================  ==================================
slack ps  stage    start                                            end
========  =======  ===============================================  ==================================
+5652.3   port     u_range_coder.bank_held_byte[1][0]$_DFFE_PP_/QN  scan_out[3]
+6.1      control  u_bias.advance_q_copy12$_DFF_P_/QN               u_bias.advance_q_copy13$_DFF_P_/SI
========  =======  ===============================================  ==================================
