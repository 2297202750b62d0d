sram_1: release 1.6's layout with the CDF store in two SRAMs
============================================================

Release 1.6 lays out its own netlist (30,394 cells, 6,951 registers, 48 clock gates, 7 macros) in release 1.4's
outline, pins and bump phase (``make layout-1.6``, 8 threads, commit ``f800e19``). The tall pairs and the ternary
file stand where release 1.4 has them. The two 64x256 SRAMs of the CDF store take the top of the north arm, where
the four quarter files stood, and a copy of the macro script places them (``sram/layout/macros.patch``).

Floorplan trials
----------------

Each 64x256 has its 521 pins on its west edge on M4, the data on every 48 nm track, and only MY and R0 keep them on
the M4 phase of the 2.16 um origin grid. Every write-data bit goes to both banks, and the read data of both banks
meets in one multiplexer. The trials ran the same netlist through global routing, on working copies of the macro
script before commit ``f800e19``, which holds trial 5.

=====  ==============================================  ==================  ==================================
trial  arrangement                                     overflow after      setup at placement, clock tree,
                                                       global routing      global routing (ps)
=====  ==============================================  ==================  ==================================
1      both MY, pins east, channels 29.34 and          1 gcell (M6 over    -43.5, +46.6, +66.0
       16.21 um                                        bank 1)
2      trial 1 with a soft blockage over the west      1 gcell             -12.0, +62.3, +70.9
       channel
3      trial 1 with 4 um blockages before each pin     1 gcell             -47.6, +54.8, +69.8
       edge
4      facing: bank 0 MY on the west edge, bank 1 R0   none                -21.5, +52.7, +68.4
       against the notch, one 45.54 um channel
5      trial 4 with 4 um soft blockages before each    none                +1.1, +61.3, +70.0
       pin edge (kept)
=====  ==============================================  ==================  ==================================

With both banks facing east, bank 1 stands between the logic and its own pins. On the globally routed database of
trial 1, 192 write-data and 196 read-data nets of bank 1 end west of it, and M6 is the only horizontal signal
layer over the macro, with about 500 tracks left by the straps and the router's reserve. Facing pins at one height
belong to one write net or to the two inputs of one read multiplexer, so in trial 4 the channel's tracks serve both
edges at once. The channel holds 16.2 um for each pin edge and 13.1 um between. The blockages of trial 5 keep
placed cells out of the first 4 um before each pin edge, which took the first global route's overflow from 2,777
to 1,825 tracks (release 1.4: 1,558) and the placed setup from -21.5 to +1.1 ps.

=========================  ===========  =========================  ===============================
macro                      orientation  origin (um)                pins
=========================  ===========  =========================  ===============================
``u_cdf.g_bank[0]``        MY           2.160, 194.400             east, at x 35.41
``u_cdf.g_bank[1]``        R0           80.946, 194.400            west, at x 80.946
``u_cdf.u_ternary``        R0           80.568, 142.560            west (release 1.4's place)
line-buffer pair           MY           2.160 and 38.664, 2.16     east
bias pair                  R0           105.354 and 141.858, 2.16  west
=========================  ===========  =========================  ===============================

The floorplan check's copy (``sram/layout/check_floorplan.patch``) holds the two banks above the tall pairs, west of
the notch, with their pin edges facing and at least two channels between them. It was seen to fail on trial 3::

   FAIL u_cdf.g_bank\[1\].u_bank.u_macro MY at 64.746 194.400, pins east, 16.21 um in front of them
   Floorplan check: 2 failures

The drop check's copy (``sram/layout/check_power.patch``) stops on a macro without a power figure, and was seen to
fail on release 1.4's placement, whose quarter files it no longer knows.

Congestion
----------

The open tools' router on the globally routed DEF (``make congestion-1.6``) reads 6 um windows before each pin
edge and the whole channel. No gcell of the block is over capacity::

   release 1.6 pins of SRAM bank 0: x 35.41 to 41.41, y 194.4 to 241.2 um, usage at most 92%, mean 57%
   release 1.6 pins of SRAM bank 1: x 74.946 to 80.946, y 194.4 to 241.2 um, usage at most 94%, mean 59%
   release 1.6 channel between the SRAM banks: usage at most 100%, mean 64%

Release 1.4's quarter files gave 92% and 65% before their west pins and 84% and 55% before their east pins.

Paths judged before routing
---------------------------

==============================================  =====================  =====================
path                                            placement, logic and   global routing, logic
                                                slack (ps)             and slack (ps)
==============================================  =====================  =====================
CDF loop step 10, read to ``s10``               407.3, +83.5           385.7, +84.5
CDF loop step 12, adaptation                    631.1, +8.9            621.1, +70.3
CDF loop step 14, ``s13`` to the SRAMs          419.3, +197.0          434.2, +200.8
clear into the SRAMs' address                   609.6, +59.9           560.0, +100.0
clear into the SRAMs' write data                484.9, +184.7          549.6, +111.3
CDF loop, six steps                             2,000 of 3,393         1,973 of 3,393
==============================================  =====================  =====================

The clear's path starts at ``u_ingest.state_q`` in the centre column and fans out to 488 address and data pins of
both banks, so it takes about 45 ps more logic than the stage report's 515 ps for a path into a macro input, as
the quarter files' write data did in release 1.4 (540.4 ps). Its slack stays positive. Hold at the fast corner
into the SRAMs was +21.2 ps on the write data and +32.9 ps on the address at global routing. The static drop at
placement at 800 ps was 1.97% on VDD and 2.15% on VSS (release 1.4: 2.63% and 2.02%).

Layout
------

==========================  ===========  ===========  =============
stage                       setup ps     hold ps      overflow
==========================  ===========  ===========  =============
placement (ideal clock)     +1.1         --           --
clock tree                  +61.3        +8.7         --
global routing              +70.0        +20.0        none
routed, flow's extraction   +72.7        +17.0        --
==========================  ===========  ===========  =============

Detailed routing left 0 violations, and the routed stage found both margins kept::

   [INFO FLW-0350] Setup slack 72.7 and hold slack 17.0 keep their margins, nothing to repair.
