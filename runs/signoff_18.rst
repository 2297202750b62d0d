signoff_18: release run of releases 1.0 to 1.6
==============================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit ``cdd137f`` beside an empty build
folder, with the thread counts pinned as in every run, and took 123.2 minutes. It rebuilt releases 1.0 to 1.5 and
signed each off again under the release bars, then built release 1.6 from its patch, synthesized it, laid it out
in release 1.4's outline, wrote its views and signed it off. Every release ended in SIGNOFF PASS with nothing open,
the own checks passed on all seven layouts, and the routed DEF, netlist and SPEF of 1.0 to 1.5 equal their sums
(18 of 18 files ``OK``)::

   SIGNOFF PASS lic_engine: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lic_engine_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lic_engine_1g25: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lic_engine_1g25_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lic_engine_1g25_lp: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lic_engine_1g25_compact: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS lic_engine_1g25_sram: 32 passed; not applicable: antenna, levels
   signoff verdict: 7 runs as required

Release 1.6's sign-off, ``signoff run signoff/lic_engine_1g25_sram.toml --release``, and its own checks::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  frozen       4 of 4 items passed, 76 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  parasitics   3 of 3 items passed, 108 s
   PASS  electrical   13 of 13 items passed, 109 s
   PASS  slack        36 of 36 items passed, 111 s
   PASS  crossings    5 of 5 items passed, 113 s
   PASS  corners      11 of 11 items passed, 113 s
   PASS  lvs          7 of 7 items passed, 169 s
   PASS  coverage     3 of 3 items passed, 224 s
   PASS  macros       15 of 15 items passed, 248 s
   PASS  clocks       16 of 16 items passed, 250 s
   PASS  constrained  19 of 19 items passed, 250 s
   PASS  sdc          21 of 21 items passed, 250 s
   PASS  exceptions   3 of 3 items passed, 250 s
   PASS  bench        16 of 16 items passed, 284 s
   PASS  power        4 of 4 items passed, 374 s
   PASS  gatesim      24 of 24 items passed, 516 s
   PASS  ir           2 of 2 items passed, 534 s
   PASS  routing      6 of 6 items passed, 538 s
   PASS  equiv        6 of 6 items passed, 601 s
   PASS  drc          3 of 3 items passed, 653 s
   PASS  mutants      2 of 2 items passed, 693 s
   PASS  rtl          7 of 7 items passed, 870 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 96 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lic_engine_1g25_sram: 32 passed; not applicable: antenna, levels
   views: 11 passed, 0 failed
   7 passed, 0 failed
   lef-1.6: PASS, equal outside the supply shapes on M8
   idle-assertions-1.6: PASS, no gate opened where it must be closed
   scan-assertions-1.6: PASS, every clock gate open through the shift and no assertion fired

The record check held every figure of 1.6 to that of ``signoff_17`` and every figure came out equal: 59.749 mW on
the workload, setup +77.0 ps at SS, hold +15.5 ps at FF, a die box of 40,165 um2. The routed DEF, netlist and SPEF
of 1.6 are byte for byte those of the working build of ``signoff_17``, and their sums join
``runs/release_sums.sha256``. The views rebuilt in this run equal those committed in ``views/1.6/`` (rebuilt, 7 of
7). The frozen check found release 1.4's ports, pins, pin order and outline unchanged, the faults check caught all
five faults, and the mutant draw caught 30 of 30 and 19 of 20 in control logic.

Worst paths and clock-gating checks of release 1.6 (``make signoff-paths SIGNOFF_NAME=lic_engine_1g25_sram``,
slacks in ps; in the last table the first three rows are setup at SS and the last three hold at FF)::

   Five worst setup paths, func mode, SS:
   
   ========  =====  ============================================  =============================================
   slack ps  stage  start                                         end
   ========  =====  ============================================  =============================================
   +77.0     s16    u_range_coder.s15_raw_value[11]$_DFFE_PP_/QN  u_range_coder.s16_product_msb[21]$_DFFE_PP_/D
   +78.4     s12    u_cdf.s11_cum[11][1]$_DFFE_PP_/QN             u_cdf.s12_cum[11][7]$_DFFE_PP_/D
   +79.3     s12    u_cdf.s11_cum[15][3]$_DFFE_PP_/QN             u_cdf.s12_cum[15][11]$_DFFE_PP_/D
   +79.4     s03    u_window.s02_northeast2[0]$_DFFE_PP_/QN       u_gap.s03_vertical_northeast[15]$_DFFE_PP_/D
   +79.9     s10    u_bias.u_bank_even.u_macro/rd_out[6]          u_bias.s10_error[13]$_DFFE_PP_/D
   ========  =====  ============================================  =============================================
   
   Five worst hold paths, func mode, FF:
   
   ========  ========  =======================================  =======================================
   slack ps  stage     start                                    end
   ========  ========  =======================================  =======================================
   +15.5     macro in  u_bias.s11_word[17]$_DFFE_PP_/QN         u_bias.u_bank_even.u_macro/wd_in[17]
   +15.6     s03       u_binary.advance_q_copy2$_DFF_P_/QN      u_binary.s03_pixel_same[0]$_DFFE_PP_/SI
   +16.3     s04       u_gap.s04_valid$_DFFE_PP_/QN             u_gap.s04_west2[0]$_DFFE_PP_/SI
   +17.1     s10       u_bias.s10_held_word[31]$_DFF_P_/QN      u_bias.s10_held_word[32]$_DFF_P_/SI
   +17.2     s17       u_range_coder.s17_count[5]$_DFFE_PP_/QN  u_range_coder.s17_first$_DFFE_PP_/SI
   ========  ========  =======================================  =======================================
   
   Worst shift paths, setup at SS and hold at FF:
   
   ========  ========  ====================================  ====================================
   slack ps  stage     start                                 end
   ========  ========  ====================================  ====================================
   +5691.0   port      u_range_coder.s19_flush$_DFFE_PP_/QN  scan_out[5]
   +15.5     macro in  u_bias.s11_word[17]$_DFFE_PP_/QN      u_bias.u_bank_even.u_macro/wd_in[17]
   ========  ========  ====================================  ====================================
   
   Worst clock-gate enable checks, func mode, setup at SS and hold at FF:
   
   ========  =============  ==============================================  =============================================
   slack ps  stage          start                                           end
   ========  =============  ==============================================  =============================================
   +108.7    u_ingest       s_axis_tuser[1]                                 u_ingest.u_image_gate.u_icg/ENA
   +142.2    u_packer       u_range_coder.s20_stripe[0]_copy0$_DFFE_PP_/QN  u_packer.g_entry[3].u_entry_gate.u_icg/ENA

The hand-off views that this run wrote and that are not committed:

=====================  ===========  ================================================================
view                   bytes        SHA-256
=====================  ===========  ================================================================
``lic_engine.gds``     64,340,274   ``bfdb13591d3ad81d69ece95b55496a8e2e46d48a442e259421081d99e5a403d7``
``lic_engine.v``       8,128,552    ``f9754eb9b72ca24705bda8fde5435fe8cd6aafa3f83c45423bf6c559a47b27f2``
``lic_engine.spef``    38,557,110   ``a682f8b2993fb2506299bd946963dd928359f4876422586492b968a37818b4b5``
=====================  ===========  ================================================================

The release commit ``cdd137f`` is tagged ``v1.6``. The layout is drawn in ``lic_engine_1.6_routed.png``.
