signoff_16: release run of releases 1.0 to 1.5
==============================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit ``cc9c852`` beside an empty build
folder, with the thread counts pinned as in every run, and took 107.9 minutes. It rebuilt releases 1.0 to 1.4 and
signed each off again under the release bars, then built release 1.5 from its patch, synthesized it, laid it out
in the smaller L, wrote its views and signed it off. Every release ended in SIGNOFF PASS with nothing open, the own
checks passed on all six layouts, and the routed DEF, netlist and SPEF of 1.0 to 1.4 equal their sums (15 of 15
files ``OK``)::

   SIGNOFF PASS lic_engine: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lic_engine_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lic_engine_1g25: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lic_engine_1g25_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lic_engine_1g25_lp: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lic_engine_1g25_compact: 32 passed; not applicable: antenna, levels
   signoff verdict: 6 runs as required

Release 1.5's sign-off, ``signoff run signoff/lic_engine_1g25_compact.toml --release``::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  parasitics   3 of 3 items passed, 85 s
   PASS  electrical   13 of 13 items passed, 87 s
   PASS  slack        36 of 36 items passed, 88 s
   PASS  crossings    5 of 5 items passed, 90 s
   PASS  corners      11 of 11 items passed, 96 s
   PASS  frozen       2 of 2 items passed, 102 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  lvs          7 of 7 items passed, 160 s
   PASS  clocks       16 of 16 items passed, 205 s
   PASS  constrained  19 of 19 items passed, 205 s
   PASS  sdc          21 of 21 items passed, 205 s
   PASS  exceptions   3 of 3 items passed, 205 s
   PASS  bench        16 of 16 items passed, 221 s
   PASS  coverage     3 of 3 items passed, 264 s
   PASS  routing      6 of 6 items passed, 302 s
   PASS  macros       15 of 15 items passed, 314 s
   PASS  power        4 of 4 items passed, 358 s
   PASS  gatesim      24 of 24 items passed, 468 s
   PASS  ir           2 of 2 items passed, 498 s
   PASS  equiv        6 of 6 items passed, 514 s
   PASS  drc          3 of 3 items passed, 539 s
   PASS  mutants      2 of 2 items passed, 590 s
   PASS  rtl          7 of 7 items passed, 757 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 74 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lic_engine_1g25_compact: 32 passed; not applicable: antenna, levels

and its own checks, the netlist check and the idle run with the gate-closed assertions::

   bump sources: signoff/lic_engine_1g25_compact.toml holds the feed points of the routed grid
   6 passed, 0 failed
   views: 11 passed, 0 failed
   netlist-1.5: the synthesized netlist equals release 1.4's
   idle-assertions-1.5: PASS, no gate opened where it must be closed

The record check held every figure of 1.5 to that of ``signoff_15`` and every figure came out equal: a die box of
33,888 um2, 76.509 mW on the workload, setup +76.0 ps at SS, hold +11.0 ps at FF. The routed DEF, netlist and SPEF
of 1.5 are byte for byte those of the working build of ``signoff_15``, and their sums join
``runs/release_sums.sha256``. The views rebuilt in this run equal those committed in ``views/1.5/`` (rebuilt, 7 of
7). The faults check caught release 1.4's three surviving mutants, planted by hand, with the gate-closed
assertions, while the sign-off's own draw, which runs without the RTL's assertions, still counts them among its
survivors (28 of 30 and 19 of 20 caught).

Worst paths and clock-gating checks of release 1.5 (``make signoff-paths SIGNOFF_NAME=lic_engine_1g25_compact``,
slacks in ps; in the last table the first three rows are setup at SS and the last three hold at FF)::

   Five worst setup paths, func mode, SS:

   ========  ========  =========================================  ==================================================
   slack ps  stage     start                                      end
   ========  ========  =========================================  ==================================================
   +76.0     s12       u_cdf.s11_cum[15][0]$_DFFE_PP_/QN          u_cdf.s12_cum[15][14]$_DFFE_PP_/D
   +76.3     s12       u_cdf.s11_cum[15][0]$_DFFE_PP_/QN          u_cdf.s12_cum[15][12]$_DFFE_PP_/D
   +76.6     s13       u_cdf.s12_high[3]$_DFFE_PP_/QN             u_range_coder.s13_high_product_lsb[17]$_DFFE_PP_/D
   +77.0     s04       u_gap.s03_horizontal_west[2]$_DFFE_PP_/QN  u_gap.s04_difference[18]$_DFFE_PP_/D
   +77.0     u_ingest  s_axis_tuser[1]                            u_ingest.u_image_gate.u_icg/ENA
   ========  ========  =========================================  ==================================================

   Five worst hold paths, func mode, FF:

   ========  ========  ============================================  =================================================
   slack ps  stage     start                                         end
   ========  ========  ============================================  =================================================
   +11.0     s19       scan_in[6]                                    u_range_coder.s19_stripe[0]$_DFFE_PP_/SI
   +16.1     s00       u_ingest.s00_col1$_DFFE_PP_/QN                u_ingest.s00_column[0]$_DFFE_PP_/SI
   +16.6     s02       u_line_buffer.s02_held_word[31]$_DFFE_PP_/QN  u_line_buffer.s02_held_word[3]$_DFFE_PP_/SI
   +17.4     macro in  u_cdf.s12_cum[14][13]$_DFFE_PP_/QN            u_cdf.g_quarter[3].u_quarter.u_macro/wdata_in[28]
   +17.5     s09       u_context.s08_last_error[3]$_DFFE_PP_/QN      u_bias.s09_last_error[3]$_DFFE_PP_/D
   ========  ========  ============================================  =================================================

   Worst shift paths, setup at SS and hold at FF:

   ========  =====  =====================================  ========================================
   slack ps  stage  start                                  end
   ========  =====  =====================================  ========================================
   +5709.4   port   u_gap.s04_threshold80[5]$_DFFE_PP_/QN  scan_out[2]
   +11.0     s19    scan_in[6]                             u_range_coder.s19_stripe[0]$_DFFE_PP_/SI
   ========  =====  =====================================  ========================================

   Worst clock-gate enable checks, func mode, setup at SS and hold at FF:

   ========  ==========  ========================================  ===========================================
   slack ps  stage       start                                     end
   ========  ==========  ========================================  ===========================================
   +77.0     u_ingest    s_axis_tuser[1]                           u_ingest.u_image_gate.u_icg/ENA
   +154.6    u_packer    u_packer.write_pointer[2]$_DFF_P_/QN      u_packer.g_entry[5].u_entry_gate.u_icg/ENA
   +162.4    u_packer    u_range_coder.s20_stripe[0]$_DFFE_PP_/QN  u_packer.g_entry[14].u_entry_gate.u_icg/ENA
   +93.6     u_apb_regs  apb_penable                               u_apb_regs.u_config_gate.u_icg/ENA
   +94.1     u_ingest    u_ingest.reload_history[3]$_DFF_P_/QN     u_ingest.u_base_gate.u_icg/ENA
   +102.7    u_packer    u_range_coder.s20_stripe[2]$_DFFE_PP_/QN  u_packer.g_bank[1].u_bank_gate.u_icg/ENA
   ========  ==========  ========================================  ===========================================


The hand-off views that this run wrote and that are not committed:

=====================  ===========  ================================================================
view                   bytes        SHA-256
=====================  ===========  ================================================================
``lic_engine.gds``     59,452,530   ``f7ec1239a28706d2e94805f841e1f2f0b3bc2b13e32d2aae6f6c446ec434fe8d``
``lic_engine.v``       7,389,585    ``019e3c50df75afd3132c29b407497d2dfe7875d774e617846c8a7e675decb72a``
``lic_engine.spef``    38,406,363   ``5f59ea634e3865483c6fc4067fee1846e78498e925ce65cb80fb67fdda802bac``
=====================  ===========  ================================================================

The release commit ``cc9c852`` is tagged ``v1.5``.
