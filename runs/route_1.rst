route_1: first pass from placement to GDS
=========================================

The run took the placed layout of commit ``079777d`` through register cloning, the clock tree, repair at both
corners, global and detailed routing, fillers, the ECO stage and the GDS merge, in 51 seconds after placement.
It met every slack and electrical limit that the sign-off command checks, so the settings of commit ``c9f5c67``
stand as they were tried.

Cloning
-------

The placed netlist had a single register for each copy of ``advance``, and repair had grown a buffer tree behind
each. Counted through buffers and inverters, ``u_range_coder.advance_q`` drove 1,886 sinks, ``u_cdf.advance_q``
1,668 and ``u_gap.advance_q`` 1,664. No stripe register reached 32. The cloning script split 15 registers into
354 copies of at most 28 sinks, grouped by location, and chained each copy into the scan chain behind its
original. A try before it split nothing, because the flow sources hooks inside a procedure and the sink lists
were local there. It also took in ``u_apb_regs.reg_stripes[2]``, a configuration register, until the name
patterns were narrowed to the stage registers.

========================================  =====  ======
register (before)                         sinks  copies
========================================  =====  ======
``u_range_coder.advance_q``               1,886      68
``u_cdf.advance_q``                       1,668      60
``u_gap.advance_q``                       1,664      59
``u_window.advance_q``                    1,397      50
``u_cdf.read_fresh_q``                      744      27
``u_context.advance_q``                     692      25
``u_bias.advance_q``                        688      24
========================================  =====  ======

After routing, the 450 select and advance registers drive at most 29 sinks each, and the eight chains trace from
``scan_in`` to ``scan_out`` in the order of ``scan_chains.final.txt``.

Clock tree and repair
---------------------

The tree builder reported::

   Latency 169.4 - 184.3 ps, skew 15.0 ps, largest slew at a register 45.5 ps, wire 7825 um   (core_clk)
   Latency 123.6 - 130.9 ps, skew 7.3 ps, largest slew at a register 25.8 ps, wire 815 um    (apb_clk)

The nine macros' 14 clock pins were taken off the builder and each macro was fed by a buffer from the net above
the leaf buffer of its nearest register. Their latency is 186 to 190 ps. The clock gates of the crossing unit
are reached about 89 ps before the last register, which the skew report counts (95 ps for ``core_clk``), while
the ungated registers stay within the 15 ps above. After the port budgets were read again on the built tree,
repair found 2 setup and 134 hold violations and ended at +15 ps setup and +5.1 ps hold, with 379 hold buffers.

Routing and sign-off
--------------------

Global routing ended with no overflow (8.8% of the tracks used), detailed routing with 0 violations and no
antenna violation. The sign-off command on the routed DEF::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.8888 setup_slack_ns=0.020987 hold_slack_ns=0.005089

=====================  ========  ==========  =======  ============
figure                 placed    clock tree  global   routed
=====================  ========  ==========  =======  ============
setup, ps              +5.9      +15.0       +10.2    +21.0
hold, ps               -1.4      +5.1        +5.3     +5.1
cells                  32,114    33,079      33,640   33,640
cell area, um2         4,994     5,196       5,240    5,240
=====================  ========  ==========  =======  ============

The placed, clock-tree and global-route figures are the flow's own, the routed ones the sign-off command's. The
worst setup path runs inside the predictor, from ``u_gap.s03_horizontal_west[1]`` to ``u_gap.s04_difference[15]``,
and the worst hold path is a scan shift path into ``u_gap.s03_horizontal_west[0]/SI``.

Not checked here: the clocks, routing, antenna, DRC and LVS checks of the sign-off command, which this run left to
the full sign-off. The scan enable was behind a chain of repair buffers 14 levels deep, which ``route_2`` replaced.
