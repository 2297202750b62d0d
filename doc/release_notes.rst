lic_engine release notes
========================

No release is signed off, because two targets of the requirements are missed, both listed in
``signoff/pending``: the latency of the pixel that an early close holds, in every release, and the starting
utilization of releases 1.5 and 1.6 (Known limits of each release). Every release gives SIGNOFF PASS from the
sign-off command, and the project's own checks pass on every release apart from those misses, in the release runs
``signoff_19`` (commit ``1509ce6``) and ``signoff_20`` (commit ``3e656d0``), with its routed DEF, netlist and SPEF
equal to the sums of its own release run and with the views listed below.

Release 1.6
-----------

Release 1.6 is release 1.5's function, bit for bit and cycle for cycle, with the CDF store's 16-symbol entries in
two single-port 64x256 SRAMs in place of the four 64x64 register files, laid out in release 1.4's outline, pins
and bump phase at 800 ps. It is the low-power 1.25 GHz part for a chip that keeps release 1.0's slot, and draws
59.7 mW on the sign-off's workload against 76.2 mW for release 1.4. Releases 1.4 and 1.5 stay current with the
specified memory set, and release 1.1 is the 1.125 GHz part.

Change
^^^^^^

The patch on 1.5's sources (``sram/release_1.6.patch``) changes the CDF store alone, apart from assertions. One
256-bit word holds a whole entry, stripes of even and odd number use one SRAM each, and a copy stage ``s13`` puts
every write-back in cycle 14, five slots after the read, so that the read and the write of an advancing cycle fall
in different SRAMs (block specification, Memories of release 1.6). The clear writes both SRAMs together inside the
bias store's clear, so the clear, ``s_axis_tready`` and the latency are release 1.5's. Each SRAM has one clock
gate. The patch adds assertions that no SRAM is read and written in one cycle, that each bank's gate is closed
between accesses, that the clear runs alone, and that the five older gates of the APB registers and the crossing
unit are closed between their loads, and it turns release 1.4's base checks off while ``scan_en`` is high.

The SRAMs stand at the top of the north arm with their pin edges facing one channel, and the ternary file and the
tall pairs keep their places (block specification, Floorplan of release 1.6, and layout record
`sram_1 <../runs/sram_1.rst>`_). Release 1.6 runs patched copies of the shared macro script, floorplan check, drop
check and stage report from ``sram/layout``, and its constraints of both modes derate the SRAM as a macro.

The synthesis gives 30,394 cells against release 1.4's 29,345 (``make synth-compare-1.6``). The difference is the
copy stage's 247 flops (6,951 registers against 6,704) and about 800 other cells, for the 238-bit bank
multiplexer, the address multiplexers and the clear's write data. The netlist has 48 clock
gates against 54, the two bank gates in place of the quarter files' eight, and seven macros against nine. The
synthesis log holds release 1.4's 14 warnings, of which two have new text: the count of clock gates, and the first
APB response output that the power-up run names (``tools/sram/README.rst``).

Release run
^^^^^^^^^^^

The release commit is ``cdd137f``, tagged ``v1.6``. From a clean checkout of it, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt releases 1.0 to 1.5 and gave each SIGNOFF PASS again, then built release 1.6 and
ran ``signoff run signoff/lic_engine_1g25_sram.toml --release`` and the project's own checks on its layout (run
`signoff_18 <../runs/signoff_18.rst>`_, 123.2 minutes)::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  frozen       4 of 4 items passed, 76 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  parasitics   3 of 3 items passed, 108 s
   PASS  electrical   13 of 13 items passed, 109 s
   PASS  slack        36 of 36 items passed, 111 s
   PASS  crossings    5 of 5 items passed, 113 s
   PASS  corners      11 of 11 items passed, 113 s
   PASS  lvs          7 of 7 items passed, 169 s
   PASS  coverage     3 of 3 items passed, 224 s
   PASS  macros       15 of 15 items passed, 248 s
   PASS  clocks       16 of 16 items passed, 250 s
   PASS  constrained  19 of 19 items passed, 250 s
   PASS  sdc          21 of 21 items passed, 250 s
   PASS  exceptions   3 of 3 items passed, 250 s
   PASS  bench        16 of 16 items passed, 284 s
   PASS  power        4 of 4 items passed, 374 s
   PASS  gatesim      24 of 24 items passed, 516 s
   PASS  ir           2 of 2 items passed, 534 s
   PASS  routing      6 of 6 items passed, 538 s
   PASS  equiv        6 of 6 items passed, 601 s
   PASS  drc          3 of 3 items passed, 653 s
   PASS  mutants      2 of 2 items passed, 693 s
   PASS  rtl          7 of 7 items passed, 870 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 96 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lic_engine_1g25_sram: 32 passed; not applicable: antenna, levels

   views: 11 passed, 0 failed
   7 passed, 0 failed
   lef-1.6: PASS, equal outside the supply shapes on M8
   idle-assertions-1.6: PASS, no gate opened where it must be closed
   scan-assertions-1.6: PASS, every clock gate open through the shift and no assertion fired

The same run gave releases 1.0 to 1.5 SIGNOFF PASS again, and their routed DEFs, netlists and SPEFs came out byte
for byte as in their release runs. The figures of 1.6 equal those recorded by
`signoff_17 <../runs/signoff_17.rst>`_ in the working build, whose layout is `sram_1 <../runs/sram_1.rst>`_. The
frozen check found release 1.4's ports, pins, pin order and outline unchanged, and the goals check measured the
power at 59.7 mW against 62.0 and the die box at 40,165 um2.

Figures beside release 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^^

Both columns come from the release runs (``signoff_14`` for 1.4, ``signoff_18`` for 1.6) unless the row names
another source.

=========================================  ============================  ============================
figure                                     release 1.4                   release 1.6
=========================================  ============================  ============================
macros                                     9, 14,765 um2                 7, 16,941 um2
cells, synthesized and placed              29,336 and 36,838             30,387 and 37,632
cell area, routed                          5,489 um2                     5,638 um2
clock gates, design and spare              54 and 11                     48 and 10
wire length, routed                        198.8 mm                      218.8 mm
core_clk mean arrival at SS                202.3 ps                      194.3 ps
power, workload (TT)                       76.2 mW                       59.7 mW
power before routing, placement and GRT    73.5 and 76.5 mW              56.6 and 60.1 mW (own runs)
setup slack, func, SS                      +85.9 ps (TT +179.5,          +77.0 ps (TT +179.9,
                                           FF +221.3)                    FF +225.6)
clock-gating checks                        setup +97.7 ps, hold +91.8    setup +108.7 ps, hold +93.1
hold slack, func                           +13.1 ps FF, +37.8 ps SS      +15.5 ps FF, +40.8 ps SS
shift setup slack, SS, 100 MHz             +5.70 ns                      +5.69 ns
port skew                                  11.2 ps                       6.5 ps
static drop, VDD / VSS                     2.31% / 1.21%                 0.58% / 0.63%
drop at placement, VDD / VSS               2.63% / 2.02% (``lp_1``)      1.97% / 2.15% (``sram_1``)
SLVT, synthesized and routed               19.8% and 16.2%               20.7% and 12.7%
spare cells                                378 in 42 groups              342 in 38 groups
=========================================  ============================  ============================

The power falls by 16.5 mW, because the CDF store has two macro clock pins where it had eight, each open in 89% of
cycles (power document, Release 1.6). The saving rests on the kit's memory views, which charge each clock edge and
nothing for the width of a word, and on the 2.78 mW assumed for each SRAM, which is this part's own figure. The goal
of 62.0 mW holds up to 3.9 mW per SRAM. The routed wire grew by 20 mm, which includes the two 256-bit buses
between the banks and the CDF logic.

Hand-off views
^^^^^^^^^^^^^^

The small views of release 1.6 are committed in ``views/1.6/``, each with a header that names commit ``fa41702``,
the last commit of 1.6's layout sources, and the release run's rebuilt check found each equal to the one that it
rebuilt. The GDS, the netlist and the SPEF are build products of ``make handoff-1.6`` (``build/sram/handoff/``),
and the release run wrote them with these sizes and SHA-256 sums:

=====================  ===========  ================================================================
view                   bytes        SHA-256
=====================  ===========  ================================================================
``lic_engine.gds``     64,340,274   ``bfdb13591d3ad81d69ece95b55496a8e2e46d48a442e259421081d99e5a403d7``
``lic_engine.v``       8,128,552    ``f9754eb9b72ca24705bda8fde5435fe8cd6aafa3f83c45423bf6c559a47b27f2``
``lic_engine.spef``    38,557,110   ``a682f8b2993fb2506299bd946963dd928359f4876422586492b968a37818b4b5``
=====================  ===========  ================================================================

The GDS sum changes with the time stamp in its header. The routed DEF, the netlist and the SPEF of 1.6 are held
to these sums by ``make check-reproduced`` from this run on.
The committed views, as the release run ``signoff_19`` rebuilt them:

======================================  ================================================================
view                                    SHA-256
======================================  ================================================================
``views/1.6/lic_engine.lef``            ``b7417f0a4f8da869cbd564944fbef937664df219bd8ac09c581514490506319b``
``views/1.6/lic_engine_slow.lib``       ``2b0355eaad90b0c83fa7687ff5e26787b38d345e2578a0d34e4566bf055afa02``
``views/1.6/lic_engine_fast.lib``       ``80277b1fd059c849d4209eac29c3b740ecdab470b1778865122802c8e48f736e``
``views/1.6/lic_engine.func.sdc``       ``4a9082502cb8339828b27f02ccd8bdaf3868c18d8a0ba3152651638897814256``
``views/1.6/lic_engine.shift.sdc``      ``13b34effe0b1508513b3a19ab60fb5987ef60704b99958103aca896f3d00ebbc``
``views/1.6/lic_engine.scan.toml``      ``9cbd49e1eefebc6e36509e10b1b56f6055a46c2a7d7740e18c704f8a03baf079``
``views/1.6/lic_engine.stages.txt``     ``e1c3d2cab939f4bd55e517b403aaf355b44dbeb86c09ef6084f68bea13682147``
======================================  ================================================================

Compared with ``views/1.4/``, the abstract of ``views/1.6/`` is equal below its header but for 15 M8 supply straps
over the north arm: seven VDD straps end 2.8 um further east and eight VSS straps reach 0.5 um further out at each
end, because the grid ends each strap at its last via to the macros' own straps, which now follow the SRAMs
(``make lef-1.6``). The pins, their shapes and layers, the outline and the obstructions are 1.4's. The timing views
have new arcs and the new clock latency, both constraint files derate the SRAMs as macros and have new reference
pins for the interface clocks, the scan definition keeps eight chains on the same ports with new lengths and a new
order, and the stage report lists the SRAM banks and the write-back in cycle 14.

Known limits
^^^^^^^^^^^^

* Every limit of release 1.5 holds for 1.6, apart from the five gates without a gate-closed assertion, the
  scan-off condition that never ran (verification document, Limits of the release 1.6 tests) and release 1.5's
  starting utilization.
* The starting utilization is missed (``signoff/pending``, ``utilization-1.6``). Release 1.0's frozen netlist with
  release 1.6's macros fills 59.0% of the L at the start, against 53%, because release 1.4's L holds seven
  macros of 16,941.0 um2 where it was sized for nine of 14,765.1 um2 (block specification, Floorplan of release
  1.6). The floorplan check reports the miss.
* The latency target is missed (``signoff/pending``, ``latency-held-pixel``). A pixel that closes an image early
  is held while that image's flush round passes and is coded as the next image's first pixel. Its interval update
  comes 24 to 29 cycles after its acceptance, 1,770 to 1,775 cycles when the clear before the 256th image runs
  first, and longer by the wait for a usable configuration, against at most 19 cycles, fixed. Every other pixel
  takes 17 (block specification, Image sequencing and recovery). The latency runs of ``signoff_19`` time the held
  pixels of their early closes, and none of them holds a pixel across the clear.
* The SRAM's 2.78 mW and the whole saving rest on the kit's abstract memory views and on this part's own
  assumption. The bench model of the SRAM is written from views that give no behaviour.
* The two SRAMs face one channel, where the review of the plan asked for a channel of its own before each pin
  edge. Each edge has 16.2 um of it, and both facing east left the global route over capacity (``sram_1``).
* The clear's path into the SRAMs' address takes about 45 ps more logic than the stage report's budget for a path
  into a macro input, as the quarter files' write data did in release 1.4. Its slack is positive.
* The estimate before routing finished after the layout had been routed, as in releases 1.4 and 1.5.
* The frozen check starts from release 1.4's routed DEF without its nets and quarter files, because the sign-off
  reads the start with release 1.6's libraries.
* Release 1.6 runs patched copies of four shared scripts, and its place stage overrides the shared place recipe,
  as release 1.5's does.

Release 1.5
-----------

Release 1.5 is release 1.4's function and synthesized netlist, byte for byte, in a new layout of a smaller L, the
1.25 GHz part for a chip that gives each engine a smaller slot. Its die box is 151.038 x 224.370 um (33,888 um2),
15.6% under the 40,165 um2 of releases 1.0 to 1.4, with the same proportions, ports and port order. It draws
76.5 mW on the sign-off's workload at 800 ps. Release 1.4 stays the 1.25 GHz part for a chip that keeps release
1.0's slot, and release 1.1 the 1.125 GHz part.

Change
^^^^^^

The outline is derived from what must fit (block specification, Floorplan of release 1.5): the bias pair under the
notch sets the height, the chip's bump rows keep a VDD row in the north arm, and the area goal bounds the width.
The line-buffer and bias pairs keep release 1.0's places and orientations. The CDF register files, which release
1.0 stacks beside the notch, stand in one row just above the tall pairs, where the chip's VSS bump row runs through
them. The ports keep release 1.4's edges and order, at places scaled along the shorter edges, and the bump grid
keeps its phase against the core's corner (integration notes, Release 1.5, the smaller L).

The only source change is a patch on 1.4's sources (``compact/release_1.5.patch``), which adds an assertion to each
of release 1.4's clock gates that the gate is closed in every cycle in which its macro or bank is neither used nor
reset. Synthesis drops assertions, and the netlist equals 1.4's byte for byte. The assertions catch the three
mutants that survived in 1.4 (verification document, Mutants of release 1.4 in release 1.5).

Release run
^^^^^^^^^^^

The release commit is ``cc9c852``, tagged ``v1.5``. From a clean checkout of it, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt releases 1.0 to 1.4 and gave each SIGNOFF PASS again, then built release 1.5 and
ran ``signoff run signoff/lic_engine_1g25_compact.toml --release`` and the project's own checks on its layout (run
`signoff_16 <../runs/signoff_16.rst>`_, 107.9 minutes)::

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

   views: 11 passed, 0 failed
   6 passed, 0 failed
   netlist-1.5: the synthesized netlist equals release 1.4's
   idle-assertions-1.5: PASS, no gate opened where it must be closed

The same run gave releases 1.0 to 1.4 SIGNOFF PASS again, and their routed DEFs, netlists and SPEFs came out byte
for byte as in their release runs. The figures of 1.5 equal those recorded by
`signoff_15 <../runs/signoff_15.rst>`_ in the working build, whose layout is `compact_1 <../runs/compact_1.rst>`_.
The frozen check found release 1.4's ports on their edges and in their order, and the goals check measured the die
box at 33,888 um2 against 34,000 and the power at 76.5 mW against 80.0.

Area and figures beside release 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both columns come from the release runs (``signoff_14`` for 1.4, ``signoff_16`` for 1.5) unless the row names
another source. The L and the two fills are computed from the outline settings and the sign-off's cell and macro
areas.

=========================================  ============================  ============================
figure                                     release 1.4                   release 1.5
=========================================  ============================  ============================
die box                                    164.376 x 244.350 um,         151.038 x 224.370 um,
                                           40,165 um2                    33,888 um2
L (core less the notch)                    36,111 um2                    30,348 um2
centre column between the tall pairs       46.34 um                      33.02 um (``compact_1``)
macros (LEF outlines)                      14,765 um2                    14,765 um2
cells, synthesized and placed              29,336 and 36,838             29,336 and 36,586
cell area, routed                          5,489 um2                     5,455 um2
cells and macros over the L                56.1%                         66.6%
fill of the L outside the macros           25.7%                         35.0%
wire length, routed                        198.8 mm                      223.3 mm
core_clk mean arrival at SS                202.3 ps                      203.2 ps
power, workload (TT)                       76.2 mW                       76.5 mW
power before routing, placement and GRT    73.5 and 76.5 mW              73.6 and 76.8 mW (own runs)
setup slack, func, SS                      +85.9 ps (TT +179.5,          +76.0 ps (TT +168.7,
                                           FF +221.3)                    FF +216.6)
clock-gating checks                        setup +97.7 ps, hold +91.8    setup +77.0 ps, hold +93.6
hold slack, func                           +13.1 ps FF, +37.8 ps SS      +11.0 ps FF, +41.9 ps SS
shift setup slack, SS, 100 MHz             +5.70 ns                      +5.71 ns
port skew                                  11.2 ps                       7.5 ps
static drop, VDD / VSS                     2.31% / 1.21%                 1.96% / 1.78%
drop at placement, VDD / VSS               2.63% / 2.02% (``lp_1``)      2.36% / 2.53% (``compact_1``)
bumps on the block, VDD / VSS              15 / 14                       14 / 11
SLVT, synthesized and routed               19.8% and 16.2%               19.8% and 14.7%
spare cells                                378 in 42 groups, 11 gates    297 in 33 groups, 9 gates
=========================================  ============================  ============================

The smaller L costs wire: the CDF row spreads the quarter files over 75 um of the north arm, where 1.4 stacks them,
and the narrower centre column gives the paths between the tall pairs fewer straight tracks. The clock tree grew
from 234 to 287 buffers, which is the 0.3 mW of extra power, and the worst setup path lost 9.9 ps.

Hand-off views
^^^^^^^^^^^^^^

The small views of release 1.5 are committed in ``views/1.5/``, each with a header that names commit ``fa41702``,
the last commit of 1.5's layout sources, and the release run's rebuilt check found each equal to the one that it
rebuilt. The GDS, the netlist and the SPEF are build products of ``make handoff-1.5`` (``build/compact/handoff/``),
and the release run wrote them with these sizes and SHA-256 sums:

=====================  ===========  ================================================================
view                   bytes        SHA-256
=====================  ===========  ================================================================
``lic_engine.gds``     59,452,530   ``f7ec1239a28706d2e94805f841e1f2f0b3bc2b13e32d2aae6f6c446ec434fe8d``
``lic_engine.v``       7,389,585    ``019e3c50df75afd3132c29b407497d2dfe7875d774e617846c8a7e675decb72a``
``lic_engine.spef``    38,406,363   ``5f59ea634e3865483c6fc4067fee1846e78498e925ce65cb80fb67fdda802bac``
=====================  ===========  ================================================================

The GDS sum changes with the time stamp in its header. The routed DEF, the netlist and the SPEF of 1.5 are held
to these sums by ``make check-reproduced`` from this run on.
The committed views, as the release run ``signoff_19`` rebuilt them:

======================================  ================================================================
view                                    SHA-256
======================================  ================================================================
``views/1.5/lic_engine.lef``            ``8b8032df48252cb57aa8f576c1a5d5e54efbfdb5de7e49d8161a83a0c0152d32``
``views/1.5/lic_engine_slow.lib``       ``0db314fab54597506e4553defd3d9c6242d8ec786a98e8d5771483b0c3a63ff4``
``views/1.5/lic_engine_fast.lib``       ``4c58a0075206ce53e82140bd297ab258c1a46c495c696d87dfd6dacfa8dc98e2``
``views/1.5/lic_engine.func.sdc``       ``8461d0c46c5ffd6a579ae013f651b7a7e6c9b0db126dca1583717034300899ce``
``views/1.5/lic_engine.shift.sdc``      ``34c3aa5ffa2e363e3fdad623bd245a73277a0b5a78c32dcc363a632db8a590f1``
``views/1.5/lic_engine.scan.toml``      ``60359ef14422cd65adc14a4b4e4a8717ff0f48cecb7f49d06334e40e7e0d44f4``
``views/1.5/lic_engine.stages.txt``     ``b54a027f1ba05d442df247f2c0199df71da28f73b49677825efbe4d1bd28c6be``
======================================  ================================================================

Compared with ``views/1.4/``, every view of ``views/1.5/`` changes below its header. The abstract has the new
outline and pin places. The timing views have new arcs and the new clock latency. The two constraint files differ
only in the reference pins of the interface clocks, which stand at the flops nearest the mean arrival. The scan
definition keeps eight chains on the same ports, with new lengths and a new order. The stage report has the new
paths. Only the ports, their edges and order, and the chain count carry over from 1.4 (design review, row N5).

Known limits
^^^^^^^^^^^^

* Every limit of release 1.4 holds for 1.5, apart from the three mutants that no test caught.
* The starting utilization is missed (``signoff/pending``, ``utilization-1.5``). Release 1.0's frozen netlist fills
  63.07% of the L at the start, against 53%, because the L is sized for the area goal (block specification,
  Floorplan of release 1.5). The floorplan check reports the miss.
* The latency target is missed (``signoff/pending``, ``latency-held-pixel``). A pixel that closes an image early
  is held while that image's flush round passes and is coded as the next image's first pixel. Its interval update
  comes 24 to 29 cycles after its acceptance, 1,770 to 1,775 cycles when the clear before the 256th image runs
  first, and longer by the wait for a usable configuration, against at most 19 cycles, fixed. Every other pixel
  takes 17 (block specification, Image sequencing and recovery). The latency runs of ``signoff_19`` time the held
  pixels of their early closes, and none of them holds a pixel across the clear.
* The sign-off's mutant draw runs on a netlist of the RTL without assertions, so it still counts mutants 6, 11 and
  105 as survivors. The faults check and the idle run show the assertions catching them.
* The assertions' disable while ``scan_en`` is high has not run, because no bench run raises ``scan_en``. The five
  gates of the APB registers and the crossing unit have no gate-closed assertion.
* The estimate before routing finished after the layout had been routed, as in release 1.4, because a layout
  routes in two minutes on the build machine.
* The south pin window's congestion comes from the open tools' router on the globally routed DEF, because the
  layout tool writes no congestion map.
* Release 1.5's place stage runs a patched copy of the floorplan check, because release 1.0's check holds the CDF
  files beside the notch, and release 1.5's view check runs with its own layout settings.

Release 1.4
-----------

Release 1.4 is release 1.3's function, bit for bit, in a new layout with gated clocks, and it replaces 1.3 as the
1.25 GHz part. It draws 76.2 mW on the sign-off's workload at 800 ps against 1.3's 88.9 mW, and 37.1 mW idle
against 80.2 mW. The outline, the pins and their order, the macro places and the M8 and M9 grid are 1.3's, and
its abstract equals 1.3's below the header, so a chip that takes 1.3 takes 1.4 in the same slot. Release 1.1
stays the 1.125 GHz part.

Change
^^^^^^

Each CDF register file has its read clock gated by its read enable and its write clock by its write enable, and
each line-buffer bank has its clock gated by its chip enable. The bias SRAMs stay ungated, because they are enabled
in 99% of cycles and the worst setup path starts at their outputs. Register banks that load rarely are gated by
their load condition: the packer's FIFO entries, the packer's and the range coder's per-stripe banks, the CDF hold
copies and the ingest's per-image configuration and stripe bases. Every gate is the project's clock-gate wrapper
around the kit's integrated clock gate, its enable includes the unit's reset, and its test enable is ``scan_en``.
The function and the interface specification are 1.3's.

The change is one patch on 1.3's sources (``lp/release_1.4.patch``: the RTL of six units, the gates' assertions,
and two trials that join existing bench runs). The power document gives the price of each gate before layout and
the figure after it.

The macro saving rests on the kit's memory models, which charge 1.345 pJ for every clock edge of every macro clock
pin whether or not the macro is read or written. A memory with a low standby power of its own gains less from a
gated clock. The specification's assumed macro power (17.8 mW) is added unchanged to both releases.

Release run
^^^^^^^^^^^

The release commit is ``e051d58``, tagged ``v1.4``. From a clean checkout of it, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt releases 1.0 to 1.3 and gave each SIGNOFF PASS again, then built release 1.4 and
ran ``signoff run signoff/lic_engine_1g25_lp.toml --release`` and the project's own checks on its layout (run
`signoff_14 <../runs/signoff_14.rst>`_)::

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

   views: 11 passed, 0 failed
   7 passed, 0 failed
   lef-1.4: the 1.4 abstract equals the 1.3 abstract below the header

The same run gave releases 1.0 to 1.3 SIGNOFF PASS again, and their routed DEFs, netlists and SPEFs came out byte
for byte as in their release runs. The figures of 1.4 equal those recorded by
`signoff_13 <../runs/signoff_13.rst>`_ in the working build, whose layout is `lp_1 <../runs/lp_1.rst>`_.

Power beside release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^

Both columns come from the sign-off's power check on the same workload at 800 ps and the typical corner, with the
parasitics that the sign-off extracts from each routed layout, split by ``scripts/power_table.py``.

==========================================  =========================  =========================  ========
category                                    release 1.4 (signoff_14)   release 1.3 (signoff_12)   change
==========================================  =========================  =========================  ========
SRAMs 2048x39, Liberty                      13.553 mW                  14.051 mW                  -0.498
register file 128x64, Liberty               0.565 mW                   6.859 mW                   -6.294
register files 64x64, Liberty               24.507 mW                  27.493 mW                  -2.986
flops                                       9.821 mW                   12.018 mW                  -2.197
clock gates                                 0.208 mW                   0.002 mW                   +0.206
clock buffers                               3.442 mW                   4.421 mW                   -0.979
other cells                                 6.360 mW                   6.322 mW                   +0.038
total from Liberty                          58.455 mW                  71.166 mW                  -12.711
assumed macro power                         17.770 mW                  17.770 mW                  0
total                                       76.225 mW                  88.936 mW                  -12.711
==========================================  =========================  =========================  ========

The idle power is that of the engine configured for an image, with both clocks running and no pixel offered. It
comes from a power run of the project's own (``make idle-power``), not from the sign-off: the routed netlist of
each release runs in the simulator with the kit's cell models for 5,000 ``core_clk`` cycles after the APB writes
of the workload, and the layout tool's power report reads that activity at the typical corner with each layout's
routed parasitics from the same extraction. Every pin of each netlist is annotated.

==========================================  =========================  =========================
idle, typical corner, 800 ps                release 1.4                release 1.3
==========================================  =========================  =========================
macros, Liberty                             7.885 mW                   48.235 mW
registers                                   7.291 mW                   9.104 mW
clock network                               3.595 mW                   4.511 mW
combinational                               0.603 mW                   0.629 mW
total from Liberty                          19.374 mW                  62.479 mW
assumed macro power                         17.770 mW                  17.770 mW
total                                       37.144 mW                  80.249 mW
==========================================  =========================  =========================

In 1.4 nearly all the idle macro power is the two bias SRAMs' clocks (6.73 mW), and the gated macros draw only
leakage. The assumed macro power is a fixed figure of the specification for the drop analysis, not a measured idle
power, and it is 48% of 1.4's idle total.

Figures beside release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^^^

==========================================  =========================================  ======================================
figure                                      release 1.4 (``signoff_14``)                    release 1.3 (``signoff_12``)
==========================================  =========================================  ======================================
``core_clk`` period                         800 ps (1.25 GHz)                          800 ps (1.25 GHz)
setup slack, func, SS                       +85.9 ps (TT +179.5, FF +221.3)            +75.8 ps (TT +171.4, FF +217.7)
clock-gating checks                         setup +97.7 ps (SS), hold +91.8 ps (FF)    --
hold slack, func                            +13.1 ps FF, +37.8 ps SS                   +14.5 ps FF, +42.0 ps SS
shift setup slack, SS, 100 MHz              +5.70 ns                                   +5.70 ns
port skew                                   11.2 ps                                    7.0 ps
static drop, VDD / VSS                      2.31% / 1.21%                              2.56% / 1.33%
power, workload (TT)                        76.2 mW                                    88.9 mW
power, idle (TT, own run)                   37.1 mW                                    80.2 mW
energy a pixel                              61.0 pJ (1.2494 Gpixel/s)                  71.2 pJ (1.2494 Gpixel/s)
cells, synthesized and placed               29,336 and 36,838                          30,999 and 37,797
clock gates                                 54, and 11 spares                          5
cell area                                   5,489.2 um2                                5,581.1 um2
SLVT, synthesized and routed                19.8% and 16.2%                            20.0% and 15.1%
spare cells                                 378 in 42 groups                           377 left
==========================================  =========================================  ======================================

Hand-off views
^^^^^^^^^^^^^^

The small views of release 1.4 are committed in ``views/1.4/``, each with a header that names commit ``ccdd4ca``,
the last commit of 1.4's layout sources, and the release run's rebuilt check found each equal to the one that it
rebuilt. The abstract equals release 1.3's below its header. The GDS, the netlist and the SPEF are build products
of ``make handoff-1.4`` (``build/lp/handoff/``), and the release run wrote them with these sizes and SHA-256 sums:

=====================  ===========  ================================================================
view                   bytes        SHA-256
=====================  ===========  ================================================================
``lic_engine.gds``     63,916,554   ``4c4ebf395e21786f30dc73556fc1e383013ea12b185ebbc5a68733c791e82036``
``lic_engine.v``       8,200,175    ``55fbbb33a170c699df112a2e841e2b775c9cb50e9f9bb57f8cfdce3e9612b87e``
``lic_engine.spef``    35,450,325   ``afe0f90743ae753c10355df15925d4dd19b71cdb098fec3b52712b34904b90ff``
=====================  ===========  ================================================================

The GDS sum changes with the time stamp in its header. The routed DEF, the netlist and the SPEF of 1.4 are held
to these sums by ``make check-reproduced`` from this run on.
The committed views, as the release run ``signoff_19`` rebuilt them:

======================================  ================================================================
view                                    SHA-256
======================================  ================================================================
``views/1.4/lic_engine.lef``            ``c8afafb9c9d2999378e4ffaee6aad7421898ee5c2b45925f4d62be86a2fd0b0f``
``views/1.4/lic_engine_slow.lib``       ``f97c41b3c55a35fbeb32f7c0a5c57f9cfe5ef62d6557f520aee18c60a709ca74``
``views/1.4/lic_engine_fast.lib``       ``8285224c31b35fd566f189163b0ac322aa5b464d5a269716734293d154eafe53``
``views/1.4/lic_engine.func.sdc``       ``c2b24f5ad093c3d9008ea2eff501ae3777390971403c8a7866d281df924baf8b``
``views/1.4/lic_engine.shift.sdc``      ``fe385ac856ed31e50463692039db3508f3b7fb48ff728e151f4edd4686aa6320``
``views/1.4/lic_engine.scan.toml``      ``f011d6052f556447428b79b0f2fd30002a1ed7ae78f17445d0681743c3d5f989``
``views/1.4/lic_engine.stages.txt``     ``0cd5ad2354ee8b418244e982f77555bfe08a7abab92a0273b9f6d16ca210fd03``
======================================  ================================================================

Known limits
^^^^^^^^^^^^

* Every limit of release 1.3 holds for 1.4.
* The latency target is missed (``signoff/pending``, ``latency-held-pixel``). A pixel that closes an image early
  is held while that image's flush round passes and is coded as the next image's first pixel. Its interval update
  comes 24 to 29 cycles after its acceptance, 1,770 to 1,775 cycles when the clear before the 256th image runs
  first, and longer by the wait for a usable configuration, against at most 19 cycles, fixed. Every other pixel
  takes 17 (block specification, Image sequencing and recovery). The latency runs of ``signoff_19`` time the held
  pixels of their early closes, and none of them holds a pixel across the clear.
* The macro saving rests on the kit's models, which charge every clock edge and have no standby state. The macro
  powers that the specification assumes are added unchanged, and the macro timing views are typical only, so
  every figure on a macro is an estimate.
* The workload keeps the pipeline advancing in nearly every cycle, so the pipeline registers, the window's stripe
  rings and the range coder's interval state stay ungated (power document, section Pricing).
* The estimate before routing was made after the layout had been routed, so the plan's condition for routing was
  checked after the fact (power document, section Estimate before routing).
* The idle power comes from a run of the project's own, not from the sign-off, and counts no glitches.
* Three mutants of the sign-off's draw survive: two write gates held open, which cost only power, and the base
  gate's enable with its reload term inverted (verification document, section Mutants of release 1.4). No test of
  release 1.4 catches them; the gate-closed assertions of release 1.5 catch all three.
* With the read clocks gated, the memory models keep read data between reads, so a mutant of a CDF hold copy can
  hide in the four-state runs.

Release 1.3
-----------

Release 1.3 is release 1.2's routed layout, the 1.25 GHz part, with one functional change made in metal only, and
it replaces 1.2. The cells, their places and sizes, the fill, the pins, the outline, the clock tree and the grid
are 1.2's; only the wiring of nine nets differs. A chip that takes 1.2 takes 1.3 in the same slot with the same
abstract, and changes seven masks. Release 1.1 stays the 1.125 GHz part.

Change
^^^^^^

A start-of-image marker that closes an image while the configuration is not usable (``CTRL.ENABLE`` clear, an
invalid set, or no copy yet since a core reset) no longer loses the held pixel. The pixel waits with
``s_axis_tready`` low until the configuration is usable and then starts the new image with the configuration that
made it usable, so registers written while it waits reach the new image. ``SHORT`` is set as before and no
``DROP`` follows. ``STATUS.IDLE`` reads 1 while the pixel waits, so that software that clears ``CTRL.ENABLE`` and
waits for ``IDLE`` does not hang. A core reset still loses the pixel, without ``DROP``. The interface
specification gives the behaviour, with the window in which an APB reset meets a waiting pixel; the release 1.1
interface specification stays that of 1.1 and 1.2, which keep the loss (design review, row F2).

The function change is one patch against 1.2's sources (``eco13/release_1.3.patch``: the ingest's RTL, model,
case generator, testbench and the ``holds`` case). In the layout it moves four pins and uses one spare cell
(release 1.3 ECO):

========================  ========================================================================================
item                      release 1.3 against release 1.2
========================  ========================================================================================
masks changed             M1 (only the landing shapes of vias on the cells' pins), V1, M2, V2, M3, V3, M4
masks kept                every base layer, V4 to V8, M5 to M9
nets                      9 rerouted: 5 routed again on M2 to M4, 4 trimmed of the branch to the pin that left
spare cells used          1, ``spare_12_nand2`` (NAND2x1) in the west arm
spare cells left          377: 251 in the west arm, 54 in the east arm, 36 among the CDF unit's cells and 36
                          among the range coder's
========================  ========================================================================================

Release run
^^^^^^^^^^^

The release commit is ``88aa516``. From a clean checkout of it, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt releases 1.0, 1.1 and 1.2 and gave each SIGNOFF PASS again, then built release 1.3 and ran ``signoff run
signoff/lic_engine_1g25_eco1.toml --release`` and the project's own checks on the ECO layout (run `signoff_12
<../runs/signoff_12.rst>`_)::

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

The same run gave releases 1.0, 1.1 and 1.2 SIGNOFF PASS again, under the release bars; their routed DEFs, netlists
and SPEFs came out byte for byte as in their release runs. The figures of 1.3 match the record of
`signoff_11 <../runs/signoff_11.rst>`_. The release commit is tagged ``v1.3``.

Figures beside release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^^

==========================================  =========================================  ======================================
figure                                      release 1.3 (``signoff_12``)               release 1.2 (``signoff_10``)
==========================================  =========================================  ======================================
``core_clk`` period                         800 ps (1.25 GHz)                          800 ps (1.25 GHz)
setup slack, func, SS                       +75.8 ps (TT +171.4, FF +217.7)            +75.8 ps (TT +171.6, FF +217.5)
hold slack, func                            +14.5 ps FF, +42.0 ps SS                   +14.3 ps FF, +42.0 ps SS
shift setup slack, SS, 100 MHz              +5.70 ns                                   +5.70 ns
port skew                                   7.0 ps                                     7.0 ps
static drop, VDD / VSS                      2.56% / 1.33%                              2.56% / 1.33%
power, workload (TT)                        88.9 mW                                    88.9 mW
energy a pixel                              71.2 pJ (1.2494 Gpixel/s)                  71.2 pJ (1.2494 Gpixel/s)
cells, placed                               37,797 (1.2's)                             37,797
cell area                                   5,581.1 um2                                5,581.1 um2
cells added, removed, resized, moved        0, 0, 0, 0                                 --
nets rerouted                               9                                          --
spare cells                                 377 left                                   378
==========================================  =========================================  ======================================

Hand-off views
^^^^^^^^^^^^^^

The small views of release 1.3 are committed in ``views/1.3/``, each with a header that names commit ``b9bb622``,
the last commit of 1.3's layout sources, and the release run's rebuilt check found each equal to the one that it
rebuilt. The abstract equals release 1.2's below its header. Every figure of the timing views is within 0.07 ps of
1.2's. The scan definition is 1.2's. The GDS, the netlist and the SPEF are build products of ``make handoff-1.3``
(``build/eco13/handoff/``), and the release run wrote them with these sizes and SHA-256 sums:

=====================  ===========  ================================================================
view                   bytes        SHA-256
=====================  ===========  ================================================================
``lic_engine.gds``     65,035,218   ``975d37a8ddb473a2b9f88b225270e61ad7eb7167fa9bc4e0026db3d400f2c295``
``lic_engine.v``       8,432,376    ``dacd92ae56c566944383837f1c1fbe6e968a0c1d3737f1169cb6f4ad7101aca7``
``lic_engine.spef``    37,451,647   ``344fe2f33f2bfa7626b780ae8eb45ed8abf5709f5d37b84d2b8a22e64999d041``
=====================  ===========  ================================================================

The GDS sum changes with the time stamp in its header.

The routed DEF, the netlist and the SPEF of 1.3 are held to these sums by ``make check-reproduced`` from this run
on.
The committed views, as the release run ``signoff_19`` rebuilt them:

======================================  ================================================================
view                                    SHA-256
======================================  ================================================================
``views/1.3/lic_engine.lef``            ``b0572d47a6db664ad26e0b4338a42e6fc6d30171b29e0a64df5cddd93bee6733``
``views/1.3/lic_engine_slow.lib``       ``e0d98f8ddbfce4ef2c7594650107657a93b1d246c21660c1109dcfeaff5104a9``
``views/1.3/lic_engine_fast.lib``       ``18e79a8f497e49f6c43369dd68c895255992331eee28a903296134c3585361fb``
``views/1.3/lic_engine.func.sdc``       ``4c070194e7141192df17608caadc0c120ba1bcbd81c83b00d872040adab61767``
``views/1.3/lic_engine.shift.sdc``      ``cf4ff422e04afa97bdba71fb85b72afe910de74905dfcd4d57a0861eac077a5a``
``views/1.3/lic_engine.scan.toml``      ``9fbd36957d24882c3310154d7df372f7f9c797228503de617346ebe3e777c47f``
``views/1.3/lic_engine.stages.txt``     ``c3b534b8601c067b6090ae13868ca0dccc402211ba7d28b0d62ddbcc449d7edd``
======================================  ================================================================

Known limits
^^^^^^^^^^^^

* Every limit of release 1.2 holds for 1.3, except the loss of the held pixel (row F2), which 1.3 removes. Releases
  1.1 and 1.2 keep that loss as a listed limit.
* The latency target is missed (``signoff/pending``, ``latency-held-pixel``). A pixel that closes an image early
  is held while that image's flush round passes and is coded as the next image's first pixel. Its interval update
  comes 24 to 29 cycles after its acceptance, 1,770 to 1,775 cycles when the clear before the 256th image runs
  first, and longer by the wait for a usable configuration, against at most 19 cycles, fixed. Every other pixel
  takes 17 (block specification, Image sequencing and recovery). The latency runs of ``signoff_19`` time the held
  pixels of their early closes, and none of them holds a pixel across the clear.
* The held-pixel cases run inside the ``holds`` run, not in a run of their own, because the sign-off command takes
  at most 12 bench runs.
* In simulation the APB-reset trials inside the window all came out released; the other outcome, a pixel that
  waits for the write after the reset, is derived and never seen. A write 16 or more periods before the fall while
  the flushes are still held up is not tried.
* The latency check stops at the ``holds`` case's first reset, so the core-reset and APB-reset trials are not timed.
* The spare flops are plain ``DFFHQNx1`` cells, not scan flops; 1.3 used none.
* Timing on paths that touch the SRAM macros rests on their typical-only views, derated by 10%, and the macro
  powers are the specification's assumptions scaled by the clock: those figures are estimates.

Release 1.2
-----------

Release 1.2 is the 1.25 GHz speed grade of release 1.1: release 1.1's function, bench and interface in a new
layout closed with ``core_clk`` at 800 ps, in release 1.1's outline, with its pins in the same order, its macros in
the same places and its M8 and M9 grid and bump positions. Every other target of the specification is unchanged.
Release 1.1 stays the 1.125 GHz part, and a chip can take either release in the same slot. The grade document
gives the budgets at 800 ps, the timing of release 1.1's layout at 800 ps, the plan of fixes and the layouts, and
the integration notes say what differs for a chip that takes 1.2.

Change
^^^^^^

No function changed and no RTL patch was needed: the grade's sources are release 1.1's, with a design description
that states ``core_clk`` at 0.8 ns, constraints at 800 ps with the ports' absolute budgets, and the layout
settings of ``grade/layout/`` (release 1.1's pins from a committed table, a drop check at placement with the macro
powers scaled by the clock, a slack gate at global routing, and spare cells placed by the flow). Synthesis at
800 ps and the repair after the tree closed every path that failed when release 1.1's layout was timed at 800 ps.

Release run
^^^^^^^^^^^

The release commit is ``bf4c918``. From a clean checkout of it, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt releases 1.0 and 1.1 and gave each SIGNOFF PASS again, then built release 1.2 and ran ``signoff run
signoff/lic_engine_1g25.toml --release`` and the project's own checks on the grade's layout (run `signoff_10
<../runs/signoff_10.rst>`_)::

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

The same run gave releases 1.0 and 1.1 SIGNOFF PASS again, under the release bars; their netlists and SPEFs came
out byte for byte as in their release runs. The figures of 1.2 match the record of
`signoff_9 <../runs/signoff_9.rst>`_. The release commit is tagged ``v1.2``.

Figures beside release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^

==========================================  =========================================  ======================================
figure                                      release 1.2 (``signoff_10``)               release 1.1 (``signoff_8``)
==========================================  =========================================  ======================================
``core_clk`` period                         800 ps (1.25 GHz)                          888.8 ps (1.125 GHz)
setup slack, func, SS                       +75.8 ps (TT +171.6, FF +217.5)            +80.0 ps (TT +223.8, FF +281.7)
hold slack, func                            +14.3 ps FF, +42.0 ps SS                   +15.4 ps FF, +41.1 ps SS
shift setup slack, SS, 100 MHz              +5.70 ns                                   +5.67 ns
port skew                                   7.0 ps                                     9 ps
static drop, VDD / VSS                      2.56% / 1.33% (macros at 2.78, 1.33 mW)    2.31% / 1.21% (macros at 2.5, 1.2 mW)
power, workload (TT)                        88.9 mW                                    79.9 mW
energy a pixel                              71.2 pJ (1.2494 Gpixel/s)                  71.1 pJ (1.1245 Gpixel/s)
cells, synthesized / placed                 30,874 / 37,797                            29,969 / 36,956
cell area                                   5,581.1 um2                                5,508.2 um2
SLVT share, synthesized / routed            19.1% / 15.1%                              11.9% / 8.6%
slowest judged stage                        s12, 662.8 ps, every stage at 89% or more  s14, 748.8 ps, every stage at 88% or more
spare cells                                 378 in 42 groups, 42 tie cells             369, 41 tie cells
==========================================  =========================================  ======================================

The energy a pixel is the workload's power over the pixel rate. The README's table gives every target of the
specification against this run.

Hand-off views
^^^^^^^^^^^^^^

The small views of release 1.2 are committed in ``views/1.2/``, each with a header that names commit
``3775ca8``, the last commit of the grade's layout sources, and the release run's rebuilt check found each equal to
the one that it rebuilt. The abstract equals release 1.1's below its header, so a floorplan made for 1.1 takes it.
The timing views are written at 800 ps, one corner to a session, from constraints without the input driving
cells. The GDS, the netlist and the SPEF are build products of ``make handoff-1.2`` (``build/grade/handoff/``),
and the release run wrote them with these sizes and SHA-256 sums:

=====================  ===========  ================================================================
view                   bytes        SHA-256
=====================  ===========  ================================================================
``lic_engine.gds``     65,031,348   ``35de9875fc4028f12947c992e6dccccd2e72b114c09f7769db205fc524e6af69``
``lic_engine.v``       8,432,322    ``4772421295e6f4d67ef0d767cc0101392a72dfc0812a1c4568da65d09ec4b00a``
``lic_engine.spef``    36,909,277   ``646799afd3b2449e37c478d66440bd8936c19574bcc2ced356314fc4d38c14ee``
=====================  ===========  ================================================================

The routed DEF, the netlist and the SPEF of each release are held to the release run's sums by ``make
check-reproduced``, which ``make signoff`` runs. The GDS sum changes with the time stamp in its header.

The committed views, as the release run ``signoff_19`` rebuilt them:

======================================  ================================================================
view                                    SHA-256
======================================  ================================================================
``views/1.2/lic_engine.lef``            ``ae606faab8fb2e40e0d5a04b9efa75585b083020178d553c1eb0536d9cc1e56c``
``views/1.2/lic_engine_slow.lib``       ``9fe312869dd1b68cbc1e0b7f9223b5ee0dcec4eb54177d09798efdbc7c22026d``
``views/1.2/lic_engine_fast.lib``       ``831a0c4e112e5e702c232378c5d7d36c3a59a87641a7f7ab1c30b81b31492614``
``views/1.2/lic_engine.func.sdc``       ``82bbea766e9dc616289360ede4ace9213909dad914c3e23a1e08ed1dee1544e1``
``views/1.2/lic_engine.shift.sdc``      ``2a781ffa7156e3b8a736ca5e11b4f353f5b0c756782de91b91d18d07d212fda9``
``views/1.2/lic_engine.scan.toml``      ``c53588ce20abd8e449632055333b0144bbaccc836e503898e774012f40152a0f``
``views/1.2/lic_engine.stages.txt``     ``20e374809b1dfbe1a3dafbcebf054c10d0210f45176349426ca161ff22bfe73f``
======================================  ================================================================

Known limits
^^^^^^^^^^^^

* Every limit of release 1.1 below holds for 1.2, since the function and the bench are the same, except the one
  on the east arm's spare cells: 1.2 has six groups there.
* The latency target is missed (``signoff/pending``, ``latency-held-pixel``). A pixel that closes an image early
  is held while that image's flush round passes and is coded as the next image's first pixel. Its interval update
  comes 24 to 29 cycles after its acceptance and 1,770 to 1,775 cycles when the clear before the 256th image runs
  first, against at most 19 cycles, fixed. Every other pixel takes 17 (block specification, Image sequencing and
  recovery). The latency runs of ``signoff_19`` time the held pixels of their early closes, and none of them holds
  a pixel across the clear.
* The grade's netlist, cell names and scan chains are new, so release 1.1's ECO scripts and spare-cell lists do not
  apply to it. The spare flops are plain ``DFFHQNx1`` cells, not scan flops.
* The drop at placement prices the cells at the timer's activity at 800 ps, not at the workload's; it errs on the
  safe side (112 mW against 88.9 mW) but its map is not the workload's.
* The route gate's thresholds at global routing rest on the grade's two layouts.
* Timing on paths that touch the SRAM macros rests on their typical-only views, derated by 10%, and the macro
  powers are the specification's assumptions scaled by the clock: those figures are estimates.

Release 1.1
-----------

Release 1.1 is release 1.0's layout with one functional change, made as an ECO on the routed database, and
with spare cells for later fixes. Integration can take it in place of 1.0 without a change of floorplan: outline,
pins, macros, power grid, clock tree and the place of every 1.0 cell are those of 1.0.

Change
^^^^^^

An error event that an APB reset meets is now reported in ``ERRORS``. In 1.0 the first status snapshot after an
APB reset only loaded the reference, so an event between the last snapshot before the reset and the second one
after it could leave its bit clear (design review, row C4). In 1.1 the snapshot registers keep the last copy before
the reset as the reference, the first handshake after the reset copies nothing, and the restart mark of answers
that the reset left uncopied is carried to the next comparison. The interface specification of 1.1 gives the
exact outcome of an event around an APB reset, a core reset and a write of 1 outside stated windows, either
outcome inside them, a lower and an upper bound on the snapshot's age, and two rules for the resets: at power-up,
keep ``core_rst_n`` low until ``apb_rst_n`` has been low for four ``apb_clk`` edges, and keep ``apb_rst_n`` high
for at least 7 ``apb_clk`` cycles between two APB resets. The 1.0 text stays as the release 1.0 interface
specification.

The change is one patch against the 1.0 sources (``eco/release_1.1.patch``: the crossing unit's RTL, four
assertions behind the synthesis warnings, the testbench's error window run and the model). The release 1.1 ECO
document describes the ECO stages, and the integration notes list what changed at the block's boundary.

Release run
^^^^^^^^^^^

The release commit is ``7683ee1``. From a clean checkout of it, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt release 1.0 and gave it SIGNOFF PASS again, then built release 1.1 and ran ``signoff run
signoff/lic_engine_eco1.toml --release`` and the project's own checks on the ECO layout (run `signoff_8
<../runs/signoff_8.rst>`_)::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  parasitics   3 of 3 items passed, 144 s
   PASS  electrical   13 of 13 items passed, 146 s
   PASS  design       14 of 14 items passed, 147 s
   PASS  slack        36 of 36 items passed, 149 s
   PASS  frozen       7 of 7 items passed, 156 s
   PASS  corners      11 of 11 items passed, 156 s
   PASS  crossings    5 of 5 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 289 s
   PASS  constrained  19 of 19 items passed, 325 s
   PASS  clocks       16 of 16 items passed, 325 s
   PASS  sdc          21 of 21 items passed, 325 s
   PASS  exceptions   3 of 3 items passed, 325 s
   PASS  macros       15 of 15 items passed, 360 s
   PASS  bench        16 of 16 items passed, 361 s
   PASS  power        4 of 4 items passed, 437 s
   PASS  ir           2 of 2 items passed, 576 s
   PASS  routing      6 of 6 items passed, 595 s
   PASS  gatesim      24 of 24 items passed, 629 s
   PASS  equiv        6 of 6 items passed, 761 s
   PASS  drc          3 of 3 items passed, 832 s
   PASS  mutants      2 of 2 items passed, 853 s
   PASS  rtl          7 of 7 items passed, 1006 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lic_engine_eco1: 31 passed; not applicable: antenna, levels, faults

   views: 11 passed, 0 failed
   7 passed, 0 failed
   lef-1.1: the 1.1 abstract equals the 1.0 abstract below the header

The same run gave release 1.0 SIGNOFF PASS again, under the release bars, and its routed DEF, netlist and SPEF came
out byte for byte as in 1.0's release run. The figures of 1.1 match the record of
`signoff_7 <../runs/signoff_7.rst>`_. The release commit is tagged ``v1.1``.

ECO figures
^^^^^^^^^^^

==========================================  ==========================================================================
figure                                      release 1.1 (``signoff_8``)
==========================================  ==========================================================================
registers whose input function changed      6: the three ``ERRORS`` flops, ``status_loaded``, the restart mark and
                                            the enable of the snapshot's clock gate
registers moved to another clock            1: the restart mark, from the snapshot's gated clock to ``apb_clk``
cells added                                 427: 17 of the new cones, 369 spare cells and 41 tie cells
cells removed, moved, resized               12 (the dead gates of the old cones), 0, 0
nets rerouted                               130
setup slack, func, SS                       +80.0 ps, as in 1.0
hold slack, func, FF                        +15.4 ps (1.0: +15.9 ps), on the restart mark's scan input
static drop, VDD / VSS                      2.31% / 1.21%, as in 1.0
power (workload)                            79.9 mW
==========================================  ==========================================================================

The README's table gives every target of the specification against this run.

Hand-off views
^^^^^^^^^^^^^^

The small views of release 1.1 are committed in ``views/1.1/``, each with a header that names the last commit of
1.1's layout sources, and the release run's rebuilt check found each equal to the one that it rebuilt. The
abstract equals 1.0's below its header. The GDS, the netlist and the SPEF are build products of ``make
handoff-1.1`` (``build/eco1/handoff/``), and the release run wrote them with these sizes and SHA-256 sums:

=====================  ===========  ================================================================
view                   bytes        SHA-256
=====================  ===========  ================================================================
``lic_engine.gds``     64,639,484   ``f2003dadff81931de6988e7129f9409574c24d305af8b99cd957140a496992cb``
``lic_engine.v``       8,357,822    ``50adeaae27a1d15a99b4a83c5d6f1ab35a4d8a71619a4999b0d84a5cb3cb1bfe``
``lic_engine.spef``    37,222,172   ``8195928a3cf0132916e9056315c25803a6dcb67e1f572e2ffcbf418d10867822``
=====================  ===========  ================================================================

The netlist and the SPEF are the same, byte for byte, in every build of the release commit. The GDS sum changes
with the time stamp in its header.

The committed views, as the release run ``signoff_19`` rebuilt them:

======================================  ================================================================
view                                    SHA-256
======================================  ================================================================
``views/1.1/lic_engine.lef``            ``27f29f51b5d0815f3fa16712de1fe25aa694ee4987305e81b7a9511f9a9f7ece``
``views/1.1/lic_engine_slow.lib``       ``d5f675172d3e4228a35d79969f29c4d87ec28d1798ec6c74ce2e21d3382b5b1c``
``views/1.1/lic_engine_fast.lib``       ``028947a33b1dd8eb6410d923cafe1f535f4a2be8502079c5bff54a1ea888fb67``
``views/1.1/lic_engine.func.sdc``       ``dd6af5c106dd258990e9bc466f6d873a216d59ecd1c32edc0e9e53590a07bcae``
``views/1.1/lic_engine.shift.sdc``      ``dba6ebf6c7400cda7a0cdf23c372e8440fbbda5be2dced4fc216b0bc2d1d2fca``
``views/1.1/lic_engine.scan.toml``      ``e84f9056978f2fba5170ce759437c85e169297322b97be02786aa08e4e61f10a``
``views/1.1/lic_engine.stages.txt``     ``b6cc1927221d22cc66b034f46b800e5ab794f28a17b3bddff36a900c45e2d31b``
======================================  ================================================================

Known limits
^^^^^^^^^^^^

* The latency target is missed (``signoff/pending``, ``latency-held-pixel``). A pixel that closes an image early
  is held while that image's flush round passes and is coded as the next image's first pixel. Its interval update
  comes 24 to 29 cycles after its acceptance and 1,770 to 1,775 cycles when the clear before the 256th image runs
  first, against at most 19 cycles, fixed. Every other pixel takes 17 (block specification, Image sequencing and
  recovery). The latency runs of ``signoff_19`` time the held pixels of their early closes, and none of them holds
  a pixel across the clear.
* The windows of the interface specification allow one extra cycle for each synchronizer, and its bound on the
  ``apb_clk`` period (above four ``core_clk`` periods) that keeps a copy whole are derived, not simulated. The
  power-up order of the resets that 1.1 asks is not checked by a run from a random start of the whole design.
* The error window run does not compare its images word for word and leaves the snapshot bounds of
  ``STATUS.IDLE``, ``IMAGES`` and ``BYTESn`` unchecked. ``DROP`` has fewer trials than the other kinds
  (verification, section Release 1.1).
* A start-of-image marker that closes an image while the configuration is not usable discards the held pixel, and
  the engine drops the rest of the new image with ``DROP`` set (release 1.1 interface specification, section
  Pixel stream).
* The ECO's cone patch compares functions by random patterns. The sign-off's equivalence check proves the ECO
  netlist equal to the synthesized 1.1 netlist. The ECO stages add and remove no register.
* The east arm of the L holds two groups of spare cells only, because the bias macros fill it.
* The limits of release 1.0 below hold for 1.1 too, except its first.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``lic_engine`` to chip integration: the context-modeling lossless image
coder with six stripes in flight, laid out flat on ASAP7 in the outline frozen at 53% of the L, with the views
that integration reads and the notes to use them.

Release run
^^^^^^^^^^^

The release commit is ``31baf48``. From a clean checkout of it, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt the synthesis, the layout and the hand-off, ran ``signoff run signoff/lic_engine.toml --release`` and the
project's own checks, and gave (run `signoff_6 <../runs/signoff_6.rst>`_)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  parasitics   3 of 3 items passed, 155 s
   PASS  electrical   13 of 13 items passed, 156 s
   PASS  crossings    5 of 5 items passed, 158 s
   PASS  slack        36 of 36 items passed, 160 s
   PASS  corners      11 of 11 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 206 s
   PASS  bench        16 of 16 items passed, 275 s
   PASS  exceptions   3 of 3 items passed, 337 s
   PASS  constrained  19 of 19 items passed, 337 s
   PASS  clocks       16 of 16 items passed, 337 s
   PASS  sdc          21 of 21 items passed, 337 s
   PASS  power        4 of 4 items passed, 385 s
   PASS  macros       15 of 15 items passed, 404 s
   PASS  coverage     3 of 3 items passed, 424 s
   PASS  ir           2 of 2 items passed, 516 s
   PASS  gatesim      24 of 24 items passed, 545 s
   PASS  routing      6 of 6 items passed, 756 s
   PASS  equiv        6 of 6 items passed, 810 s
   PASS  drc          3 of 3 items passed, 885 s
   PASS  mutants      2 of 2 items passed, 921 s
   PASS  rtl          7 of 7 items passed, 1108 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 35 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lic_engine: 31 passed; not applicable: frozen, antenna, levels

   views: 11 passed, 0 failed
   7 passed, 0 failed

The release run takes its figures from the record of `signoff_5 <../runs/signoff_5.rst>`_, the whole sign-off of
the same layout from commit ``228dfa5``, whose figures it matched. The release commit is tagged ``v1.0``. The RTL was frozen at commit ``e452994``.

Contents
^^^^^^^^

==========================  ==========================================================================================
part                        contents
==========================  ==========================================================================================
RTL                         ``rtl/``, twenty modules, frozen at ``e452994``
constraints                 ``constraints/``, one SDC for the functional mode and one for scan shift
layout                      ``flow/`` and ``make route``: the frozen L outline, macros, pins, grid up to M9, scan,
                            clock tree, repair, routing, ECO stage, fill and GDS
verification                the reference model and case generator (``model/``), the testbench and its twelve runs
                            (``tb/``, ``tests/cases``), two planted faults (``tests/faults``) and seven own checks
                            (``scripts/``)
hand-off views              ``views/``, and the build products of ``make handoff`` below
documents                   block and interface specifications, design review, verification, integration notes
==========================  ==========================================================================================

Targets
^^^^^^^

==========================================  ===========================================  ==============================
target (specification)                      limit                                        release (``signoff_6``)
==========================================  ===========================================  ==============================
throughput, six equal stripes               at least 0.999 pixels per cycle              0.99953
bit-exact coding                            every word of every bench run                12 of 12 runs, RTL and netlists
setup at SS, 888.8 ps                       slack at least 0                             +80.0 ps (TT +223.8, FF +281.6)
hold at FF and SS                           slack at least 0                             +15.9 ps FF, +41.1 ps SS
scan shift at 100 MHz                       slack at least 0                             setup +5.67 ns, hold +15.9 ps
port budgets (355 ps, 315 ps, APB 2.5 ns)   met, port registers near the mean arrival    met, port skew 9 ps
interval update after acceptance            at most 19 cycles, fixed                     missed by the held pixel
stage balance                               every stage within 20% of the slowest        88% or more of s14 (748.8 ps)
select and advance fanout                   at most 32 sinks                             29
SLVT share                                  at most 32% of cells                         13.9% synthesized, 8.7% routed
static IR drop per rail                     at most 3%                                   2.31% VDD, 1.21% VSS
die area                                    at most 40,250 um2                           40,165 um2
utilization                                 53% of the L at the start                    53.01% for the frozen netlist
routing                                     M1 to M7, clean                              0 violations, DRC and LVS pass
cells                                       about 32,000 planned, at most 96,000         30,498 synthesized, 36,541 placed
coverage                                    90% of lines and branches                    99.8%, 99.4%
mutants                                     26 of 30 and 14 of 20                        28 of 30, 20 of 20
power (workload, TT)                        no limit                                     80.0 mW
==========================================  ===========================================  ==============================

Hand-off views
^^^^^^^^^^^^^^

The small views are committed in ``views/``, each with a header that names the layout's commit, and the release
run's rebuilt check found each equal to the one that it rebuilt. The GDS, the netlist and the SPEF are build
products of ``make handoff`` (``build/handoff/``), and the release run wrote them with these sizes and SHA-256 sums:

=====================  ===========  ================================================================
view                   bytes        SHA-256
=====================  ===========  ================================================================
``lic_engine.gds``     64,445,314   ``66714bd98301ca600c93c124d769c262ff7d9fb5559febbd8b080193a240f687``
``lic_engine.v``       8,328,408    ``22366f24e7b09ffe16a72bf83e6e7f44e926d247fc181bd5fc6fca964debd0c5``
``lic_engine.spef``    37,069,204   ``e5f2979644d90186a2ac737f1cf9858f874677c9ff10b5e4471061137ad9c577``
=====================  ===========  ================================================================

The netlist and the SPEF are the same, byte for byte, in every build of the release commit. The GDS carries the
time at which it was written in its header, so its sum changes from build to build while its size and its shapes
stay the same.
The committed views, as the release run ``signoff_19`` rebuilt them:

==================================  ================================================================
view                                SHA-256
==================================  ================================================================
``views/lic_engine.lef``            ``5622a92c8ebe87c3bcf0b177c59152fa6350d7038208f41444d8a854ad79382f``
``views/lic_engine_slow.lib``       ``0e74d8c7767c06854a1eb27282e2a2ce40e7617612dbf6472ee5b97d1bb64e6e``
``views/lic_engine_fast.lib``       ``9f0a9c7ca03f16be85885e25cc7f93b40a476ae5e06dc70095b2fa820d054d08``
``views/lic_engine.func.sdc``       ``d02edf3b1c521cc7c74b39ca7c5699846af986caf8cfeb0f39fb03d3726b2548``
``views/lic_engine.shift.sdc``      ``f9d04be4b00595f98182be1d7a390ed357ca7fb899e457084109ac012f52a6b7``
``views/lic_engine.scan.toml``      ``a11d2ec5201da041b248f9dc2d71dc93eade58a159aaff3f00491579068aa00e``
``views/lic_engine.stages.txt``     ``13f1c601cebb9f9aa8484639802c9ceb445e3eca62556c4a8b5f3417e6fcacdd``
==================================  ================================================================

Known limits
^^^^^^^^^^^^

* The latency target is missed (``signoff/pending``, ``latency-held-pixel``). A pixel that closes an image early
  is held while that image's flush round passes and is coded as the next image's first pixel. Its interval update
  comes 24 to 29 cycles after its acceptance and 1,770 to 1,775 cycles when the clear before the 256th image runs
  first, against at most 19 cycles, fixed. Every other pixel takes 17 (block specification, Image sequencing and
  recovery). The latency runs of ``signoff_19`` time the held pixels of their early closes, and none of them holds
  a pixel across the clear.
* An error event within 16 ``apb_clk`` cycles after an APB reset ends may leave its ``ERRORS`` bit clear (design
  review, row C4). The change that keeps error events pending is planned after this release.
* The SRAM macros have typical-only timing views, derated by 10%, and the drop analysis takes the macro powers and
  the bumps that the specification assumes, so figures on paths through the macros, the power and the drop are
  estimates.
* The macros are empty cells in the GDS, because the kit has no layout for them.
* The timing views cover SS and FF, and no scan capture mode is timed.
* The routed netlist's equivalence with the RTL rests on the sign-off command's checks. The project's own
  equivalence job proves the synthesized and placed netlists.
* The packer's pass of eight bytes is driven by one bench case only, and the latency runs take no case with
  resets (verification, section Limits).
* Two paths into macro inputs use all but 7 ps of the 600 ps budget (`stage_report <../runs/stage_report.rst>`_).
