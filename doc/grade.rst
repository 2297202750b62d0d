Release 1.2, the 1.25 GHz grade
================================

Release 1.2 is a speed grade of release 1.1. It has release 1.1's function, bench and interface, and a new layout
in release 1.1's outline, with the same pins in the same order, the same macros in the same places and the same
M8 and M9 grid and bump positions, closed with ``core_clk`` at 800 ps (1.25 GHz). Every other target of the
specification is unchanged: the ports keep their absolute budgets (355 ps, 315 ps and 2.5 ns on APB), scan shifts
at 100 MHz, and the static drop stays within 3% with the macros' power scaled by the clock (2.78 mW for each
2048x39 macro, 1.33 mW for each register file). Release 1.1 stays the 1.125 GHz part. A chip can take either one in
the same slot.

Sources and builds
------------------

The grade's sources are release 1.1's, which ``make release-1.2`` copies from ``build/release_1.1/`` into
``build/release_1.2/``, and its own constraints and layout settings in ``grade/``. No RTL change was needed for
timing, so the grade has no patch of its own. Should one be needed, it goes in ``grade/release_1.2.patch``, which
``make release-1.2`` applies after release 1.1's.

===================================  ==========================================================================
file                                 role in release 1.2
===================================  ==========================================================================
``grade/constraints/``               the functional constraints at 800 ps. They are release 1.0's with
                                     ``core_period`` changed, and ``make check-grade-sdc`` fails on any other
                                     difference. The shift constraints are release 1.0's.
``grade/design.py``                  writes ``build/release_1.2.json``, which states ``core_clk`` at 0.8 ns, so
                                     that the bench, the gate simulation and the power run at 800 ps
``grade/layout/``                    the layout settings, which start from release 1.0's and change only the
                                     pins (taken from release 1.1's layout), the spare cells and the drop check
                                     at placement, and the route gate
``grade/layout.mk``                  runs release 1.0's flow stages on the grade's netlist and settings, in
                                     ``build/grade/``
``grade/grade.mk``                   the grade's make targets, from ``release-1.2`` to ``signoff-1.2``
``grade/probe.tcl``                  the timing probe of release 1.1's layout at 800 ps
``signoff/lic_engine_1g25.toml``     the grade's sign-off, with the frozen table against release 1.1's layout
``views/1.2/``                       the views of release 1.2 that integration reads first
===================================  ==========================================================================

``make signoff-1.2`` builds release 1.1's ECO layout first, because the frozen table compares the grade with it,
and then the grade's synthesis, layout, hand-off, sign-off and own checks. ``make signoff`` builds and checks all
three releases in turn.

Budgets at 800 ps
-----------------

The specification derives a stage's budget at 888.8 ps (section Budgets): the period less 27 ps of uncertainty,
30 ps of skew, 15 ps of clock derate and 32 ps of setup, with the data path derated by 5%, then less the flop's
clock-to-output. Each budget of logic therefore moves by ``(P - 888.8) / 1.05`` with the period ``P``, and a
six-cycle loop by six times that. The stage report takes its budgets from the period in this way, so at 888.8 ps
it gives the specification's figures exactly and rebuilds the views of releases 1.0 and 1.1 unchanged.

==========================================  ==========  ==========
budget                                      888.8 ps    800 ps
==========================================  ==========  ==========
a stage's logic, RVT flops                  650 ps      566 ps
a stage's logic after a macro read          520 ps      435 ps
a stage's logic into a macro input          600 ps      515 ps
logic of a six-cycle loop                   3,900 ps    3,393 ps
pixel inputs, inside the block              452 ps      363 ps
stream ready, inside the block              504 ps      425 ps
==========================================  ==========  ==========

The port budgets are the period less the outside delay, the uncertainty and the setup, so they shrink by the full
88.8 ps. The range loop held 3,387 ps of logic in release 1.1's layout, 5 ps inside the loop budget, and s14 was
the slowest stage at 748.8 ps with ideal clocks.

Release 1.1's layout at 800 ps
------------------------------

Release 1.1's routed layout, timed unchanged against the grade's constraints (``make probe-1.2``, run record
grade_probe), misses setup at SS by 17.7 ps, with a TNS of -191.1 ps on 33 endpoints, and keeps +41.3 ps of hold
at SS. The probe reads about 9 ps worse than sign-off on the same layout.

===================  ==========  ========  =========
unit                 endpoints   worst ps  TNS ps
===================  ==========  ========  =========
``u_range_coder``    14          -12.2     -87.1
``u_gap``            12          -7.9      -51.0
``u_window``         3           -6.9      -12.8
``u_bias``           2           -17.7     -30.7
``u_cdf``            2           -7.9      -9.5
===================  ==========  ========  =========

The failing endpoints lie in stages s01, s03 to s05 and s11 to s18. No macro input or port fails. Each of the ten
worst paths spends 91% to 93% of its time in cells and under 1% in wires, and the clock takes 4% to 6%
(uncertainty and 6 to 18 ps of launch-to-capture skew):

- the bias update into ``s11_word`` (paths 1 and 2, -17.7 ps), a ripple of six full adders, launched 18 ps late
  by its branch of the tree
- the range coder's products and offsets in s13 and s14 (paths 3 to 6 and 9), chains of up to nine full adders
  and one fanout of 22
- the predictor's difference in s04, the CDF update in s12 and the window's column 0 in s01 (paths 7, 8, 10),
  15 to 19 gates of logic

Against the budgets at 800 ps, with ideal clocks, the bias store's read path held 488 ps of logic for 435 ps, and
the line-buffer address and the CDF write enable held 594 and 592 ps for 515 ps.

Plan of fixes by cause
----------------------

Every path that fails is limited by logic in cells that were mapped and sized for 888.8 ps, so the plan puts
the clock into synthesis and repair first, and leaves the placement, the tree and the RTL as they are unless the
paths after that point at them.

==================  =========================================================================================
cause and lever     plan and reason
==================  =========================================================================================
synthesis           Synthesize release 1.1 at 800 ps with release 1.0's script. The adder chains and the logic
                    depth of the failing paths are what the mapper chooses for the period.
SLVT share          Release 1.1 used 8.6% of the 32% allowed. Synthesis and repair may take SLVT where a path
                    needs it; the stage reports and the own check hold the share.
sizing              Keep the repair after the tree and at global routing, aimed at 60 ps of setup, which keeps
                    the stages within 20% of the slowest and leaves room for routing.
placement           Keep release 1.0's settings. The logic packs into the central column between the macros and
                    the north of the west arm stays nearly empty, but under 1% of each failing path is wire and
                    the longest path is 24 um, so spreading would lengthen wires and gain nothing. The empty area
                    takes spare cells.
clock tree          Keep the BUFx12f tree with its 30 ps skew bound. The worst path's 18 ps of skew lies inside
                    it, and the port and macro registers need the tree balanced.
RTL                 Only with a path report that synthesis and repair can't close, as a second patch after
                    release 1.1's. The range coder's multiply and renormalization (s13, s14) come first, then
                    the line-buffer address and the CDF write enable.
==================  =========================================================================================

No useful skew is used. The tree builder is bounded at 30 ps of skew, and no register is delayed or advanced on
purpose, so no register is listed as skewed. Sign-off's propagated setup and hold at SS and FF and its port-skew
item judge the tree, never the stage report, which times ideal clocks. Should a later layout skew registers, the
port registers and the registers at macro pins stay on the balanced tree, and the skewed registers are listed here.

When a layout is worth routing
------------------------------

A layout goes on to the clock tree only when its static drop at placement is within 3% on each rail, with the
power of the grade: the macros at the workload's power of release 1.1 scaled by 888.8 / 800 (3.56 mW for each
2048x39 macro, 6.89 mW for each register file) and the cells at the timer's activity at 800 ps. That comes to
112 mW, above the 89 mW that release 1.1's workload power (79.9 mW at 888.8 ps) gives at 800 ps, so the check errs
on the safe side. The stage ``place_ir`` of ``make place-1.2`` holds it, and the clock tree waits for it.

It goes on to detailed routing only when global routing leaves no overflow, and the stage report at global
routing gives worst setup of at least -10 ps and worst hold of at least +5 ps over both corners (stage
``route_ready``). On the grade's first layout, setup rose by 9 ps and hold fell by 5 ps from global routing to
sign-off, and the routed ECO stage repairs the last few ps.

At placement, with ideal clocks and before the repair after the tree, a worst setup slack of -40 ps or better is
worth taking to the tree: the first layout went from +0.6 ps at placement to +64.1 ps after the tree's repair.

Layouts
-------

Two layouts were made, and both closed at 800 ps. The first kept every setting of release 1.0 and failed only the
frozen table, on pins that the pin placer had moved. The second places every pin where release 1.1 has it and
adds the spare cells.

===========  ===========  ===================================  ==========  ==========  ==========  ======  ============
layout       commit       change                               setup,      setup,      hold, FF    SLVT    result
                                                               global      sign-off
                                                               routing
===========  ===========  ===================================  ==========  ==========  ==========  ======  ============
grade_1      ``0ac8f6c``  synthesis at 800 ps, 1.0's settings  +70.9 ps    +79.8 ps    +14.7 ps    17.7%   pins moved
grade_2      ``7beb33f``  pins from 1.1's layout, spare cells  +66.6 ps    +75.8 ps    +14.3 ps    15.1%   released
===========  ===========  ===================================  ==========  ==========  ==========  ======  ============

Setup and hold at SS and FF are sign-off's, and the setup at global routing is the stage report's over both
corners. In the second layout the slowest judged stage (s12, 662.8 ps with ideal clocks) has every other within
11%, and the range loop holds 3,070 ps of logic, 323 ps inside its budget. The routed ECO stage found nothing to
repair. The run records grade_1 and grade_2 give the paths and pictures of each layout.

Spare cells
-----------

The flow places the spares after detailed placement and before the clock tree: one group for each 24 um square of
rows in each arm, spread by clustering over the rows, and four groups each at the centres of the CDF unit's and
the range coder's cells. A group is a NAND2, a NOR2, two inverters, a buffer, an AO21, an OA21, an AO22 and a
plain ``DFFHQNx1`` flop, with a tie cell that holds every input low. The spares are named ``spare_*``, are fixed
and not to be touched, join no scan chain and no clock tree, and the stage stops if any region gets no group.

==============================  ======  =====
region                          groups  cells
==============================  ======  =====
west arm                        28      252
east arm, south of the notch    6       54
among the CDF unit's cells      4       36
among the range coder's cells   4       36
==============================  ======  =====

The 378 spares and 42 tie cells are 1.1% of the 37,797 cells. Half of the east arm's rows lie within 10.7 um of
a group and all within 22.9 um, against 31.0 and 42.3 um in release 1.1.

Sign-off
--------

``signoff/lic_engine_1g25.toml`` includes the grade's locked limits, names the grade's design description and
layout, and keeps the ports, pins, pin order and outline of release 1.1's routed layout in its frozen table. Its
rebuilt views are those of ``views/1.2/``. The recorded run ``signoff_9`` gave SIGNOFF PASS with every check, and
the own checks passed at 800 ps:

=======================================  =========================  =========================================
target                                   limit                      ``signoff_9``
=======================================  =========================  =========================================
setup at SS, 800 ps                      at least 0                 +75.8 ps
hold at FF and SS                        at least 0                 +14.3 ps (FF), +42.0 ps (SS)
scan shift at 100 MHz                    at least 0                 setup +5.70 ns, hold +14.3 ps
static drop per rail                     at most 3%                 2.56% VDD, 1.33% VSS
interval update after acceptance         at most 19 cycles          17, the held pixel timed from its release
stage balance                            within 20% of the slowest  89% or more of s12 (662.8 ps)
six-cycle loops at 800 ps                closed                     range loop +1,011.5 ps over six periods
select and advance registers             at most 32 sinks           at most 29
SLVT share                               at most 32%                19.1% synthesized, 15.1% routed
=======================================  =========================  =========================================

The release run ``signoff_10``, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``bf4c918``, built the grade's layout again from its sources, gave SIGNOFF PASS under the release bars with nothing
open and the same figures, and rebuilt views equal to those of ``views/1.2/``; the own checks passed. Timed from
its acceptance, a pixel held by an early close misses the latency target: its interval update comes 24 to 29
cycles after its acceptance and 1,770 to 1,775 cycles when the clear before the 256th image runs first (release
notes, Known limits of release 1.2).
