lic_engine release 1.0
======================

Release 1.0 is the first hand-off of ``lic_engine`` to chip integration: the context-modeling lossless image
coder with six stripes in flight, laid out flat on ASAP7 in the outline frozen at 53% of the L, with the views
that integration reads and the notes to use them.

Signing run
-----------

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
--------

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
-------

==========================================  ===========================================  ==============================
target (specification)                      limit                                        release (``signoff_6``)
==========================================  ===========================================  ==============================
throughput, six equal stripes               at least 0.999 pixels per cycle              0.99953
bit-exact coding                            every word of every bench run                12 of 12 runs, RTL and netlists
setup at SS, 888.8 ps                       slack at least 0                             +80.0 ps (TT +223.8, FF +281.6)
hold at FF and SS                           slack at least 0                             +15.9 ps FF, +41.1 ps SS
scan shift at 100 MHz                       slack at least 0                             setup +5.67 ns, hold +15.9 ps
port budgets (355 ps, 315 ps, APB 2.5 ns)   met, port registers near the mean arrival    met, port skew 9 ps
interval update after acceptance            at most 19 cycles, fixed                     17 cycles for every pixel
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
--------------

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
stay the same. The committed views:

==================================  ================================================================
view                                SHA-256
==================================  ================================================================
``views/lic_engine.lef``            ``5622a92c8ebe87c3bcf0b177c59152fa6350d7038208f41444d8a854ad79382f``
``views/lic_engine_slow.lib``       ``0e74d8c7767c06854a1eb27282e2a2ce40e7617612dbf6472ee5b97d1bb64e6e``
``views/lic_engine_fast.lib``       ``9f0a9c7ca03f16be85885e25cc7f93b40a476ae5e06dc70095b2fa820d054d08``
``views/lic_engine.func.sdc``       ``d02edf3b1c521cc7c74b39ca7c5699846af986caf8cfeb0f39fb03d3726b2548``
``views/lic_engine.shift.sdc``      ``f9d04be4b00595f98182be1d7a390ed357ca7fb899e457084109ac012f52a6b7``
``views/lic_engine.scan.toml``      ``a11d2ec5201da041b248f9dc2d71dc93eade58a159aaff3f00491579068aa00e``
``views/lic_engine.stages.txt``     ``e9f8c38751c1852dcbee3ec8c5764c2f4a50fe7829390b97b91c73a7edb82b12``
==================================  ================================================================

Known limits
------------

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
