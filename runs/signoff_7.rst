signoff_7: release 1.1, recorded
================================

``make signoff-1.1 SIGNOFF_FLAGS=--record`` ran in the working build on commit ``0e412d0``, whose sources are
those of release 1.1 (the patch ``d9e6dea``, the ECO stages and the configuration
``signoff/lic_engine_eco1.toml``). It checked the bump feed points against the ECO layout's grid, wrote the 1.1
hand-off views, ran the whole sign-off of the ECO layout with ``--record``, and ran the project's seven own
checks and the abstract comparison on it. The sign-off passed every check and wrote its figures to
``runs/signoff.csv`` under ``lic_engine_eco1``, and the own checks passed. The run took 16.3 minutes::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  placement    4 of 4 items passed, 94 s
   PASS  parasitics   3 of 3 items passed, 101 s
   PASS  electrical   13 of 13 items passed, 105 s
   PASS  slack        36 of 36 items passed, 107 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  crossings    5 of 5 items passed, 115 s
   PASS  corners      11 of 11 items passed, 116 s
   PASS  frozen       7 of 7 items passed, 118 s
   PASS  lvs          7 of 7 items passed, 208 s
   PASS  macros       15 of 15 items passed, 240 s
   PASS  bench        16 of 16 items passed, 245 s
   PASS  constrained  19 of 19 items passed, 245 s
   PASS  clocks       16 of 16 items passed, 245 s
   PASS  exceptions   3 of 3 items passed, 245 s
   PASS  sdc          21 of 21 items passed, 245 s
   PASS  coverage     3 of 3 items passed, 287 s
   PASS  power        4 of 4 items passed, 446 s
   PASS  routing      6 of 6 items passed, 540 s
   PASS  gatesim      24 of 24 items passed, 541 s
   PASS  ir           2 of 2 items passed, 613 s
   PASS  equiv        6 of 6 items passed, 647 s
   PASS  mutants      2 of 2 items passed, 766 s
   PASS  drc          3 of 3 items passed, 769 s
   PASS  rtl          7 of 7 items passed, 905 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lic_engine_eco1: 30 passed; not applicable: antenna, levels, faults, record

and the own checks::

   views: 11 passed, 0 failed
   7 passed, 0 failed
   lef-1.1: the 1.1 abstract equals the 1.0 abstract below the header

The frozen check found no change against the routed 1.0 layout beyond its exceptions: 0 in ports, pins, pin
order, outline and placement, and in the clock tree only the restart mark and the spare flops. Its figures and the
ECO's goals:

=================  =============  ======
figure             goal           run
=================  =============  ======
``cells_added``    at most 600    427
``cells_removed``  at most 50     12
``cells_moved``    0              0
``cells_resized``  none set       0
``nets_rerouted``  none set       130
``die_area_um2``   40,165         40,165
=================  =============  ======

=====================================  ================  =================
figure                                 1.0, signoff_6    1.1, signoff_7
=====================================  ================  =================
setup slack, func, SS / TT / FF        +80.0 / +223.8 /  +80.0 / +223.8 /
                                       +281.6 ps         +281.7 ps
hold slack, func, FF / SS              +15.9 / +41.1 ps  +15.4 / +41.1 ps
shift setup at SS                      +5.67 ns          +5.67 ns
static drop, VDD / VSS                 2.31% / 1.21%     2.31% / 1.21%
power (workload)                       80.0 mW           79.9 mW
synthesized cells                      30,498            29,969
placed cells                           36,541            36,956
cell area                              5,464 um2         5,508 um2
coverage, lines / branches             99.8% / 99.4%     99.8% / 99.4%
mutants                                28 of 30, 20/20   30 of 30, 20/20
SLVT, synthesized / routed             13.9% / 8.7%      11.9% / 8.6%
stage balance, least share of s14      88%               88%
=====================================  ================  =================

The worst hold path is now the scan input of the restart mark, which moved to ``apb_clk``, from a snapshot
register on the snapshot's gated clock: +15.4 ps, against +15.9 ps for the worst 1.0 path, which still follows it.
Synthesis of the 1.1 RTL mapped the whole design again, so its cell count differs from 1.0's by 529 cells,
although the layout changed by 17 cells in and 12 out.

Worst paths
-----------

Excerpt of the sign-off's timing data (``make signoff-paths SIGNOFF_NAME=lic_engine_eco1``), slacks in ps:

Five worst setup paths, func mode, SS:

========  =====  =====================================================  =================================================
slack ps  stage  start                                                  end
========  =====  =====================================================  =================================================
+80.0     s11    u_bias.s10_error[0]$_DFFE_PP_/QN                       u_bias.s11_word[16]$_DFFE_PP_/D
+83.3     s11    u_bias.s10_error[0]$_DFFE_PP_/QN                       u_bias.s11_word[17]$_DFFE_PP_/D
+86.4     s13    u_cdf.s12_low[3]$_DFFE_PP_/QN                          u_range_coder.s13_low_product_lsb[22]$_DFFE_PP_/D
+89.5     s12    u_cdf.s11_cum[9][1]$_DFFE_PP_/QN                       u_cdf.s12_cum[9][14]$_DFFE_PP_/D
+90.0     s01    u_line_buffer.s02_ring_column0_above[25]$_DFFE_PP_/QN  u_window.s01_horizontal_north[11]$_DFFE_PP_/D
========  =====  =====================================================  =================================================

Five worst hold paths, func mode, FF:

========  ========  ===================================  =================================================
slack ps  stage     start                                end
========  ========  ===================================  =================================================
+15.4     u_cdc     u_cdc.snap_counts[5]$_DFF_P_/QN      u_cdc.snap_restarted$_DFF_P_/SI
+15.9     macro in  u_bias.s11_address[10]$_DFFE_PP_/QN  u_bias.u_bank_odd.u_macro/addr_in[10]
+17.3     s00       s_axis_tdata[13]                     u_ingest.s00_data[13]$_DFFE_PP_/D
+17.3     macro in  u_cdf.s12_cum[7][14]$_DFFE_PP_/QN    u_cdf.g_quarter[1].u_quarter.u_macro/wdata_in[44]
+17.4     macro in  u_cdf.s12_cum[15][14]$_DFFE_PP_/QN   u_cdf.g_quarter[3].u_quarter.u_macro/wdata_in[44]
========  ========  ===================================  =================================================

Worst shift paths, setup at SS and hold at FF:

========  =====  =================================  ===============================
slack ps  stage  start                              end
========  =====  =================================  ===============================
+5669.9   port   u_packer.fifo[5][21]$_DFFE_PP_/QN  scan_out[4]
+15.4     u_cdc  u_cdc.snap_counts[5]$_DFF_P_/QN    u_cdc.snap_restarted$_DFF_P_/SI
========  =====  =================================  ===============================
