route_6: the frozen outline, a macro off its track phase
=========================================================

The outline was derived again from the frozen netlist at 53% over the L (core box 160.056 x 240.030 um, notch
48.006 x 48.060 um, die box 164.376 x 244.350 um), 0.648 um narrower and 1.08 um lower than before. The macro
script places every macro from the core's edges, so all macros east of the line buffers moved west with the east
edge. The first layout then failed in the routed repair stage, because extraction found shorts::

   [WARNING DRT-9910] 279 violations are left after 4 rounds; this layout does not close.
   Violations left: 164 Metal Spacing on M4, 70 Short on M4, 45 Lef58EolKeepOut on M4.
   [ERROR RCX-0577] 70 faults of the layout; no parasitics are kept.

Every violation lay along the west edge of the ternary CDF (``fakeregfile_128x64`` at x = 80.784), between the
signal nets of its pins and its own M4 supply stripes. Its pins are 24 nm strips on the west edge, and its supply
stripes start 48 nm in from that edge. The macro had moved by 0.648 um, 13.5 M5 pitches, so an M5 track now ran
over the middle of every pin (12 nm in) instead of 36 nm in, between pins and stripes. The router dropped its
access vias on that track, and their M4 ends broke the stripes' end-of-line keep-out. The CDF quarters moved by
0.432 um, nine whole pitches, and their stripes start 96 nm in, so they were clean.

The macro script now steps that macro west by whole sites until an M5 track runs 36 nm inside its west edge, as
in the layouts that routed clean, and it stands at 80.568. The next layout routed with no violation.

=====================================  =============  ================  ================  ================
figure                                 first layout   track phase kept  hold margin 15    hold margin 20
=====================================  =============  ================  ================  ================
router violations                      279 (M4)       0                 0                 0
setup slack, func, SS                  --             +91.6 ps          +97.4 ps (flow)   +80.0 ps
hold slack, func, FF                   --             +4.5 ps           +9.3 ps (flow)    +15.9 ps
static drop at the bumps, VDD / VSS    --             --                --                2.31% / 1.21%
cell area                              --             --                --                5,464 um2
=====================================  =============  ================  ================  ================

The slacks without a note come from ``signoff run --only slack,electrical,clocks,ir`` on the routed DEF, in which
every check run passed, and those marked (flow) from the ECO stage's own extraction. In the second layout the
worst hold paths at FF were scan hops into ``SI`` pins, at +4.5 ps, with hold repaired to 5 ps after the clock tree
and at global routing. A block's hold reads 4 to 6 ps worse in the
chip's flat timing than alone, so the next layout repaired hold to 15 ps, and its routed hold was 9.3 ps in the
flow's own extraction: routing takes about 6 ps of the repair's margin. That layout also tried a setup margin of
80 ps, because the stage-balance script had put ``s06`` at 80.4% of the slowest stage. The script then turned out
to time routed layouts without their wires (runs/stage_balance.rst), and with the wires every stage of the
signed-off layout is at 90% or more of the slowest, so the setup margin went back to 60 ps. The hold margin is
now 20 ps, and the last layout kept 15.9 ps at sign-off, on a path into a bias macro's address pin. In that layout
every judged stage is at 88% or more of the slowest (s20 at 657.9 ps against s14 at 748.8 ps, with the wires), and
its synthesis and layout, rebuilt in a clean clone of commit ``56a6cb8``, gave the same netlist, placed DEF, chain
files and routed DEF, byte for byte.

The layouts were built from the working tree before commit ``fe15162``, which holds the macro step and the hold
margin of 20 ps.
