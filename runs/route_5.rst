route_5: static drop at placement after the range coder change, denser M5 straps
================================================================================

The range coder now cuts its bytes in two stages, with the emission state in a six-entry bank. On that RTL the
placed checks of commit ``3774b67`` failed on the static drop::

   FAIL VDD: worst static drop 20.55 mV, 3.26% of 0.63 V, limit 3.0%
   FAIL VSS: worst static drop 19.67 mV, 3.12% of 0.63 V, limit 3.0%

The worst cells stand around (76.5, 60.8) in the predictor's stages 3 and 4, packed to 62% of the rows in a
16 um square, and 12 um from a VDD bump. Before the change the worst drop was 15.5 mV, elsewhere. So the drop lies
in the grid below the bump, not in the way to it, and most of it in the thin M1 and M2 rails between the M5
straps, which stood 2.7 um apart. Two placements of the same netlist were compared:

=============================  ===========  ===========  ===========
setting                        VDD drop     VSS drop     setup placed
=============================  ===========  ===========  ===========
M5 at 2.7 um, density 0.62     3.26%        3.12%        +23.0 ps
M5 at 2.7 um, density 0.56     2.96%        2.99%        +33.0 ps
M5 at 1.35 um, density 0.62    2.39%        2.29%        +20.5 ps
=============================  ===========  ===========  ===========

A lower density only just passed, so the M5 straps now stand 1.35 um apart (commit ``ba07e5c``). They take 5% of
the routing resources, and the placement's trial route stayed under 9% of the tracks.

The cloning script found the emission bank's stripe selects, ``u_range_coder.s21_stripe[0..2]`` with 33 to 38
sinks, besides the 14 advance registers and read-fresh flags, and split the 17 registers into 338 copies. The
packer's advance register no longer reaches 28 sinks.

The run from the placement to the GDS, in a fresh clone of the commit::

   Latency 173.9 - 179.9 ps, skew 6.0 ps, largest slew at a register 45.6 ps, wire 7400 um   (core_clk)
   Latency 149.8 - 156.6 ps, skew 6.8 ps, largest slew at a register 26.6 ps, wire 877 um    (apb_clk)
   Total          3874123        339454            8.76%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.8888 setup_slack_ns=0.065979 hold_slack_ns=0.00593

======  =========  =======  =========  =======
corner  setup, ps  TNS, ps  hold, ps   THS, ps
======  =========  =======  =========  =======
SS      +66.0      0        +20.4      0
TT      +225.7     0        +12.2      0
FF      +289.7     0        +5.9       0
======  =========  =======  =========  =======

The worst setup path is in the predictor, ``u_gap.s04_threshold8[0]`` to ``u_gap.s05_prediction[6]``, and the
worst hold path a shift path into ``u_line_buffer.s01_tag[7]/SI``. The layout has 33,232 cells of 5,172 um2, and
covers 54.7% of the L, with 11.2% of the cells in SLVT. After the tree, repair added 592 hold buffers. The select
and advance registers drive at most 30 sinks.

The drop was checked by the flow's own analysis at placement, with the bumps that the specification assumes. The
sign-off command's ir, clocks, routing, antenna, DRC and LVS checks were not run on this layout.
