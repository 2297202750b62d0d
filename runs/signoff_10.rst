signoff_10: release 1.2, with 1.0 and 1.1 rebuilt
=================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit ``bf4c918``, the release commit of
1.2, which holds the record of `signoff_9 <signoff_9.rst>`_, on a machine whose build folder started empty. It
built release 1.0 from its sources, wrote its views and signed it off again under the release bars, then built
release 1.1 (the patched copy, its synthesis and the ECO on the routed 1.0 layout), wrote its views and signed it
off, and then built release 1.2 (its copy, its synthesis at 800 ps and its layout in release 1.1's outline and
pins), wrote its views and signed it off. All three ended in SIGNOFF PASS with nothing open, the own checks passed
on all three layouts, and the verdict step found each run as required. The run took 99.9 minutes on ten cores.

Release 1.0, ``signoff run signoff/lic_engine.toml --release``::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  crossings    5 of 5 items passed, 260 s
   PASS  electrical   13 of 13 items passed, 263 s
   PASS  parasitics   3 of 3 items passed, 265 s
   PASS  slack        36 of 36 items passed, 274 s
   PASS  corners      11 of 11 items passed, 280 s
   PASS  lvs          7 of 7 items passed, 348 s
   PASS  power        4 of 4 items passed, 588 s
   PASS  bench        16 of 16 items passed, 761 s
   PASS  ir           2 of 2 items passed, 880 s
   PASS  exceptions   3 of 3 items passed, 1085 s
   PASS  constrained  19 of 19 items passed, 1085 s
   PASS  clocks       16 of 16 items passed, 1085 s
   PASS  sdc          21 of 21 items passed, 1085 s
   PASS  routing      6 of 6 items passed, 1096 s
   PASS  macros       15 of 15 items passed, 1159 s
   PASS  coverage     3 of 3 items passed, 1161 s
   PASS  gatesim      24 of 24 items passed, 1163 s
   PASS  equiv        6 of 6 items passed, 1520 s
   PASS  drc          3 of 3 items passed, 1788 s
   PASS  mutants      2 of 2 items passed, 1804 s
   PASS  rtl          7 of 7 items passed, 1932 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 59 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lic_engine: 31 passed; not applicable: frozen, antenna, levels

   views: 11 passed, 0 failed
   7 passed, 0 failed

Release 1.1, ``signoff run signoff/lic_engine_eco1.toml --release``::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  electrical   13 of 13 items passed, 157 s
   PASS  parasitics   3 of 3 items passed, 159 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  crossings    5 of 5 items passed, 167 s
   PASS  slack        36 of 36 items passed, 168 s
   PASS  corners      11 of 11 items passed, 171 s
   PASS  frozen       7 of 7 items passed, 183 s
   PASS  bench        16 of 16 items passed, 222 s
   PASS  lvs          7 of 7 items passed, 324 s
   PASS  coverage     3 of 3 items passed, 354 s
   PASS  clocks       16 of 16 items passed, 425 s
   PASS  exceptions   3 of 3 items passed, 425 s
   PASS  constrained  19 of 19 items passed, 425 s
   PASS  sdc          21 of 21 items passed, 425 s
   PASS  macros       15 of 15 items passed, 492 s
   PASS  power        4 of 4 items passed, 502 s
   PASS  ir           2 of 2 items passed, 655 s
   PASS  gatesim      24 of 24 items passed, 802 s
   PASS  routing      6 of 6 items passed, 996 s
   PASS  equiv        6 of 6 items passed, 1066 s
   PASS  drc          3 of 3 items passed, 1162 s
   PASS  mutants      2 of 2 items passed, 1203 s
   PASS  rtl          7 of 7 items passed, 1377 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lic_engine_eco1: 31 passed; not applicable: antenna, levels, faults

   views: 11 passed, 0 failed
   7 passed, 0 failed
   lef-1.1: the 1.1 abstract equals the 1.0 abstract below the header

Release 1.2, ``signoff run signoff/lic_engine_1g25.toml --release``::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 160 s
   PASS  electrical   13 of 13 items passed, 162 s
   PASS  frozen       4 of 4 items passed, 168 s
   PASS  placement    4 of 4 items passed, 170 s
   PASS  crossings    5 of 5 items passed, 171 s
   PASS  slack        36 of 36 items passed, 171 s
   PASS  corners      11 of 11 items passed, 172 s
   PASS  grid         7 of 7 items passed, 221 s
   PASS  lvs          7 of 7 items passed, 320 s
   PASS  constrained  19 of 19 items passed, 505 s
   PASS  exceptions   3 of 3 items passed, 505 s
   PASS  sdc          21 of 21 items passed, 505 s
   PASS  clocks       16 of 16 items passed, 505 s
   PASS  bench        16 of 16 items passed, 509 s
   PASS  power        4 of 4 items passed, 555 s
   PASS  coverage     3 of 3 items passed, 684 s
   PASS  gatesim      24 of 24 items passed, 780 s
   PASS  macros       15 of 15 items passed, 798 s
   PASS  ir           2 of 2 items passed, 887 s
   PASS  routing      6 of 6 items passed, 935 s
   PASS  equiv        6 of 6 items passed, 1081 s
   PASS  mutants      2 of 2 items passed, 1252 s
   PASS  drc          3 of 3 items passed, 1254 s
   PASS  rtl          7 of 7 items passed, 1546 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lic_engine_1g25: 31 passed; not applicable: antenna, levels, faults

   views: 11 passed, 0 failed
   7 passed, 0 failed
   lef-1.2: the 1.2 abstract equals the 1.1 abstract below the header

and the verdict of ``make signoff``::

   signoff verdict: ok   lic_engine SIGNOFF PASS, must be PASS
   signoff verdict: ok   lic_engine_eco1 SIGNOFF PASS, must be PASS
   signoff verdict: ok   lic_engine_1g25 SIGNOFF PASS, must be PASS or OPEN
   signoff verdict: 3 runs as required

Releases 1.0 and 1.1 came out as signed: the netlist and SPEF of 1.0 have the sums of ``signoff_6``, those of 1.1
the sums of ``signoff_8``, their record checks held every figure to their records, their committed views, whose
headers still name commits ``e3542e5`` and ``6f53bbd``, equal the rebuilt ones, and their worst paths equal those
of ``signoff_6`` and ``signoff_8``. The sums of the routed DEFs had not been recorded before. This run's sums of
each release's routed DEF, netlist and SPEF are committed in ``release_sums.sha256``, and ``make
check-reproduced`` holds later builds to them.

Release 1.2's record check held its figures to the record of ``signoff_9``, and its rebuilt views equal those
committed in ``views/1.2/`` from the working build of ``signoff_9``, so the figures of ``signoff_9`` stand for this
run:

==================================  ==================================================================
figure                              ``signoff_10``, release 1.2
==================================  ==================================================================
setup slack, func                   +75.8 ps SS, +171.6 ps TT, +217.5 ps FF
hold slack, func                    +14.3 ps FF, +42.0 ps SS
shift setup slack, SS               +5.70 ns
port skew                           7.0 ps (core_clk, FF), at most 40 ps
least outside time of the views     441.4 ps pixel, 439.6 ps stream, 3,825.6 ps APB, at SS
static drop                         2.56% VDD, 1.33% VSS
power, workload at 800 ps (TT)      88.9 mW
cells                               30,874 synthesized, 37,797 placed, cell area 5,581.1 um2
router violations, DRC, LVS         0, pass, pass
pixel rate                          1.2494 Gpixel/s (0.99953 pixels per cycle at 0.8 ns)
scan chains                         8, of 978, 915, 969, 913, 887, 939, 955 and 490 flops
==================================  ==================================================================

The hand-off build products of release 1.2 (``build/grade/handoff/``), as this run wrote them:

=====================  ===========  ================================================================
view                   bytes        SHA-256
=====================  ===========  ================================================================
``lic_engine.gds``     65,031,348   ``35de9875fc4028f12947c992e6dccccd2e72b114c09f7769db205fc524e6af69``
``lic_engine.v``       8,432,322    ``4772421295e6f4d67ef0d767cc0101392a72dfc0812a1c4568da65d09ec4b00a``
``lic_engine.spef``    36,909,277   ``646799afd3b2449e37c478d66440bd8936c19574bcc2ced356314fc4d38c14ee``
=====================  ===========  ================================================================

The GDS sum changes with the time stamp in its header.

Worst paths of release 1.2
--------------------------

Excerpt of the sign-off's timing data (``make signoff-paths SIGNOFF_NAME=lic_engine_1g25``), slacks in ps, equal
to those of ``signoff_9``:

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

