signoff_9: release 1.2, recorded
================================

``make signoff-1.2 SIGNOFF_FLAGS_1_2=--record`` ran in the working build on commit ``b750b0e``, whose layout
sources are those of release 1.2 (release 1.1's sources, the grade's constraints and layout settings, and the
configuration ``signoff/lic_engine_1g25.toml``). It built release 1.1's ECO layout, which the frozen table reads,
checked the bump feed points against the grade's grid, wrote the 1.2 hand-off views, ran the whole sign-off of the
grade's layout at 800 ps with ``--record``, and ran the project's seven own checks and the abstract comparison
on it. The sign-off passed every check and wrote its figures to ``runs/signoff.csv`` under ``lic_engine_1g25``,
and the own checks passed. The sign-off took 16.0 minutes::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  crossings    5 of 5 items passed, 81 s
   PASS  frozen       4 of 4 items passed, 98 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  bench        16 of 16 items passed, 133 s
   PASS  parasitics   3 of 3 items passed, 142 s
   PASS  electrical   13 of 13 items passed, 143 s
   PASS  slack        36 of 36 items passed, 144 s
   PASS  corners      11 of 11 items passed, 148 s
   PASS  lvs          7 of 7 items passed, 178 s
   PASS  macros       15 of 15 items passed, 237 s
   PASS  power        4 of 4 items passed, 277 s
   PASS  constrained  19 of 19 items passed, 323 s
   PASS  sdc          21 of 21 items passed, 323 s
   PASS  clocks       16 of 16 items passed, 323 s
   PASS  exceptions   3 of 3 items passed, 323 s
   PASS  ir           2 of 2 items passed, 450 s
   PASS  gatesim      24 of 24 items passed, 451 s
   PASS  routing      6 of 6 items passed, 529 s
   PASS  equiv        6 of 6 items passed, 602 s
   PASS  mutants      2 of 2 items passed, 677 s
   PASS  drc          3 of 3 items passed, 688 s
   PASS  rtl          7 of 7 items passed, 893 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lic_engine_1g25: 30 passed; not applicable: antenna, levels, faults, record

and the own checks::

   views: 11 passed, 0 failed
   7 passed, 0 failed
   lef-1.2: the 1.2 abstract equals the 1.1 abstract below the header

The frozen check found no change against release 1.1's routed layout in ports, pins, pin order and outline.

==================================  ==================================================================
figure                              ``signoff_9``
==================================  ==================================================================
setup slack, func                   +75.8 ps SS, +171.6 ps TT, +217.5 ps FF
hold slack, func                    +14.3 ps FF, +42.0 ps SS, +27.0 ps TT
shift setup slack, SS               +5.70 ns
clock latency, skew, slew           161.7 ps at SS, 16.0 ps of skew, 30.6 ps of slew
port skew                           7.0 ps (core_clk, FF), at most 40 ps
static drop                         2.56% VDD, 1.33% VSS, both at a CDF register file
power, workload at 800 ps (TT)      88.9 mW, 66.2 mW of it in the macros
cells                               30,874 synthesized, 37,797 placed, cell area 5,581.1 um2
router violations, DRC              0, 0
pixel rate                          1.2494 Gpixel/s (0.99953 pixels per cycle at 0.8 ns)
==================================  ==================================================================

The worst paths::

   Five worst setup paths, func mode, SS:
   
   ========  ========  ===========================================  =============================================
   slack ps  stage     start                                        end
   ========  ========  ===========================================  =============================================
   +75.8     s10       u_bias.u_bank_odd.u_macro/rd_out[7]          u_bias.s10_error[12]$_DFFE_PP_/D
   +76.2     u_ingest  s_axis_tuser[1]                              u_ingest.image_widths_q[8]$_DFFE_PP_/D
   +76.8     u_ingest  s_axis_tuser[1]                              u_ingest.image_widths_q[4]$_DFFE_PP_/D
   +78.6     s16       u_range_coder.s15_raw_value[1]$_DFFE_PP_/QN  u_range_coder.s16_product_lsb[11]$_DFFE_PP_/D
   +79.8     u_ingest  s_axis_tuser[1]                              u_ingest.image_depth_q[4]$_DFFE_PP_/D
   ========  ========  ===========================================  =============================================
   
   Five worst hold paths, func mode, FF:
   
   ========  =====  ============================================  ============================================
   slack ps  stage  start                                         end
   ========  =====  ============================================  ============================================
   +14.3     s04    scan_in[3]                                    u_gap.s04_threshold80[4]$_DFFE_PP_/SI
   +17.0     s04    u_gap.s04_threshold80[5]$_DFFE_PP_/QN         u_gap.s04_threshold80[6]$_DFFE_PP_/SI
   +17.3     s02    u_line_buffer.s02_held_word[24]$_DFFE_PP_/QN  u_line_buffer.s02_held_word[25]$_DFFE_PP_/SI
   +17.6     s01    u_window.s01_northwest[11]$_DFFE_PP_/QN       u_window.s01_northwest[12]$_DFFE_PP_/SI
   +18.1     s03    u_gap.s03_north2[9]$_DFFE_PP_/QN              u_gap.s03_north[0]$_DFFE_PP_/SI
   ========  =====  ============================================  ============================================
   
   Worst shift paths, setup at SS and hold at FF:
   
   ========  =====  ======================================  =====================================
   slack ps  stage  start                                   end
   ========  =====  ======================================  =====================================
   +5699.6   port   u_packer.bank_bytes[0][1]$_DFFE_PP_/QN  scan_out[3]
   +14.3     s04    scan_in[3]                              u_gap.s04_threshold80[4]$_DFFE_PP_/SI
   ========  =====  ======================================  =====================================
   
