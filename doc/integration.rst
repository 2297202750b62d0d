Integration notes
=================

``lic_engine`` comes to you as a hard block on ASAP7, an L-shaped outline with nine SRAM macros (seven in release
1.6) and its own power grid up to M9. The ingest DMA abuts its west edge, the output staging buffer sits in its
northeast notch, and APB, clocks, resets and scan enter from the south edge. The ports and registers are specified in the
interface specification, and the coding in the block specification.

Four parts are current. Release 1.6 is the low-power 1.25 GHz part for a chip that keeps release 1.0's slot:
release 1.5's function with the CDF store in two single-port SRAMs, in release 1.4's outline and pins, which draws
59.7 mW on the workload at 800 ps (section Release 1.6 below). Releases 1.0 to 1.5 keep the specified memory
set. Release 1.5 is the 1.25 GHz part for a chip that gives each engine a smaller slot:
release 1.4's function and netlist, bit for bit, in an L of the same proportions whose die box is 151.038 x
224.370 um (33,888 um2, 15.6% under the 40,165 um2 of the earlier releases). Release 1.4 is the 1.25 GHz part for
a chip that keeps release 1.0's slot: release 1.3's function in a new layout with gated clocks, which draws 76.2 mW
on the workload at 800 ps where 1.3 drew 88.9 mW. It replaces releases 1.2 and 1.3. Release 1.1 is the 1.125 GHz
part: release 1.0's routed layout with one functional change made as an ECO, which reports every error event that
an APB reset meets (interface specification, Error events and resets). Releases 1.1 to 1.4 keep 1.0's outline,
pins, pin order, macro places and M8 and M9 grid, so one floorplan takes any of them. Release 1.5 keeps 1.4's
ports on the same edges in the same order and its chain count, and changes the outline, the pin places and the
netlist (section Release 1.5 below). Only 1.3, 1.4 and 1.5 keep the pixel that an early start-of-image marker
holds (interface specification, Held pixel), and 1.1 loses it.

A chip at 1.125 GHz can take the 1.25 GHz part. Release 1.4's layout, timed under release 1.1's constraints
(``make timing-1.4-at-1.1``: the sign-off's slack and clocks checks with ``core_clk`` at 888.8 ps and 1.1's port
budgets), meets every setup and hold limit with +174.7 ps of setup at SS and +13.1 ps of hold at FF, and a port
skew of 11.2 ps against 44.4 ps (run on the layout of ``signoff_13``). To keep the shares of the interface
specification, the chip clocks its interface registers at 1.4's clock arrivals, which are later than 1.1's
(section Release 1.4 below), and it takes 1.4's netlist, scan chains and timing views.

Sections Release 1.2 to Release 1.6 below say what differs for a chip that takes each, and the release notes list
what each release holds.

Figures that come from a layout or a sign-off run name the run beside them. ``signoff_5`` is the whole sign-off
of the 1.0 layout in the frozen outline (``make signoff`` from a clean checkout of commit ``228dfa5``, SIGNOFF
PASS), and its layout is the one that the 1.0 views were written from (``build/layout/lic_engine.final.def`` and
its chain file ``scan_chains.final.txt``). The 1.1 figures come from ``signoff_8``, the release run of both
releases, and the 1.1 views from the ECO layout (``build/eco1/layout/lic_engine.final.def``). Where this document
gives a 1.0 figure alone, 1.1 has the same within the rounding shown, because the ECO moved no 1.0 cell and left
setup and hold slack unchanged at the slow and fast corners.

Hand-off views
--------------

``make handoff`` writes every view of release 1.0 from its routed database into ``build/handoff/``, and ``make
views`` copies the small ones into ``views/``. ``make handoff-1.1`` and ``make views-1.1`` do the same for release
1.1, into ``build/eco1/handoff/`` and ``views/1.1/``. Each view begins with a header that names the last commit
of the sources of its release's layout. The table names the 1.0 files; release 1.1's have the same names in its
folders.

=================================  =====================================================================
view                               use
=================================  =====================================================================
``views/lic_engine.lef``           abstract for your floorplan and router, with the L as obstructions on
                                   M1 to M7, the signal pins, and every M8 and M9 strap as a supply pin
``views/lic_engine_slow.lib``      timing at SS (0.63 V, 100 C) for your setup checks
``views/lic_engine_fast.lib``      timing at FF (0.77 V, 0 C) for your hold checks
``views/lic_engine.func.sdc``      the block's constraints of the functional mode, for flat timing with the
                                   netlist and the SPEF. The port budgets name the register whose clock pin
                                   they count from, the one nearest the routed tree's mean arrival
``views/lic_engine.shift.sdc``     the same for the scan shift mode
``views/lic_engine.scan.toml``     scan chain definition, with the levels of the test ports in each mode
                                   and each chain's ports, clock, length, flop order and polarity
``views/lic_engine.stages.txt``    latency and stage-balance report, with the latency from acceptance to
                                   the interval update and the routed worst path of each stage at SS
``build/handoff/lic_engine.gds``   layout for your GDS merge, with the kit's cells merged in
``build/handoff/lic_engine.v``     final netlist with the scan chains, for flat timing, simulation and LVS
``build/handoff/lic_engine.spef``  parasitics of the routed layout, for flat timing with the netlist
=================================  =====================================================================

The GDS, the netlist and the SPEF are build products and are not committed. ``make handoff`` writes their sizes
and SHA-256 sums to ``build/handoff/SHA256SUMS``, and the release notes repeat them, so that you can check the
files that you receive.

The timing views count every arc from the block's clock pins and include the routed clock tree, whose latency
they also give, so a timer that reads them needs no latency of its own for the block.

Outline and keep-out
--------------------

The block is an L, a box about 1.5 times taller than wide less a notch in its northeast corner. The outline was
frozen with the RTL (block specification, section Floorplan) and stays the same in every later layout. The
routed DEF's ``DIEAREA`` holds the same polygon. Coordinates are in um from the die's southwest corner.

==============  =============================================================================================
item            value
==============  =============================================================================================
die polygon     (0, 0) (164.376, 0) (164.376, 196.290) (116.370, 196.290) (116.370, 244.350) (0, 244.350)
die box         164.376 x 244.350 um (40,165 um2), the abstract's ``SIZE``
die L           37,858 um2
notch           x 116.370 to 164.376, y 196.290 to 244.350 (48.006 x 48.060 um)
core polygon    (2.160, 2.160) (162.216, 2.160) (162.216, 194.130) (114.210, 194.130) (114.210, 242.190)
                (2.160, 242.190)
core box        160.056 x 240.030 um (2,964 sites by 889 rows), an L of 36,111 um2
margin          2.160 um between the die edge and the core on every edge, along the notch too
==============  =============================================================================================

No cell of the block stands in the margins. They hold its pins, the wires to them and the ends of its supply
straps.

The notch is yours. The block has no cell, wire, strap or obstruction in it on any layer, so you can place the
output staging buffer there and route to it on M1 to M9. Keep your shapes out of the L with the usual spacing to
its edge. The compressed-stream pins face the notch from its two inner edges, and the abstract keeps the gap
between each of them and the notch edge free of obstructions, so your router reaches them from the notch.

Over the L you place nothing. M1 to M7 carry the block's signals and are obstructed over the whole L. M8 and M9
carry the chip grid, whose straps over the block are the block's supply pins, so connect your grid and bumps to
them (see `Power`_) and route no signal over the block.

Pins
----

The table gives the pins of the routed DEF of ``signoff_5`` (section ``PINS``), as the span of the pin centres along
each edge. Pins on the outer edges reach 0.084 um into the die and are 0.024 um wide. The notch pins are 0.25 um
deep and 0.024 um wide, and stand 0.096 um back from the notch edge, which keeps the router's spacing to the
notch. The notch pins are placed by coordinates, about 1.81 um apart on the notch's west edge and 1.31 um apart
on its south edge. The pins of the outer edges are placed by the pin placer within their edge ranges, so their
positions can change from one layout to the next.

=========================================  ===========  =====  =====  ==============================
ports                                      edge         layer  count  pin centres (um)
=========================================  ===========  =====  =====  ==============================
``s_axis_tdata``, ``s_axis_tuser``,        west         M4     20     y 178.764 to 180.588
``s_axis_tvalid``, ``s_axis_tready``
``m_axis_tdata[20:0]``                     notch west   M4     21     y 202.188 to 238.428
``m_axis_tdata[31:21]``, ``m_axis_tid``,   notch south  M5     21     x 122.028 to 148.188
``m_axis_tkeep``, ``m_axis_tlast``,
``m_axis_tvalid``, ``m_axis_tready``
``apb_p*``                                 south        M5     81     x 69.420 to 100.044
``core_clk``                               south        M5     1      x 79.788
``apb_clk``                                south        M5     1      x 81.420
``core_rst_n``                             south        M5     1      x 73.548
``apb_rst_n``                              south        M5     1      x 74.220
``scan_in``, ``scan_out``, ``scan_en``,    south        M5     18     x 64.044 to 100.332
``scan_mode``
``VDD``, ``VSS``                           top          M8,    .      every strap, see `Power`_
                                                        M9
=========================================  ===========  =====  =====  ==============================

The APB, clock, reset and scan pins share the south edge between the two pairs of tall macros and are
interleaved.

Clocks
------

==========  ========  ===========================================  ===================================
clock       period    registers (``signoff_5``)                    relation
==========  ========  ===========================================  ===================================
core_clk    888.8 ps  6,561 flops and the nine SRAM macros         asynchronous to apb_clk
apb_clk     5 ns      490 flops                                    asynchronous to core_clk
==========  ========  ===========================================  ===================================

You need not relate the two clocks in phase or frequency. Only the crossing unit passes between them, through
two-flop synchronizers and data held by its handshakes. The block's constraints bound those paths to one core
period and check no hold between the clocks, so keep those exceptions if you time the block flat. The block
takes 27 ps of setup uncertainty and 10 ps of hold uncertainty on both clocks. Each clock pin drives one
``BUFx12f_ASAP7_75t_SL``, the root of the block's own tree. For scan shift both clocks run at 10 ns (100 MHz).

Port timing
-----------

The interface specification gives each interface a share of its clock period outside the block:

==========  =============================================================  ========  =======
interface   ports                                                          clock     outside
==========  =============================================================  ========  =======
pixel       inputs ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``,  core_clk  355 ps
            output ``s_axis_tready``
compressed  outputs ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tid``,    core_clk  315 ps
            ``m_axis_tlast``, ``m_axis_tvalid``, input ``m_axis_tready``
APB         inputs ``apb_paddr``, ``apb_psel``, ``apb_penable``,           apb_clk   2.5 ns
            ``apb_pwrite``, ``apb_pwdata``, outputs ``apb_prdata``,
            ``apb_pready``, ``apb_pslverr``
==========  =============================================================  ========  =======

The share is counted from the mean arrival of the clock at the block's registers, at each corner. For an input
it runs from that edge to the block's pin, and for an output from the block's pin to the next edge. Hold is
checked with no delay outside, so an input may change at the edge, and an output changes no earlier than the
edge. Every input is taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as driving 4 fF. Drive the inputs
at least as strongly and load the outputs no more, or time those ports flat with your own driver and load. The
sign-off's electrical check found no port that meets logic without a buffer in between (``signoff_5``).

Of the pixel inputs, ``s_axis_tdata``, ``s_axis_tvalid`` and ``s_axis_tuser[0]`` go straight into registers.
``s_axis_tuser[1]``, the start-of-image marker, passes through the ingest's reload logic to the 86 image
registers, and in releases 1.4 and 1.5 also to the enable of their clock gate. That is the input with the least
margin inside the block: +76.3 ps of setup at SS into the image registers in release 1.3 (``signoff_12``), and
+97.7 ps in release 1.4 and +77.0 ps in release 1.5 at the gate's enable (``signoff_14``, ``signoff_15``), with the
355 ps budget outside.

The compressed outputs, ``s_axis_tready`` and the APB response come straight from registers. To give your side
the whole share, clock your registers on these interfaces at the block's mean arrival, which comes this long
after the edge at the block's clock pin:

==========  ======  ============  =================  ==============  =========
clock       corner  mean arrival  all flops          port registers  port skew
==========  ======  ============  =================  ==============  =========
core_clk    SS      168.2 ps      163.6 to 177.6 ps  244             8.7 ps
core_clk    TT      131.4 ps      123.1 to 139.9 ps  244             8.0 ps
core_clk    FF      112.3 ps      101.4 to 120.9 ps  244             8.3 ps
apb_clk     SS      144.1 ps      141.7 to 145.9 ps  152             1.8 ps
apb_clk     TT      109.4 ps      106.3 to 114.2 ps  152             4.8 ps
apb_clk     FF      91.2 ps       87.7 to 97.9 ps    152             6.7 ps
==========  ======  ============  =================  ==============  =========

The mean arrival and the port skew come from the clocks check of ``signoff_5``, and the range over all flops from the
timing data of that run, all in the func mode with extracted parasitics. The port skew is the largest distance
of a port register's clock from the mean. The check allows 5% of the period (44.4 ps for core_clk, 250 ps for
apb_clk).

Inside the block the ports keep this worst slack, with the shares above outside (``signoff_5``, timing data of the func
mode):

===================================  ============  ===========
ports                                setup at SS   hold at FF
===================================  ============  ===========
pixel inputs                         +110.0 ps     +17.3 ps
``s_axis_tready``                    +249.8 ps     +99.9 ps
compressed outputs                   +250.0 ps     +73.5 ps
``m_axis_tready``                    +115.4 ps     +18.9 ps
APB inputs                           +1,548.4 ps   +28.4 ps
APB outputs                          +2,180.1 ps   +70.2 ps
===================================  ============  ===========

A block's hold reads 4 to 6 ps worse in a chip's flat timing than alone, so the layout repairs hold to 20 ps at
FF. In ``signoff_5`` the worst hold slack of the block was +15.9 ps, on a path into a bias macro's address pin.

Resets
------

Each reset pin is asynchronous, so you can drive ``core_rst_n`` and ``apb_rst_n`` from any domain. Each is
synchronized in its own domain and acts as a synchronous reset, so its clock must run while the pin is low. The
ports of a domain are cleared one cycle before its logic enters reset and released one cycle after its logic
leaves reset, so no port takes a transfer while the logic behind it is in reset. The interface specification,
section Resets, counts these steps in clock edges.

=============================  ==============================================  =========================================
case                           ``core_rst_n`` alone                            ``apb_rst_n`` alone
=============================  ==============================================  =========================================
hold low for at least          3 cycles of core_clk (2.67 ns)                  3 cycles of apb_clk (15 ns)
ports held low                 ``s_axis_tready``, ``m_axis_tvalid``            ``apb_pready``, ``apb_prdata``,
                                                                               ``apb_pslverr``
state                          pipeline, stores and packer cleared. The APB    registers return to their reset values,
                               registers keep their values, ``ERRORS`` keeps   so ``CTRL.ENABLE`` is 0
                               its bits, and ``IMAGES`` and ``BYTESn`` read 0
                               from the next snapshot
the other domain               APB accesses complete as usual                  the core finishes the image in progress
                                                                               with its own copy of the configuration,
                                                                               then takes no further pixel
after the release              the stores are cleared (1,728 cycles, starting  ``apb_pready`` can rise from the fifth
                               16 cycles after the logic leaves reset) with    ``apb_clk`` edge after the pin rises
                               ``s_axis_tready`` low. Then pixels are dropped
                               in slot-0 cycles until a start-of-image marker
first cycle after the release  a pixel offered then waits until the clear      an APB access then completes after three
                               ends. An APB access takes no wait state         wait states. An access that met the reset
                                                                               waits and then completes once
=============================  ==============================================  =========================================

When ``core_rst_n`` falls, every stripe stream that is open on the compressed port ends without
``m_axis_tlast``. The output staging buffer must discard the open streams of all six stripe IDs when the core
resets, including any word that it took between the fall of the pin and the clearing of ``m_axis_tvalid``. A
pixel that the DMA transferred in that time is lost too. The DMA may keep offering pixels through the reset.
The engine drops them silently until a start-of-image marker, so to code the interrupted image, send it again
from its first pixel.

Both resets together, as at power-up, combine the two columns. The registers take their defaults, so the engine
takes no pixel until you write a valid configuration and set ``CTRL.ENABLE``, and the core clears its stores
after its own reset ends. You can release the two pins in either order. Pull ``apb_rst_n`` low first, or both
together, and keep ``core_rst_n`` low until ``apb_rst_n`` has been low for four ``apb_clk`` edges. The core starts
an image only with a copy of the configuration made after its own reset, and a write applies to every image whose
first pixel is accepted 16 ``apb_clk`` cycles or more after the write completes (interface specification, section
Configuration).

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its own grid runs rails on M1 and M2 and straps on M5 to M7, and
the chip grid over the block runs on M8 and M9, where every strap is a supply pin of the abstract. In the routed
DEF of ``signoff_5`` these are:

=====  ==========  =====  ============================================================================  ========
layer  direction   width  placement (x in um from the die's west edge)                                  straps
=====  ==========  =====  ============================================================================  ========
M9     vertical    2 um   three straps of a rail 6.4 um apart under each of its bump columns, centred   VDD 17,
                          at x = 14.66 + 50k for VDD and 39.66 + 50k for VSS. VDD also has a strap at   VSS 9
                          x = 2.16 + 25k
M8     horizontal  2 um   VDD and VSS alternate 3.28 um apart, each rail every 6.56 um                  VDD 36,
                                                                                                        VSS 37
=====  ==========  =====  ============================================================================  ========

The M8 straps above the notch's south edge end west of x = 113, and the M9 straps from x = 114.66 east end at
y = 195.29, so the grid stays out of the notch. The other M9 straps run from y = 2.15 to 242.20.

The static drop is analysed with the chip's bumps that the block specification assumes (section Floorplan). Each
rail is fed from 16 um bumps on a 50 um grid, the VDD bumps centred at (14.66 + 50i, 14.66 + 50j) and the VSS
bumps half a pitch away in both directions, at (39.66 + 50i, 39.66 + 50j), each over the three M9 straps of its
rail. Over the L this makes 15 VDD bumps, one of them partly over the notch and feeding a single strap, and 14
VSS bumps. The sign-off feeds
each bump as an ideal supply at one point on every strap that it covers across the strap's whole width, 43 points
on VDD and 42 on VSS in ``signoff_5``.

The drop analysis takes the power of the testbench's sustained workload at TT (0.7 V, 25 C). The macros' typical
Liberty views give them a power of their own, and the specification's assumed macro power is added to it:

=================================  =====  ===============  ===============================================
instances                          count  specification    ``signoff_5`` drop analysis
=================================  =====  ===============  ===============================================
``fakeram7_2048x39``               4      2.5 mW each      5.66 to 5.69 mW each, that is 3.16 to 3.19 mW
                                                           from Liberty plus 2.5 mW
``fakeregfile_64x64``,             5      1.2 mW each      7.39 to 7.42 mW each, that is 6.19 to 6.22 mW
``fakeregfile_128x64``                                     from Liberty plus 1.2 mW
whole block                        .      .                80.0 mW, of which 64.0 mW from Liberty (cells
                                                           20.3 mW, macros 43.7 mW)
=================================  =====  ===============  ===============================================

=====  ==========================  =========================================================================  =====
rail   worst drop (``signoff_5``)  where                                                                      limit
=====  ==========================  =========================================================================  =====
VDD    2.31% (16.2 mV)             CDF register file ``u_cdf.g_quarter[1]`` at (93.874, 227.76), in the       3%
                                   north arm west of the notch
VSS    1.21% (8.5 mV)              the same macro                                                             3%
=====  ==========================  =========================================================================  =====

These drops are measured from ideal supplies at the bumps, so they are the block's share. Your package, bumps
and grid drop on top of them, and the limit of 3% per rail is shared between the two levels. With the figures of
``signoff_5``, your side may drop at most 0.69% (4.8 mV) on VDD and 1.79% (12.5 mV) on VSS up to the bumps. If your bumps
differ in pitch, size or position from the assumed ones, the block's drop must be analysed again with your feed
points, because its share depends on them.

Scan
----

Scan shifts at 100 MHz through eight chains. Hold ``scan_mode`` high for the whole test, and switch between shift
and capture with ``scan_en``:

==========  =============  ===========  =================================  =========================================
mode        ``scan_mode``  ``scan_en``  clocks                             notes
==========  =============  ===========  =================================  =========================================
functional  0              0            core_clk 888.8 ps, apb_clk 5 ns    resets through their synchronizers
shift       1              1            both 10 ns (100 MHz)               every flop loads its scan input, and every
                                                                           clock gate is held open. Hold both reset
                                                                           pins steady
capture     1              0            not timed, see `Known limits`_     the block works as in functional use,
                                                                           except that a reset pin acts on its
                                                                           domain at once, without its synchronizer
==========  =============  ===========  =================================  =========================================

In shift, the scan ports have 40% of the 10 ns period outside the block. ``scan_in[k]`` and ``scan_out[k]`` are
chain ``k``:

=====  ========  ===========  ==================
chain  clock     length       ``scan_out``
=====  ========  ===========  ==================
0      core_clk  887          inverted
1      core_clk  890          true
2      core_clk  1,056        true
3      core_clk  923          inverted
4      core_clk  916          true
5      core_clk  1,001        inverted
6      core_clk  888          true
7      apb_clk   490          true
=====  ========  ===========  ==================

The lengths are those of the ``signoff_5`` chain file, 7,051 flops in all, so a whole load takes 1,056 shift cycles. The
scan flops (``SDFHx1`` to ``SDFHx3``) have only the inverted output ``QN``, so a bit is inverted at every flop,
and a chain of odd length gives at ``scan_out`` the complement of what went into ``scan_in``. Repair put
inverters on the chains as well, always in pairs, so in ``signoff_5`` the polarity follows the length, as the script
that writes the scan chain definition traced it through the netlist of ``signoff_5``. The chains are stitched
by placement and reordered after register cloning, so their lengths and order change from one layout to the
next. Take them, with each flop's traced polarity, from the scan chain definition of the release,
``views/lic_engine.scan.toml``.

Changes in release 1.1
----------------------

=============================  ==================================================================================
item                           release 1.1 against release 1.0
=============================  ==================================================================================
``ERRORS``                     an event that an APB reset meets is reported after the reset, and the outcomes
                               around a reset or a write of 1 are exact outside stated windows (interface
                               specification, Snapshot timing and Error events and resets)
``STATUS.IDLE``, ``IMAGES``,   keep the last snapshot before an APB reset until the first copy after it, at the
``BYTESn``                     7th to 9th ``apb_clk`` edge after ``apb_rst_n`` rises
resets                         at power-up, keep ``core_rst_n`` low until ``apb_rst_n`` has been low for four
                               ``apb_clk`` edges, and keep ``apb_rst_n`` high for at least 7 ``apb_clk`` cycles
                               between two APB resets. Otherwise a bit may be set without an event, or an event
                               lost
netlist                        17 cells of the new cones in, 12 gates of the old cones out, and the restart mark
                               ``u_cdc.snap_restarted`` clocked by ``apb_clk`` in place of the snapshot's gated
                               clock. Every other cell, net name and scan position is 1.0's
spare cells                    369 in 41 groups of nine (NAND2, NOR2, two inverters, buffer, AO21, OA21, AO22,
                               SDFHx1), with 41 tie cells, named ``spare_*``, inputs tied low, in no scan chain
                               and on no clock tree: 310 in the west arm, 20 in the east arm south of the notch,
                               40 among the CDF unit's cells and 40 among the range coder's. The scan definition
                               lists the 41 spare flops under ``[spares]``
abstract                       equal to 1.0's below the header (``make lef-1.1`` compares them)
timing views, SDC, scan and    rewritten from the ECO layout. The port budgets and clock arrivals are those of
stage report                   1.0 within 0.1 ps
=============================  ==================================================================================

Release 1.2, the 1.25 GHz grade
-------------------------------

Release 1.2 has release 1.1's function, registers, reset rules and interface specification, and an abstract equal
to 1.1's below its header (``make lef-1.2`` compares them). Its views are in ``views/1.2/`` and
``build/grade/handoff/``, written from ``build/grade/layout/lic_engine.final.def``, and its figures come from
``signoff_10``, the release run of all three releases. A chip that takes it differs from one that takes 1.1 in
these items:

=============================  ==================================================================================
item                           release 1.2 against release 1.1
=============================  ==================================================================================
``core_clk``                   800 ps (1.25 GHz). Run ``apb_clk`` at more than four ``core_clk`` periods
                               (3.2 ns), as the interface specification's windows ask, so 5 ns keeps its margin
port budgets                   the same absolute shares outside the block: 355 ps on the pixel port, 315 ps on
                               the compressed stream, 2.5 ns on APB. Inside the block they leave 445 ps and 485 ps
                               of the 800 ps period
clock arrival at the flops     core_clk mean arrival 161.7 ps at SS, 125.6 ps at TT, 107.1 ps at FF; apb_clk
                               115.5, 83.2 and 66.4 ps. Port skew at most 7.0 ps (core_clk, FF) and 6.0 ps
                               (apb_clk, FF). Balance your interface registers to these arrivals, not to 1.1's
timing views                   ``views/1.2/lic_engine_slow.lib`` and ``lic_engine_fast.lib`` at 800 ps. They leave
                               the parent at least 441 ps on the pixel inputs, 440 ps on ``m_axis_tready`` and
                               3.8 ns on APB at SS
power and drop                 88.9 mW on the workload at 800 ps (TT), 71.2 pJ a pixel, against 79.9 mW at
                               888.8 ps. Static drop 2.56% on VDD and 1.33% on VSS, with the macros at 2.78 and
                               1.33 mW, at the same bump positions
netlist and scan chains        a new netlist: cell and net names, chain lengths and chain order differ from 1.1.
                               Take them from ``views/1.2/lic_engine.scan.toml``. Eight chains, seven of
                               ``core_clk`` and one of ``apb_clk``, shift at 100 MHz as before
spare cells                    378 in 42 groups of nine, with 42 tie cells, placed by the flow: 252 in the west
                               arm, 54 in the east arm south of the notch, 36 among the CDF unit's cells and 36
                               among the range coder's. The group's flop is a plain ``DFFHQNx1``, not a scan
                               flop, so it needs no chain. Release 1.1's ECO scripts do not apply to 1.2's
                               netlist
=============================  ==================================================================================

The macros, the grid and the pins are those of release 1.1, so the tables of this document for outline, pins
and power grid hold for 1.2. The 1.2 figures of port slack are in the release notes and the grade document.

Release 1.3, the held pixel
---------------------------

Release 1.3 is release 1.2's routed layout with a change in metal only: the pixel that an early start-of-image
marker holds waits for a usable configuration instead of being discarded (interface specification, Held pixel).
It replaces 1.2 as the 1.25 GHz part. Its views are in ``views/1.3/`` and ``build/eco13/handoff/``, written from
``build/eco13/layout/lic_engine.final.def``. A chip that takes 1.2 changes these items to take 1.3:

=============================  ==================================================================================
item                           release 1.3 against release 1.2
=============================  ==================================================================================
function                       a held pixel waits with ``s_axis_tready`` low until the configuration is usable,
                               then starts the new image without ``DROP``. ``STATUS.IDLE`` reads 1 while it waits,
                               so software that clears ``CTRL.ENABLE`` and waits for ``IDLE`` can rewrite the
                               registers, and the new image takes them. A core reset still loses the pixel. The
                               lic_engine interface specification describes 1.3, and the release 1.1 interface
                               specification stays that of 1.1 and 1.2
masks                          M1 (only the landing shapes of vias on the cells' pins), V1, M2, V2, M3, V3 and M4
                               change; the cells, fill and every other layer are 1.2's. Nine nets have other
                               wiring, five of them routed anew and four with one branch less. A chip that has
                               1.2's masks needs these seven new
abstract, pins, grid, bumps    equal to 1.2's (``make lef-1.3`` compares the abstracts below the header)
timing views and SDC           ``views/1.3/``. Every figure of the Liberty views is within 0.07 ps of 1.2's, so
                               the port budgets and clock arrivals of 1.2 stand
netlist and scan chains        1.2's cells and cell names, with four inputs on other nets and one spare NAND2
                               (``spare_12_nand2``) in use. The scan chains and the scan definition are 1.2's
spare cells                    377 left: 1.2's 42 groups less the NAND2 of group 12
=============================  ==================================================================================

The next metal-only ECO on 1.3 starts from ``build/eco13/layout/lic_engine.final.def`` in the same way, with a
folder of its own and an entry of the hand-off header that leaves it out of the earlier releases' sources. The
release 1.3 ECO document says how the change is traced, written as pin moves in ``eco13/edits.txt``, checked
against the new synthesis before routing, and routed with every other wire held.

Release 1.4, gated clocks
-------------------------

Release 1.4 is release 1.3's function in a new layout whose macro clocks and rarely loaded register banks are
gated. It replaces 1.3 as the 1.25 GHz part. Its views are in ``views/1.4/`` and ``build/lp/handoff/``, written
from ``build/lp/layout/lic_engine.final.def``, and its figures come from ``signoff_13``, which the release run
``signoff_14`` gave again. A chip that takes 1.3
changes these items to take 1.4:

=============================  ==================================================================================
item                           release 1.4 against release 1.3
=============================  ==================================================================================
function, registers            1.3's, bit for bit. The interface specification describes both
abstract, pins, grid, bumps    equal to 1.3's (``make lef-1.4`` compares the abstracts below the header). The
                               frozen check of the sign-off found no change in ports, pins, pin order or outline
masks                          every mask, because cells, placement and wiring are new
clock arrival at the flops     core_clk mean arrival 202.3 ps at SS, 156.8 ps at TT, 133.4 ps at FF; apb_clk
                               124.4, 89.2 and 70.6 ps. Port skew at most 11.2 ps (core_clk, SS) and 7.5 ps
                               (apb_clk, FF). Balance your interface registers to these arrivals
timing views                   ``views/1.4/lic_engine_slow.lib`` and ``lic_engine_fast.lib`` at 800 ps. They leave
                               the parent at least 432 ps on the pixel inputs, 439 ps on ``m_axis_tready`` and
                               3.9 ns on APB at SS
power and drop                 76.2 mW on the workload at 800 ps (TT), 37.1 mW idle. Static drop 2.31% on VDD and
                               1.21% on VSS at the same bump positions
netlist and scan chains        a new netlist with 54 clock gates: cell and net names, chain lengths and chain order
                               differ from 1.3. Take them from ``views/1.4/lic_engine.scan.toml``. Eight chains
                               (7,027 flops) shift at 100 MHz as before, and every gate passes the clock while
                               ``scan_en`` is high
spare cells                    378 in 42 groups, placed by the flow as in 1.2, and 11 spare clock gates
                               (``ICGx1``), one in every fourth group
=============================  ==================================================================================

A gate's clock-gating check times its enable against the gate's own clock pin, and the worst is +97.7 ps at SS
(the ingest's image gate behind ``s_axis_tuser``). Each gated macro clock pin arrives 6.5 to 17.8 ps after its
neighbouring registers, which the block's own timing covers and the parent never sees.

Release 1.5, the smaller L
--------------------------

Release 1.5 is release 1.4's function and synthesized netlist, byte for byte (``make netlist-1.5``), in a new
layout of a smaller L. It is the part for a chip that gives each engine a slot of 33,888 um2; release 1.4 stays
the part for a chip that keeps release 1.0's slot. Its views are in ``views/1.5/`` and ``build/compact/handoff/``,
written from ``build/compact/layout/lic_engine.final.def``, and its figures come from ``signoff_15``, which the
release run gave again. A chip that takes 1.4 changes these items to take 1.5:

=============================  ==================================================================================
item                           release 1.5 against release 1.4
=============================  ==================================================================================
outline                        die polygon (0, 0) (151.038, 0) (151.038, 180.360) (107.028, 180.360)
                               (107.028, 224.370) (0, 224.370) um, core 2.16 um inside it along every edge,
                               also along the notch (block specification, Floorplan of release 1.5)
pin places                     every port moved along its edge: the pixel pins keep their height on the west
                               edge, the south pins lie between 62.6 and 89.0 um, and the compressed-stream pins
                               are spread over the notch's two shorter inner edges. Take the places from
                               ``views/1.5/lic_engine.lef``
bump phase                     the chip's 50 um bump grid keeps its phase against the block's core corner: VDD
                               bump centres at (14.66 + 50 i, 14.66 + 50 j) um from the die's origin, VSS bumps
                               at (39.66 + 50 i, 39.66 + 50 j). 14 VDD and 11 VSS bumps land on the block (15 and
                               14 in 1.4), two of each rail in the north arm. Place your bump grid on this phase,
                               since the sign-off's drop check passed with these feed points
netlist and SPEF               the same cells and nets as 1.4's synthesis, but placement, buffering, the clock
                               tree, the scan stitch and every wire are new. Take ``build/compact/handoff/``'s
                               netlist and SPEF
timing views and constraints   ``views/1.5/lic_engine_slow.lib`` and ``lic_engine_fast.lib`` and both SDC files of
                               ``views/1.5``. The views leave the parent at least 433 ps on the pixel inputs,
                               394 ps on ``m_axis_tready`` and 3.9 ns on APB at SS
clock arrival at the flops     core_clk mean arrival 203.2 ps at SS, 158.2 ps at TT, 134.7 ps at FF; apb_clk
                               117.4, 85.2 and 68.5 ps. Port skew at most 7.5 ps (core_clk, SS) and 4.3 ps
                               (apb_clk, SS). Balance your interface registers to these arrivals
scan order                     new chains of 983, 890, 969, 914, 888, 940, 953 and 490 flops (7,027 in all), in a
                               new order over the placed rows. Take the order from ``views/1.5/lic_engine.scan.toml``
power and drop                 76.5 mW on the workload at 800 ps (TT). Static drop 1.96% on VDD and 1.78% on VSS
                               with the bump phase above
spare cells                    297 in 33 groups with their tie cells, placed by the flow as in 1.4, and 9 spare
                               clock gates (``ICGx1``), one in every fourth group
=============================  ==================================================================================

These stay as in release 1.4: the function, the registers and the interface specification; the ports, their
directions, the edge that each port lies on and the order of the ports along each edge (the sign-off's frozen
check against 1.4's routed DEF); the eight scan chains with their ``scan_in`` and ``scan_out`` ports, ``scan_en``
and ``scan_mode``, shifting at 100 MHz; the clocks, resets and their constraints' periods and port budgets; the
signal layers M1 to M7 and the grid on M8 and M9.

Release 1.6, the CDF store in two SRAMs
---------------------------------------

Release 1.6 is release 1.5's function, bit for bit and cycle for cycle, with the CDF store's 16-symbol entries in
two single-port 64x256 SRAMs in place of the four quarter files, laid out in release 1.4's outline, pins and bump
phase. It is the low-power 1.25 GHz part for a chip that keeps release 1.0's slot, and draws 59.7 mW on the
workload at 800 ps against 1.4's 76.2 mW. Releases 1.4 and 1.5 stay current with the specified memory set. Its views
are in ``views/1.6/`` and ``build/sram/handoff/``, written from ``build/sram/layout/lic_engine.final.def``, and its
figures come from ``signoff_17``, which the release run ``signoff_18`` gave again. A chip that takes 1.4
changes these items to take 1.6:

=============================  ==================================================================================
item                           release 1.6 against release 1.4
=============================  ==================================================================================
macros                         seven: the two 64x256 SRAMs of the CDF store at the top of the north arm in place
                               of the four 64x64 register files (block specification, Floorplan of release 1.6).
                               Treat both as black boxes, like the others
netlist and SPEF               a new netlist with 48 clock gates and the copy stage ``s13`` (30,394 synthesized
                               cells against 29,345), placed, buffered and wired anew. Take
                               ``build/sram/handoff/``'s netlist and SPEF
timing views and constraints   ``views/1.6/lic_engine_slow.lib`` and ``lic_engine_fast.lib`` and both SDC files of
                               ``views/1.6``, which derate the SRAMs as macros. The views leave the parent at
                               least 442.6 ps on the pixel inputs, 412.3 ps on ``m_axis_tready`` and
                               4.0 ns on APB at SS
clock arrival at the flops     core_clk mean arrival 194.3 ps at SS, 152.0 ps at TT, 129.9 ps at FF; apb_clk
                               128.1, 93.6 and 75.7 ps. Port skew at most 6.5 ps (apb_clk, SS) and 5.8 ps
                               (core_clk, SS). Balance your interface registers to these arrivals
scan order                     new chains of 1,038, 948, 1,006, 949, 923, 975, 990 and 490 flops (7,319 in all),
                               in a new order over the placed rows. Take the order from
                               ``views/1.6/lic_engine.scan.toml``
power and drop                 59.7 mW on the workload at 800 ps (TT), with 2.78 mW assumed for each SRAM
                               (power document, Release 1.6). Static drop 0.58% on VDD and 0.63% on VSS
                               at release 1.4's bump positions
supply straps on M8            over the north arm, seven VDD straps end 2.8 um further east and eight VSS straps
                               0.5 um further out at each end, because the grid ends each strap at its last via
                               to the macros' own straps. The M9 straps and every other shape are 1.4's
spare cells                    342 in 38 groups with their tie cells, and 10 spare clock gates (``ICGx1``), one in
                               every fourth group, placed by the flow as in 1.4
=============================  ==================================================================================

These stay as in release 1.4: the outline, the pins and their shapes, the pin order and the ports (the sign-off's
frozen check against 1.4's routed DEF, and ``make lef-1.6``, which finds the abstract equal to 1.4's below its
header but for the M8 straps above); the bump phase and the M9 grid; the function, the registers and the interface specification; the
eight scan chains with their ports, shifting at 100 MHz; the clocks, resets and their constraints' periods and port
budgets. The start-of-image marker's margin at the image gate's enable is +108.7 ps at SS (block specification,
Budgets).

Known limits
------------

* Release 1.0 only: an error event in the core within 16 ``apb_clk`` cycles after an APB reset ends may leave
  its bit in ``ERRORS`` clear, so a marker error in the tail of the image in progress can go unreported (release
  1.0 interface specification, section Resets, and design review, row C4). Release 1.1 reports it.
* The SRAM macros have only typical timing views, which the sign-off and the timing views derate by 10% at SS
  and FF. Every figure on a path through a macro is therefore an estimate, the worst hold slack of ``signoff_5`` among
  them.
* The macro powers of the specification and the chip's bumps are assumptions, so the drop figures are estimates.
* The macros are empty cells in the GDS, because the kit has no layout for them, so treat them as black boxes
  in DRC and LVS at your level.
* The timing views cover SS and FF only, and no capture mode is timed. The sign-off times only the functional
  mode (``scan_mode`` 0) and the shift mode.
* The verification document, section Limits, lists what the tests leave out. The packer's pass of eight bytes is
  driven by one case only (design review, row C2). The routed netlist's equivalence with the RTL rests on the
  sign-off command's checks, because the project's own check proves only the synthesized and placed netlists. The
  latency runs time no pixel after a reset: they stop at a case's first reset. The scan shift simulation runs the
  LVT and SLVT cells on copies of the RVT models, since the kit models only its RVT cells.