compact_1: release 1.5's layout in the smaller L
================================================

Release 1.5 lays out release 1.4's netlist, byte for byte the same (29,345 cells, 6,704 registers, 54 clock
gates), in a die box of 33,888 um2 (``make layout-1.5``, 8 threads, commit ``581f325``). The outline, the CDF row, the
pin mapping and the bump phase are derived in the block specification (Floorplan of release 1.5). The tall pairs
are placed by release 1.0's macro script, and release 1.5's script then places the CDF files again.

Floorplan trials
----------------

Trials 1 and 2 ran on working copies of the macro script before commit ``581f325``, which holds trial 3's
arrangement, and trial 4 on ``581f325`` with the outline given on the make command line. Each arrangement was run
through placement alone, where the flow solves the drop with release 1.0's macro powers
and then with the grade's (scaled to 800 ps), and the floorplan check reads the placed design.

=====  ==========================================  ==================  =================  ==========================
trial  arrangement                                 drop at placement   setup, placement   outcome
=====  ==========================================  ==================  =================  ==========================
1      CDF row at the core's top, ternary file     VDD 2.22%,          --                 stopped: VSS over 3%
       west                                        VSS 3.31%
2      row lowered onto the tall pairs' halos      VDD 2.31%,          --                 stopped: 11.9 um before
                                                   VSS 2.26%                              the ternary file's pins
3      quarter pairs, then the ternary file with   VDD 2.36%,          WNS -36.2 ps       kept
       its pins west, channels 9 sites wider       VSS 2.53% (800 ps)
4      trial 3 in the smallest L that keeps the    VDD 2.28%,          WNS -89.2 ps       not taken
       north arm's VDD row (141.75 x 212.76 um     VSS 2.49%
       core, 31,709 um2 die)
=====  ==========================================  ==================  =================  ==========================

In trial 1 the worst VSS drop was 20.9 mV at quarter file 1, 16 um above the VSS bump row, with VDD rows 40 um
below and 8 um above. Lowering the row put the VSS row through its middle. Trial 2 also showed that release 1.0's
floorplan check holds the CDF files within four channels of the notch's corner, which no row of five files with
three channels can meet in this width, so release 1.5's place stage runs a copy of the check patched for the row
(``compact/layout/check_floorplan.patch``). The same trial stopped the chain walk of that check at a clock inverter
(``CKINVDCx16``) that timing-driven placement had taken as a repeater on chain 0, and the patched copy follows
clock inverters as it does buffers.

Trial 4 ran trial 3's settings in the smallest L that keeps the north arm's VDD bump row. Its centre column is 28.0 um and its
placement misses by 89.2 ps where trial 3 misses by 36.2 ps, so the outline takes the area goal's full width.

Congestion and fill
-------------------

The global route of trial 3 left no gcell over capacity after repair. The layout tool names its tightest spot at
(19.4, 182.4) to (21.7, 184.7) um, at 99% of what detailed routing can fill, in the channel in front of quarter
file 0's pins. The south pin window between the tall pairs narrows from 46.3 um to 33.0 um. The open tools' router
on the globally routed DEF (``make congestion-1.5``) puts the usage of its lowest 6 um at 71% at most and 41% on
average, against 63% and 39% in release 1.4's window, and no gcell of either block over capacity::

   congestion: release 1.4 south window: 800 gcells in x 59.02 to 105.35, y 0 to 6 um, usage at most 63%, mean 39%; 0 of 123264 gcells of the block over capacity
   congestion: release 1.5 south window: 570 gcells in x 59.02 to 92.02, y 0 to 6 um, usage at most 71%, mean 41%; 0 of 103752 gcells of the block over capacity

=====================================  ===============  ===============
fill                                   release 1.4      release 1.5
=====================================  ===============  ===============
L                                      36,111 um2       30,348 um2
L less the macros' outlines         21,346 um2       15,583 um2
routed cells (sign-off's cell area)    5,489 um2        5,455 um2
fill of the L outside the macros       25.7%            35.0%
cells and macros over the L            56.1%            66.6%
=====================================  ===============  ===============

Layout
------

==========================  ===========  ===========  =============
stage                       setup ps     hold ps      overflow
==========================  ===========  ===========  =============
placement (ideal clock)     -36.2        -3.4         --
global routing              +65.2        +19.9        none
routed, flow's extraction   +71.0        +13.4        --
==========================  ===========  ===========  =============

Release 1.4 had +74.4 and +20.0 ps at global routing and +80.8 and +16.1 ps routed in the flow's report
(``lp_1``). The route gate passed, detailed routing left 0 violations and the routed stage found both margins
kept::

   [INFO FLW-0350] Setup slack 71.0 and hold slack 13.4 keep their margins, nothing to repair.

The clock tree reaches the registers 117 to 124 ps after the clock pin at the fastest sinks and the gated quarter
files' read clocks last, at 247 to 251 ps in the flow's report, against 200 to 227 ps in release 1.4. The spare
groups follow the smaller arms at release 1.4's pitch: 297 cells in 33 groups (180 in the west arm, 45 in the east
arm, 36 each among the CDF and range-coder cells) and 9 spare clock gates, against 378 cells in 42 groups and 11
gates in release 1.4.
