route_3: the packer change, and a build from a clean checkout
=============================================================

The packer's RTL changed (passes that move no byte leave the banks and the FIFO count alone), so ``make route``
synthesized the design again and ran every layout stage on the new netlist of 29,800 cells, with no change to the
layout settings. A fresh clone of the same commit, built with ``make route`` on seven other cores, gave the same
netlist and the same figures at every stage, so the build is complete from the repository and repeatable.

The cloning script split the same 15 registers, now into 351 copies::

   u_range_coder.advance_q$_DFF_P_    1895 sinks   68 copies   28 largest
   u_cdf.advance_q$_DFF_P_            1668 sinks   59 copies   28 largest
   u_gap.advance_q$_DFF_P_            1661 sinks   59 copies   28 largest

=====================  =======  ==========  =======  =======
figure                 placed   clock tree  global   routed
=====================  =======  ==========  =======  =======
setup SS, ps           +16.2    +16.4       +12.6    +25.2
hold FF, ps            -3.3     +6.1        +6.2     +6.1
cells                  31,932   33,021      33,568   33,568
cell area, um2         4,960    5,200       5,246    5,246
=====================  =======  ==========  =======  =======

The placed, clock-tree and global-route figures are the flow's own, the routed ones the sign-off command's::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.8888 setup_slack_ns=0.025209 hold_slack_ns=0.006069

======  =========  =======  =========  =======
corner  setup, ps  TNS, ps  hold, ps   THS, ps
======  =========  =======  =========  =======
SS      +25.2      0        +22.6      0
TT      +219.7     0        +12.7      0
FF      +293.4     0        +6.1       0
======  =========  =======  =========  =======

The worst setup path is in the range coder, ``u_range_coder.s18_shift[4]`` to ``u_range_coder.s19_pending[38]``,
and the worst hold path a shift path into ``u_window.s02_tag[5]/SI``. Global routing ended with no overflow and
detailed routing with 0 violations. The tree builder reported 176.2 to 182.9 ps of latency and 6.7 ps of skew at
the ``core_clk`` registers, and 151.6 to 157.3 ps and 5.8 ps at the ``apb_clk`` registers. The macros' clock
pins are reached at up to 197 ps, about 15 ps after their neighbouring registers, because each macro's buffer
drives two pins of 25 fF. Repair added 601 hold buffers after the tree, against 379 in ``route_2``.

The clocks, routing, antenna, DRC and LVS checks of the sign-off command were not run on this layout.
