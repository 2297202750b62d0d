route_2: balanced scan enable tree, full build from the netlist
===============================================================

In ``route_1`` the scan enable reached its 7,063 pins through 442 repeaters in 14 levels, a chain that
placement's repair had grown from the port. Commit ``1083501`` rebuilds it before the clock tree: the enable pins
are cut by location into clusters of 24 under a BUFx4f, and the buffers of each level into clusters of 12 under
a BUFx8, up to the port buffer::

   [INFO FLW-0362] Scan enable level 0: 295 buffers over 7063 loads.
   [INFO FLW-0362] Scan enable level 1: 25 buffers over 295 loads.
   [INFO FLW-0362] Scan enable level 2: 3 buffers over 25 loads.

The run was ``make route`` in a clean build folder from the synthesized netlist, and took 2 minutes 17 seconds
from the floorplan to the GDS. A second ``make route`` did nothing, and a file touched without a change of content
started no stage. The same settings in a trial folder gave the same figures.

=====================  =======  =======
figure                 route_1  route_2
=====================  =======  =======
scan_en buffers        442      325
scan_en levels         14       5
setup SS, ps           +21.0    +37.5
hold FF, ps            +5.1     +5.0
global overflow        0        0
router violations      0        0
cells                  33,640   33,571
cell area, um2         5,240    5,241
SLVT share             7.4%     7.7%
=====================  =======  =======

The sign-off command on ``build/layout/lic_engine.final.def``::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   figures: period_ns=0.8888 setup_slack_ns=0.037505 hold_slack_ns=0.004979

======  =========  ========  =========  ========
corner  setup, ps  TNS, ps   hold, ps   THS, ps
======  =========  ========  =========  ========
SS      +37.5      0         +19.3      0
TT      +214.3     0         +10.0      0
FF      +278.6     0         +5.0       0
======  =========  ========  =========  ========

The worst setup path now runs in the CDF update, from ``u_cdf.s12_cum[13][3]`` to ``u_cdf.s13_cum[13][13]``. The
worst hold path is a shift path into ``u_gap.s03_horizontal_west[5]/SI`` at 5.0 ps, against the flow's hold
margin of 5 ps. The layout covers 54.9% of the L (cells and macros), and the 450 select and advance registers
drive at most 29 sinks. The tree builder reported a latency of 168.6 to 181.7 ps and a skew of 13.1 ps at the
``core_clk`` registers, and 123.5 to 130.7 ps at the ``apb_clk`` registers. The clock gates of the crossing unit
and the registers behind them are reached 80 to 90 ps earlier, and the macros' clock pins at 186 ps.

The gain in setup comes from the placement, which changed when the enable buffers moved. The enable tree itself
is not timed, because scan_en is held constant in both modes. The clocks, routing, antenna, DRC and LVS checks of
the sign-off command were not run on this layout.

Cloning and equivalence
-----------------------

The project's equivalence check (``make equivalence EQUIV_SCAN=1``) of the routed netlist against the synthesized
one ended without an answer::

   diagnosis: registers without partner (none found): candidate u_bias.advance_q_copy0$_DFF_P_, ... and 252 more
   diagnosis: 354 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The netlist straight after cloning gave the same verdict, in the job's mode and in mode ``settled``, so the copies
alone stop it. Two checks stood in. In a copy of the routed netlist each register copy was replaced by a buffer
from its original's output, and that netlist was proved equal to the synthesized one (EQUIVALENT, exit 0), which
shows that every sink gets its original's value in the right polarity. The stage report then traces each copy's
data and clock inputs back through buffers and inverters and finds the same source and polarity as its
original's for all 354 copies. The sign-off command's own equivalence check, which takes cloned registers, was not
run here.
