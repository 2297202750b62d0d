signoff_5: closure in the frozen outline
========================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit ``228dfa5``, the layout of
`route_6 <route_6.rst>`_ in the outline frozen at 53% of the L (core box 160.056 x 240.030 um, die box
164.376 x 244.350 um). It built the synthesis, the layout and the hand-off views, and the sign-off command passed
every check in both modes at the SS, TT and FF corners, including the goals on the die area and the bench's
pixels per cycle, the rebuilt check on the seven committed views and the two planted faults. The project's seven
own checks passed. The run took 20.8 minutes. An earlier start of the same run with ``--record --release`` stopped
at once, because the sign-off command records figures only in a run of its own::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off's verdicts::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  crossings    5 of 5 items passed, 174 s
   PASS  parasitics   3 of 3 items passed, 176 s
   PASS  electrical   13 of 13 items passed, 177 s
   PASS  slack        36 of 36 items passed, 181 s
   PASS  corners      11 of 11 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 195 s
   PASS  bench        16 of 16 items passed, 209 s
   PASS  lvs          7 of 7 items passed, 236 s
   PASS  constrained  19 of 19 items passed, 391 s
   PASS  clocks       16 of 16 items passed, 391 s
   PASS  exceptions   3 of 3 items passed, 391 s
   PASS  sdc          21 of 21 items passed, 391 s
   PASS  macros       15 of 15 items passed, 429 s
   PASS  power        4 of 4 items passed, 464 s
   PASS  routing      6 of 6 items passed, 643 s
   PASS  ir           2 of 2 items passed, 716 s
   PASS  gatesim      24 of 24 items passed, 728 s
   PASS  mutants      2 of 2 items passed, 921 s
   PASS  equiv        6 of 6 items passed, 923 s
   PASS  drc          3 of 3 items passed, 930 s
   PASS  rtl          7 of 7 items passed, 1105 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 46 s
   SIGNOFF PASS lic_engine: 30 passed; not applicable: frozen, antenna, levels, record

and the own checks::

   stage balance: slowest s14 at 748.8 ps, every judged stage must reach 599.0 ps (80%), 0 short
   fanout: highest 29 sinks, limit 32, 0 of 337 registers over
   vt: build/layout/lic_engine.final.def: 36541 cells, RVT 27763, LVT 5594, SLVT 3184 (8.7%, limit 32%) ok
   views: 11 passed, 0 failed
   7 passed, 0 failed

Against the signed-off layout of the old outline:

=====================================  ==============================  ==============================
figure                                 signoff_4 (``765fc02``)         signoff_5 (``228dfa5``)
=====================================  ==============================  ==============================
die box                                165.024 x 245.430 um, 40,502    164.376 x 244.350 um, 40,165
                                       um2                             um2 (goal at most 40,250)
setup slack, func, SS / TT / FF        +100.0 / +227.3 / +281.0 ps     +80.0 / +223.8 / +281.6 ps
hold slack, func, SS / TT / FF         +23.4 / +13.0 / +6.5 ps         +41.1 / +27.8 / +15.9 ps
setup slack, shift, SS                 +5.68 ns                        +5.67 ns
clock latency and skew, core_clk (SS)  164 ps, 18 ps                   168 ps, 20 ps
port skew, clock slew (TT)             10 ps, 31 ps                    9 ps, 28 ps
synthesized cells, placed cells        30,498, 34,478                  30,498, 36,541
cell area, macro area                  5,312 um2, 14,765 um2           5,464 um2, 14,765 um2
utilization (cells, taps, macros)      52.2% of the bounding box       53.1% of the bounding box
power (workload)                       79.6 mW                         80.0 mW
static IR drop at the bumps            2.13% VDD, 1.21% VSS            2.31% VDD, 1.21% VSS
interval update after acceptance       17 cycles for every pixel       17 cycles for every pixel
lightest judged stage                  s21 at 81% (without wires)      s20 at 88% of s14 (748.8 ps)
select and advance fanout              at most 29 sinks                at most 29 sinks
SLVT share                             13.9% synthesized, 10.8%        13.9% synthesized, 8.7% routed
                                       routed
coverage, lines and branches           99.6%, 99.2%                    99.8%, 99.4%
mutants, all and control               28 of 30, 20 of 20              28 of 30, 20 of 20
bench pixels per cycle                 0.99953                         0.99953
=====================================  ==============================  ==============================

Hold gained from the repair margin of 20 ps, and its worst path is now a path into a bias macro's address pin
rather than a scan hop. The repair inserted 3,097 hold buffers (2,798 after the clock tree and 299 at global
routing), against 1,084 in ``signoff_4``, which accounts for most of the 2,063 more placed cells. Setup came down
by 20 ps, and its worst path moved from the context stage s08 to the bias stage s11. Its cause was not looked
into further, because 80 ps remain. The stage balance of ``signoff_4`` was measured without the wires
(runs/stage_balance.rst), so the two rows of the lightest stage are not alike. Paths through the macros rest on their typical-only
views, and power and drop on the macro powers that the specification assumes, so those figures are estimates.

Worst paths
-----------

Excerpt of the sign-off's timing data (``make signoff-paths``), slacks in ps:

Five worst setup paths, func mode, SS:

========  =====  =====================================================  =================================================
slack ps  stage  start                                                  end
========  =====  =====================================================  =================================================
+80.0     s11    u_bias.s10_error[0]$_DFFE_PP_/QN                       u_bias.s11_word[16]$_DFFE_PP_/D
+83.3     s11    u_bias.s10_error[0]$_DFFE_PP_/QN                       u_bias.s11_word[17]$_DFFE_PP_/D
+86.9     s13    u_cdf.s12_low[3]$_DFFE_PP_/QN                          u_range_coder.s13_low_product_lsb[22]$_DFFE_PP_/D
+89.5     s12    u_cdf.s11_cum[9][1]$_DFFE_PP_/QN                       u_cdf.s12_cum[9][14]$_DFFE_PP_/D
+90.0     s01    u_line_buffer.s02_ring_column0_above[25]$_DFFE_PP_/QN  u_window.s01_horizontal_north[11]$_DFFE_PP_/D
========  =====  =====================================================  =================================================

Five worst hold paths, func mode, FF:

========  ========  ===================================  =================================================
slack ps  stage     start                                end
========  ========  ===================================  =================================================
+15.9     macro in  u_bias.s11_address[10]$_DFFE_PP_/QN  u_bias.u_bank_odd.u_macro/addr_in[10]
+17.3     s00       s_axis_tdata[13]                     u_ingest.s00_data[13]$_DFFE_PP_/D
+17.3     macro in  u_cdf.s12_cum[7][14]$_DFFE_PP_/QN    u_cdf.g_quarter[1].u_quarter.u_macro/wdata_in[44]
+17.4     macro in  u_cdf.s12_cum[15][14]$_DFFE_PP_/QN   u_cdf.g_quarter[3].u_quarter.u_macro/wdata_in[44]
+17.4     s05       u_gap.s04_gradient[14]$_DFFE_PP_/QN  u_gap.s05_gradient[2]$_DFFE_PP_/SI
========  ========  ===================================  =================================================

Worst shift paths, setup at SS and hold at FF:

========  ========  ===================================  =====================================
slack ps  stage     start                                end
========  ========  ===================================  =====================================
+5669.7   port      u_packer.fifo[5][21]$_DFFE_PP_/QN    scan_out[4]
+15.9     macro in  u_bias.s11_address[10]$_DFFE_PP_/QN  u_bias.u_bank_odd.u_macro/addr_in[10]
========  ========  ===================================  =====================================
