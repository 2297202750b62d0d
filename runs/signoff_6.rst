signoff_6: release 1.0
======================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit ``31baf48``, the release commit, which
holds the record of `signoff_5 <signoff_5.rst>`_. It rebuilt the synthesis, the layout and the hand-off views, and
the sign-off command applied the release bars: nothing may be open, and the run's figures must lie within 2% of
``runs/signoff.csv``. It passed every check, the record among them, with no item open, and ``make handoff`` and the
project's seven own checks passed. The run took 23.5 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  parasitics   3 of 3 items passed, 155 s
   PASS  electrical   13 of 13 items passed, 156 s
   PASS  crossings    5 of 5 items passed, 158 s
   PASS  slack        36 of 36 items passed, 160 s
   PASS  corners      11 of 11 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 206 s
   PASS  bench        16 of 16 items passed, 275 s
   PASS  exceptions   3 of 3 items passed, 337 s
   PASS  constrained  19 of 19 items passed, 337 s
   PASS  clocks       16 of 16 items passed, 337 s
   PASS  sdc          21 of 21 items passed, 337 s
   PASS  power        4 of 4 items passed, 385 s
   PASS  macros       15 of 15 items passed, 404 s
   PASS  coverage     3 of 3 items passed, 424 s
   PASS  ir           2 of 2 items passed, 516 s
   PASS  gatesim      24 of 24 items passed, 545 s
   PASS  routing      6 of 6 items passed, 756 s
   PASS  equiv        6 of 6 items passed, 810 s
   PASS  drc          3 of 3 items passed, 885 s
   PASS  mutants      2 of 2 items passed, 921 s
   PASS  rtl          7 of 7 items passed, 1108 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 35 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lic_engine: 31 passed; not applicable: frozen, antenna, levels

and the own checks::

   views: 11 passed, 0 failed
   7 passed, 0 failed

Its layout is the layout of ``signoff_5``: the routed DEF, the netlist and the SPEF of the two runs are equal byte
for byte, and so are the worst paths below. The figures of the two runs agree (setup +80.0 ps at SS, hold +15.9 ps
at FF, drop 2.31%, power 80.0 mW, die box 40,165 um2). The GDS differs only in the time stamp of its header.

The hand-off's build products, as ``make handoff`` wrote them in this run:

=====================  ===========  ================================================================
view                   bytes        SHA-256
=====================  ===========  ================================================================
``lic_engine.gds``     64,445,314   ``66714bd98301ca600c93c124d769c262ff7d9fb5559febbd8b080193a240f687``
``lic_engine.v``       8,328,408    ``22366f24e7b09ffe16a72bf83e6e7f44e926d247fc181bd5fc6fca964debd0c5``
``lic_engine.spef``    37,069,204   ``e5f2979644d90186a2ac737f1cf9858f874677c9ff10b5e4471061137ad9c577``
=====================  ===========  ================================================================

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
