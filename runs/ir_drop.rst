ir_drop: static drop at the chip's bumps
========================================

The first whole sign-off (``signoff_1``, commit ``e452994``) failed on the static drop, with the chip grid fed at
the bumps that the specification assumes::

   FAIL  ir  drop/VDD: 3.8133 % (at most 3), 26.7 mV at u_cdf.g_quarter[1].u_quarter.u_macro (94.306, 227.76)
             drop/VSS: 5.3221 % (at most 3), 37.3 mV at u_cdf.g_quarter[1].u_quarter.u_macro (94.306, 227.76)
   note: static, with ideal supplies: VDD at the 28 points of power.sources; VSS at the 18 points of power.sources

Cause
-----

Sign-off takes 0.401 ohm a square for M8 and M9, and the chip grid had straps of 1.6 um every 10.88 um on each rail,
so a strap had 0.25 ohm/um and a bump fed it over a 1.6 um square. The straps were not aligned with the bump
columns, so a bump reached one or two of them. VDD had 28 feed points for 18 bumps and VSS 18 for 14, since the VSS
straps at x = 47.7 and 80.4 lay just outside the bumps at 39.66 and 89.66. Even cells next to a VSS bump dropped
8 mV.

The drop then grew towards the northeast of the north arm. In the workload the register files draw 6.2 mW each
(Liberty's figure, five times the specification's 1.2 mW), and the four CDF quarters stand together at x = 85 to
100 um in that arm, 25 um east of the last VDD bump column that reaches it. Along the arm the cells' drop rose from
2 to 17 mV on VDD and from 8 to 25 mV on VSS, and the quarters' own grid added about 10 mV. The flow's check at
placement had read 2.63% and 2.20%, because it took the platform's M8 and M9 resistance (40 times lower) and the
specification's macro power.

Fix
---

The chip grid now follows the bumps. Each bump column has three M9 straps of its rail, 2 um wide and 6.4 um apart,
so that a bump lands on all three, and VDD has one more strap halfway between the columns. M8 straps are 2.0 um wide
every 6.48 um on each rail, with 1.24 um between the rails for the wide-wire spacing. Both layers stay at the deck's
maximum width of 2 um. Over the macros the M5 straps stand 1.08 um apart instead of 2.16 um, since the register
files' own grid held half of the drop that remained. M1 to M7 of the core grid are unchanged.

A first fix (commit ``1982abf``) had one M9 strap as wide as a bump (16 um) under each column. It read 1.95% and
0.97% in sign-off and passed the slack, electrical, grid, routing, LVS and macro checks, but broke the deck's rule
M9.W.5 (at most 2 um) five times, so it was replaced.

The bump sources now count a strap only where the bump covers its whole width, because sign-off feeds a square as
wide as the strap. The flow's check at placement takes the sign-off resistances, the workload's macro power and the
same feed points.

Each step was judged by repeating the sign-off command's drop analysis, from the command file that it leaves beside
its log, on the routed database of ``e452994`` with the grid rebuilt, the same feed points and the workload's power
of every instance. The sign-off command itself then judged the final grid:

=================================================  ========  ========
grid                                               VDD       VSS
=================================================  ========  ========
1.6 um M8 and M9 straps every 10.88 um             3.81%     5.32%
16 um M9 under the bump columns, 2 um M8 at 6.48   3.07%     0.97%
and a 7.96 um VDD strap in the north arm           1.95%     0.97%
three 2 um M9 straps under each column             2.61%     1.45%
and a VDD strap between the columns                2.43%     1.45%
=================================================  ========  ========

The three-strap grid without the VDD gap straps and the denser macro M5 read 3.01% on VDD in the flow's check at
placement, which takes the slow corner's power at 0.63 V, so both were added.

Result
------

The layout was built from synthesis to the GDS with this grid (commit ``5d3aa85``), the sources were written from its
DEF, and the sign-off command ran its power, ir, slack, electrical, grid, routing and drc checks on it::

   PASS  ir           2 of 2 items passed
   (report)  drop/VDD: 2.1263 % (at most 3), 14.9 mV at u_cdf.g_quarter[1].u_quarter.u_macro (94.306, 227.76)
             drop/VSS: 1.2121 % (at most 3), 8.48 mV at u_cdf.g_quarter[1].u_quarter.u_macro (94.306, 227.76)
           note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 42 points of power.sources
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   figures: wire_length_um=1.9768e+05 power_mw=79.441 period_ns=0.8888 setup_slack_ns=0.019509 hold_slack_ns=0.006092

=========================================  ==================  ==================
figure                                     before              after
=========================================  ==================  ==================
static drop, VDD                           3.81%, 26.7 mV      2.13%, 14.9 mV
static drop, VSS                           5.32%, 37.3 mV      1.21%, 8.48 mV
drop at placement (flow, SS), VDD / VSS    2.63% / 2.20%       2.24% / 1.84%
workload power                             79.4 mW             79.4 mW
setup slack, func, SS                      +28.7 ps            +19.5 ps
hold slack, func, FF                       +4.7 ps             +6.1 ps
global route overflow                      0                   0
router violations                          0                   0
=========================================  ==================  ==================

The worst point on both rails is a CDF quarter, and the cells around the quarters drop about 10 mV on VDD. The
denser M5 over the macros costs routing resources, and the flow's own setup slack after routing fell from 21.0 to
9.4 ps.

Open points
-----------

The drc check ran on 85 of the die's 425 windows, and LVS and the macro check were run only on the first fix, not on
this grid. The four VDD bumps at x = 164.66, whose centres lie 0.36 um inside the die's east edge, each feed one strap
that lies under them. The VSS bumps of the top row lie partly beyond the die, and sign-off moves their feed squares
down onto the straps' ends. The register files' power in sign-off is five times the specification's figure of
1.2 mW, and the fakeram's 3.2 mW is above its 2.5 mW.
