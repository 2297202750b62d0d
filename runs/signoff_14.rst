signoff_14: release run of releases 1.0 to 1.4
==============================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit ``e051d58`` beside an empty build
folder, with the thread counts pinned as in every run, and took 93.9 minutes. It rebuilt releases 1.0, 1.1, 1.2
and 1.3 and signed each off again under the release bars, then built release 1.4 from its patch, synthesized it,
laid it out, wrote its views and signed it off. Every release ended in SIGNOFF PASS with nothing open, the own
checks passed on all five layouts, and the routed DEF, netlist and SPEF of 1.0 to 1.3 equal their sums::

   SIGNOFF PASS lic_engine: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lic_engine_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lic_engine_1g25: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lic_engine_1g25_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lic_engine_1g25_lp: 31 passed; not applicable: antenna, levels, faults
   signoff verdict: 5 runs as required

Release 1.4's sign-off, ``signoff run signoff/lic_engine_1g25_lp.toml --release``::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  parasitics   3 of 3 items passed, 93 s
   PASS  electrical   13 of 13 items passed, 100 s
   PASS  slack        36 of 36 items passed, 104 s
   PASS  crossings    5 of 5 items passed, 108 s
   PASS  frozen       4 of 4 items passed, 115 s
   PASS  corners      11 of 11 items passed, 116 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  placement    4 of 4 items passed, 119 s
   PASS  lvs          7 of 7 items passed, 216 s
   PASS  coverage     3 of 3 items passed, 221 s
   PASS  constrained  19 of 19 items passed, 248 s
   PASS  clocks       16 of 16 items passed, 249 s
   PASS  sdc          21 of 21 items passed, 249 s
   PASS  exceptions   3 of 3 items passed, 249 s
   PASS  bench        16 of 16 items passed, 272 s
   PASS  macros       15 of 15 items passed, 416 s
   PASS  power        4 of 4 items passed, 416 s
   PASS  ir           2 of 2 items passed, 530 s
   PASS  routing      6 of 6 items passed, 545 s
   PASS  gatesim      24 of 24 items passed, 616 s
   PASS  equiv        6 of 6 items passed, 694 s
   PASS  drc          3 of 3 items passed, 759 s
   PASS  mutants      2 of 2 items passed, 799 s
   PASS  rtl          7 of 7 items passed, 968 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lic_engine_1g25_lp: 31 passed; not applicable: antenna, levels, faults

and its own checks::

   views: 11 passed, 0 failed
   7 passed, 0 failed
   lef-1.4: the 1.4 abstract equals the 1.3 abstract below the header

The record check held every figure of 1.4 to that of ``signoff_13``, and every figure came out equal: 76.225 mW on
the workload, setup +85.9 ps at SS, hold +13.1 ps at FF. The routed DEF, netlist and SPEF of 1.4 are byte for
byte those of the working build of ``signoff_13``, and their sums join ``runs/release_sums.sha256``. The views
rebuilt in this run equal those committed in ``views/1.4/`` (rebuilt, 7 of 7).

Worst paths of release 1.4::

   +85.9     s13       u_cdf.s12_high[3]$_DFFE_PP_/QN             u_range_coder.s13_high_product_lsb[20]$_DFFE_PP_/D
   +86.9     s12       u_bias.fc_s11_remap[8]$_DFFE_PP_/QN        u_cdf.s12_cum[6][9]$_DFFE_PP_/D
   +13.1     macro in  u_cdf.s12_cum[6][13]$_DFFE_PP_/QN          u_cdf.g_quarter[1].u_quarter.u_macro/wdata_in[28] (hold, FF)
   +15.4     control   u_range_coder.advance_q_copy32$_DFF_P_/QN  u_range_coder.advance_q_copy33$_DFF_P_/SI (hold, FF)
   +5704.8   port      u_gap.s04_threshold80[5]$_DFFE_PP_/QN      scan_out[2] (shift, setup, SS)

and its worst clock-gating checks::

   +97.7     u_ingest       s_axis_tuser[1]                           u_ingest.u_image_gate.u_icg/ENA (setup, SS)
   +167.0    u_packer       u_range_coder.s20_stripe[1]$_DFFE_PP_/QN  u_packer.g_entry[1].u_entry_gate.u_icg/ENA (setup, SS)
   +91.8     u_apb_regs     apb_penable                               u_apb_regs.u_config_gate.u_icg/ENA (hold, FF)
   +99.2     u_ingest       u_ingest.reload_history[3]$_DFF_P_/QN     u_ingest.u_base_gate.u_icg/ENA (hold, FF)

The hand-off views that this run wrote and that are not committed:

=====================  ===========  ================================================================
view                   bytes        SHA-256
=====================  ===========  ================================================================
``lic_engine.gds``     63,916,554   ``4c4ebf395e21786f30dc73556fc1e383013ea12b185ebbc5a68733c791e82036``
``lic_engine.v``       8,200,175    ``55fbbb33a170c699df112a2e841e2b775c9cb50e9f9bb57f8cfdce3e9612b87e``
``lic_engine.spef``    35,450,325   ``afe0f90743ae753c10355df15925d4dd19b71cdb098fec3b52712b34904b90ff``
=====================  ===========  ================================================================

The release commit ``e051d58`` is tagged ``v1.4``.
