signoff_8: release 1.1, with 1.0 rebuilt
========================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit ``7683ee1``, the release commit of
1.1, which holds the record of `signoff_7 <signoff_7.rst>`_. It built release 1.0 from its sources, wrote its
views and signed it off again under the release bars, then built release 1.1 (the patched copy, its synthesis and
the ECO on the routed 1.0 layout), wrote its views and signed it off under the release bars. Both ended in
SIGNOFF PASS with nothing open, and the own checks passed on both layouts. The run took 39.7 minutes.

Release 1.0, ``signoff run signoff/lic_engine.toml --release``::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 46 s
   PASS  bench        16 of 16 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 117 s
   PASS  electrical   13 of 13 items passed, 118 s
   PASS  slack        36 of 36 items passed, 121 s
   PASS  crossings    5 of 5 items passed, 126 s
   PASS  corners      11 of 11 items passed, 127 s
   PASS  lvs          7 of 7 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 161 s
   PASS  macros       15 of 15 items passed, 242 s
   PASS  constrained  19 of 19 items passed, 245 s
   PASS  clocks       16 of 16 items passed, 245 s
   PASS  sdc          21 of 21 items passed, 245 s
   PASS  exceptions   3 of 3 items passed, 245 s
   PASS  power        4 of 4 items passed, 254 s
   PASS  ir           2 of 2 items passed, 519 s
   PASS  routing      6 of 6 items passed, 529 s
   PASS  gatesim      24 of 24 items passed, 575 s
   PASS  equiv        6 of 6 items passed, 620 s
   PASS  mutants      2 of 2 items passed, 732 s
   PASS  drc          3 of 3 items passed, 732 s
   PASS  rtl          7 of 7 items passed, 947 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 32 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lic_engine: 31 passed; not applicable: frozen, antenna, levels

   views: 11 passed, 0 failed
   7 passed, 0 failed

Release 1.1, ``signoff run signoff/lic_engine_eco1.toml --release``::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  parasitics   3 of 3 items passed, 144 s
   PASS  electrical   13 of 13 items passed, 146 s
   PASS  design       14 of 14 items passed, 147 s
   PASS  slack        36 of 36 items passed, 149 s
   PASS  frozen       7 of 7 items passed, 156 s
   PASS  corners      11 of 11 items passed, 156 s
   PASS  crossings    5 of 5 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 289 s
   PASS  constrained  19 of 19 items passed, 325 s
   PASS  clocks       16 of 16 items passed, 325 s
   PASS  sdc          21 of 21 items passed, 325 s
   PASS  exceptions   3 of 3 items passed, 325 s
   PASS  macros       15 of 15 items passed, 360 s
   PASS  bench        16 of 16 items passed, 361 s
   PASS  power        4 of 4 items passed, 437 s
   PASS  ir           2 of 2 items passed, 576 s
   PASS  routing      6 of 6 items passed, 595 s
   PASS  gatesim      24 of 24 items passed, 629 s
   PASS  equiv        6 of 6 items passed, 761 s
   PASS  drc          3 of 3 items passed, 832 s
   PASS  mutants      2 of 2 items passed, 853 s
   PASS  rtl          7 of 7 items passed, 1006 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lic_engine_eco1: 31 passed; not applicable: antenna, levels, faults

   views: 11 passed, 0 failed
   7 passed, 0 failed
   lef-1.1: the 1.1 abstract equals the 1.0 abstract below the header

Release 1.0 came out as signed: its routed DEF equals that of the release run ``signoff_6``, and its netlist and
SPEF have the sums of the 1.0 release notes. Its record check held every figure to ``signoff_5``'s record, and its
committed views, whose headers still name commit ``e3542e5``, equal the rebuilt ones. Release 1.1's ECO DEF equals
that of ``signoff_7``, and its figures lie within the record of ``signoff_7`` (setup +80.0 ps at SS, hold +15.4
ps at FF, drop 2.31% and 1.21%, 79.9 mW, 427 cells added, 12 removed, none moved).

The hand-off build products of release 1.1 (``build/eco1/handoff/``), as this run wrote them:

=====================  ===========  ================================================================
view                   bytes        SHA-256
=====================  ===========  ================================================================
``lic_engine.gds``     64,639,484   ``f2003dadff81931de6988e7129f9409574c24d305af8b99cd957140a496992cb``
``lic_engine.v``       8,357,822    ``50adeaae27a1d15a99b4a83c5d6f1ab35a4d8a71619a4999b0d84a5cb3cb1bfe``
``lic_engine.spef``    37,222,172   ``8195928a3cf0132916e9056315c25803a6dcb67e1f572e2ffcbf418d10867822``
=====================  ===========  ================================================================

The netlist and the SPEF equal those of the working build of ``signoff_7``. The GDS sum changes with the time
stamp in its header.

Worst paths of release 1.1
--------------------------

Excerpt of the sign-off's timing data (``make signoff-paths SIGNOFF_NAME=lic_engine_eco1``), slacks in ps, equal
to those of ``signoff_7``:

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
