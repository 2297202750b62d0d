signoff_11: release 1.3, recorded
=================================

``make signoff-1.3 SIGNOFF_FLAGS=--record`` ran in the working build on commit ``5afd39b`` with the frozen table
of the release commit (the working tree differed from ``5afd39b`` only in documents and in that table), whose
layout sources are those of release 1.3. It rebuilt nothing: release 1.2's layout and the ECO stages were up to
date. It checked the bump feed points against the ECO layout's grid, wrote the 1.3 hand-off views, ran the whole
sign-off of the ECO layout at 800 ps with ``--record``, and ran the project's seven own checks and the abstract
comparison on it. The sign-off passed every check and wrote its figures to ``runs/signoff.csv`` under
``lic_engine_1g25_eco1``, and the own checks passed. The sign-off took 27.7 minutes::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  placement    4 of 4 items passed, 107 s
   PASS  design       14 of 14 items passed, 155 s
   PASS  parasitics   3 of 3 items passed, 223 s
   PASS  electrical   13 of 13 items passed, 224 s
   PASS  crossings    5 of 5 items passed, 232 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  corners      11 of 11 items passed, 239 s
   PASS  grid         7 of 7 items passed, 286 s
   PASS  frozen       17 of 17 items passed, 291 s
   PASS  lvs          7 of 7 items passed, 476 s
   PASS  coverage     3 of 3 items passed, 512 s
   PASS  bench        16 of 16 items passed, 555 s
   PASS  clocks       16 of 16 items passed, 622 s
   PASS  constrained  19 of 19 items passed, 622 s
   PASS  exceptions   3 of 3 items passed, 622 s
   PASS  sdc          21 of 21 items passed, 622 s
   PASS  macros       15 of 15 items passed, 689 s
   PASS  power        4 of 4 items passed, 776 s
   PASS  routing      6 of 6 items passed, 969 s
   PASS  ir           2 of 2 items passed, 1027 s
   PASS  gatesim      24 of 24 items passed, 1052 s
   PASS  equiv        6 of 6 items passed, 1280 s
   PASS  mutants      2 of 2 items passed, 1543 s
   PASS  drc          3 of 3 items passed, 1560 s
   PASS  rtl          7 of 7 items passed, 1663 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lic_engine_1g25_eco1: 30 passed; not applicable: antenna, levels, faults, record

and the own checks::

   views: 11 passed, 0 failed
   7 passed, 0 failed
   lef-1.3: the 1.3 abstract equals the 1.2 abstract below the header

An earlier run of the same kind stopped at the frozen check, which it failed on M1: the table then held M1, but
every via from M2 down to a cell pin has a landing shape on M1, so the vias that the change adds and removes
change M1's mask::

   fail layer/M1: 7 changes: _26909_ (VIA12 new at 76.059 57.933), _31829_ (VIA12 gone from 76.059 57.861), ...

The table now holds V4 to V8 and M5 to M9, and the ECO document names M1 among the changed masks. This run's frozen
check found no change against release 1.2's routed layout in ports, pins, pin order, outline, placement, base
layers, clock tree or any of those layers, and the goals held 0 cells added, removed, resized and moved, 9 nets
rerouted and the die of 1.2.

==================================  ==================================================================
figure                              ``signoff_11``
==================================  ==================================================================
setup slack, func                   +75.8 ps SS, +171.4 ps TT, +217.7 ps FF
hold slack, func                    +14.5 ps FF, +42.0 ps SS, +26.9 ps TT
shift setup slack, SS               +5.70 ns
clock latency, skew, slew           161.7 ps at SS, 16.0 ps of skew, 30.6 ps of slew
port skew                           7.0 ps (core_clk, FF), at most 40 ps
static drop                         2.56% VDD, 1.33% VSS, both at a CDF register file
power, workload at 800 ps (TT)      88.9 mW, 66.2 mW of it in the macros
cells                               30,999 synthesized (release 1.3), 37,797 placed, cell area 5,581.1 um2
ECO                                 0 cells added, removed, resized or moved, 9 nets rerouted
router violations, DRC              0, 0
pixel rate                          1.2494 Gpixel/s (0.99953 pixels per cycle at 0.8 ns)
==================================  ==================================================================

The synthesized cell count is that of release 1.3's own synthesis, which the equivalence check compares the
layout with; the layout's cells are 1.2's. The worst paths::

   Five worst setup paths, func mode, SS:
   
   ========  ========  ===========================================  =============================================
   slack ps  stage     start                                        end
   ========  ========  ===========================================  =============================================
   +75.8     s10       u_bias.u_bank_odd.u_macro/rd_out[7]          u_bias.s10_error[12]$_DFFE_PP_/D
   +76.3     u_ingest  s_axis_tuser[1]                              u_ingest.image_widths_q[8]$_DFFE_PP_/D
   +76.9     u_ingest  s_axis_tuser[1]                              u_ingest.image_widths_q[4]$_DFFE_PP_/D
   +78.6     s16       u_range_coder.s15_raw_value[1]$_DFFE_PP_/QN  u_range_coder.s16_product_lsb[11]$_DFFE_PP_/D
   +79.9     u_ingest  s_axis_tuser[1]                              u_ingest.image_depth_q[4]$_DFFE_PP_/D
   ========  ========  ===========================================  =============================================
   
   Five worst hold paths, func mode, FF:
   
   ========  =====  ============================================  ============================================
   slack ps  stage  start                                         end
   ========  =====  ============================================  ============================================
   +14.5     s04    scan_in[3]                                    u_gap.s04_threshold80[4]$_DFFE_PP_/SI
   +17.0     s04    u_gap.s04_threshold80[5]$_DFFE_PP_/QN         u_gap.s04_threshold80[6]$_DFFE_PP_/SI
   +17.3     s02    u_line_buffer.s02_held_word[24]$_DFFE_PP_/QN  u_line_buffer.s02_held_word[25]$_DFFE_PP_/SI
   +17.6     s01    u_window.s01_northwest[11]$_DFFE_PP_/QN       u_window.s01_northwest[12]$_DFFE_PP_/SI
   +18.1     s03    u_gap.s03_north2[9]$_DFFE_PP_/QN              u_gap.s03_north[0]$_DFFE_PP_/SI
   ========  =====  ============================================  ============================================
   
   Worst shift paths, setup at SS and hold at FF:
   
   ========  =====  ======================================  =====================================
   slack ps  stage  start                                   end
   ========  =====  ======================================  =====================================
   +5699.5   port   u_packer.bank_bytes[0][1]$_DFFE_PP_/QN  scan_out[3]
   +14.5     s04    scan_in[3]                              u_gap.s04_threshold80[4]$_DFFE_PP_/SI
   ========  =====  ======================================  =====================================

They are release 1.2's (``signoff_10``) within 0.2 ps: the ECO's paths keep their slack away from the top.
