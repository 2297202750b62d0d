signoff_12: release 1.3, with 1.0, 1.1 and 1.2 rebuilt
======================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit ``88aa516``, the release commit of 1.3,
which holds the record of `signoff_11 <signoff_11.rst>`_, on a machine whose build folder started empty and with the
locked limits beside the checkout. It built release 1.0 from its sources, wrote its views and signed it off again
under the release bars, then built release 1.1 (the patched copy, its synthesis and the ECO on the routed 1.0
layout), release 1.2 (its synthesis at 800 ps and its layout in release 1.1's outline and pins) and release 1.3 (its
patched copy, its synthesis at 800 ps for the equivalence check, and the metal-only ECO on the routed 1.2 layout),
each with its views, its whole sign-off and the project's own checks. All four ended in SIGNOFF PASS with nothing
open, the own checks passed on all four layouts, ``make check-reproduced`` found the routed DEF, netlist and SPEF of
1.0, 1.1 and 1.2 equal to the sums of their release runs, and the verdict step found each run as required. The run
took 66 minutes on ten cores.

Two earlier tries on this machine did not sign. The first, on commit ``5b5b954``, built and timed all four layouts
as before (their DEFs, netlists and SPEFs had the sums of ``release_sums.sha256``), but the hand-off's scan
definition stopped on a Python without its Tk module, with which the view checks then read the constraints, so each
release failed its rebuilt check and its view check::

   ModuleNotFoundError: No module named 'tkinter'
   SIGNOFF FAIL lic_engine (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels

Commit ``88aa516`` reads the constraints with the Tcl shell instead, and gives the same clocks and case values from
every constraint file of the project. The second try, on ``88aa516`` from a checkout with no locked limits beside
it, passed every check of all four releases but found no locked limits to compare with (lock not applicable), so it
is not the release run; its routed DEFs, netlists and SPEFs equal this run's.

Release 1.3, ``signoff run signoff/lic_engine_1g25_eco1.toml --release``::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  bench        16 of 16 items passed, 98 s
   PASS  parasitics   3 of 3 items passed, 102 s
   PASS  electrical   13 of 13 items passed, 103 s
   PASS  slack        36 of 36 items passed, 109 s
   PASS  crossings    5 of 5 items passed, 113 s
   PASS  macros       15 of 15 items passed, 121 s
   PASS  corners      11 of 11 items passed, 122 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  frozen       17 of 17 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  lvs          7 of 7 items passed, 240 s
   PASS  constrained  19 of 19 items passed, 240 s
   PASS  clocks       16 of 16 items passed, 240 s
   PASS  exceptions   3 of 3 items passed, 240 s
   PASS  sdc          21 of 21 items passed, 240 s
   PASS  power        4 of 4 items passed, 360 s
   PASS  gatesim      24 of 24 items passed, 433 s
   PASS  ir           2 of 2 items passed, 504 s
   PASS  routing      6 of 6 items passed, 536 s
   PASS  equiv        6 of 6 items passed, 546 s
   PASS  mutants      2 of 2 items passed, 610 s
   PASS  drc          3 of 3 items passed, 632 s
   PASS  rtl          7 of 7 items passed, 830 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lic_engine_1g25_eco1: 31 passed; not applicable: antenna, levels, faults

   views: 11 passed, 0 failed
   7 passed, 0 failed
   lef-1.3: the 1.3 abstract equals the 1.2 abstract below the header

Releases 1.0, 1.1 and 1.2, each with the same own checks passing (views 11 of 11, 7 of 7) and the abstracts of 1.1
and 1.2 equal to those of the releases before them::

   SIGNOFF PASS lic_engine: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lic_engine_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lic_engine_1g25: 31 passed; not applicable: antenna, levels, faults

and the verdict of ``make signoff``::

   signoff verdict: ok   lic_engine SIGNOFF PASS, must be PASS
   signoff verdict: ok   lic_engine_eco1 SIGNOFF PASS, must be PASS
   signoff verdict: ok   lic_engine_1g25 SIGNOFF PASS, must be PASS
   signoff verdict: ok   lic_engine_1g25_eco1 SIGNOFF PASS, must be PASS or OPEN
   signoff verdict: 4 runs as required

At this commit release 1.3 was still allowed to end OPEN on rows of its own; it ended in PASS with no row in
``signoff/pending``, and from the next commit on ``make signoff`` requires PASS of all four releases.

Releases 1.0, 1.1 and 1.2 came out as released: ``make check-reproduced`` found their routed DEFs, netlists and
SPEFs equal to the sums of ``release_sums.sha256``, their record checks held every figure to their records, their
committed views equal the rebuilt ones, and their worst paths equal those of ``signoff_6``, ``signoff_8`` and
``signoff_10``. This run's sums of release 1.3's routed DEF, netlist and SPEF are added to
``release_sums.sha256``, and ``make check-reproduced`` holds later builds to them.

Release 1.3's record check held its figures to the record of ``signoff_11``, its frozen check found no change
against release 1.2's routed layout in ports, pins, pin order, outline, placement, base layers, clock tree, V4 to
V8 and M5 to M9, its goals held 0 cells added, removed, resized and moved, 9 nets rerouted and the die of 1.2, and
its rebuilt views equal those committed in ``views/1.3/``, so the figures of ``signoff_11`` stand for this run:

==================================  ==================================================================
figure                              ``signoff_12``, release 1.3
==================================  ==================================================================
setup slack, func                   +75.8 ps SS, +171.4 ps TT, +217.7 ps FF
hold slack, func                    +14.5 ps FF, +42.0 ps SS
shift setup slack, SS               +5.70 ns
port skew                           7.0 ps (core_clk, FF), at most 40 ps
static drop                         2.56% VDD, 1.33% VSS
power, workload at 800 ps (TT)      88.9 mW
cells                               30,999 synthesized (release 1.3), 37,797 placed, cell area 5,581.1 um2
ECO                                 0 cells added, removed, resized or moved, 9 nets rerouted
router violations, DRC, LVS         0, pass, pass
pixel rate                          1.2494 Gpixel/s (0.99953 pixels per cycle at 0.8 ns)
latency, stage balance, fanout      17 cycles for every pixel; every stage at 89% or more of s12 (662.8 ps); 29
SLVT share                          20.0% synthesized, 15.1% routed
==================================  ==================================================================

The hand-off build products of release 1.3 (``build/eco13/handoff/``), as this run wrote them:

=====================  ===========  ================================================================
view                   bytes        SHA-256
=====================  ===========  ================================================================
``lic_engine.gds``     65,035,218   ``975d37a8ddb473a2b9f88b225270e61ad7eb7167fa9bc4e0026db3d400f2c295``
``lic_engine.v``       8,432,376    ``dacd92ae56c566944383837f1c1fbe6e968a0c1d3737f1169cb6f4ad7101aca7``
``lic_engine.spef``    37,451,647   ``344fe2f33f2bfa7626b780ae8eb45ed8abf5709f5d37b84d2b8a22e64999d041``
=====================  ===========  ================================================================

The GDS sum changes with the time stamp in its header. The routed DEF's sum is
``68daa5db9b781171979e15345e9ef060f539dc9b3377125eeb7177e18145ac5f``.

Worst paths of release 1.3
--------------------------

Excerpt of the sign-off's timing data (``make signoff-paths SIGNOFF_NAME=lic_engine_1g25_eco1``), slacks in ps,
equal to those of ``signoff_11``::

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
