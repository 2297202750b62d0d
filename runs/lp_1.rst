lp_1: release 1.4's layout with gated macro clocks and register banks
=====================================================================

The layout of release 1.4 (``make layout-1.4``, 8 threads, commit ``f466b7c``) starts from release 1.4's
synthesis, 29,336 cells with 6,704 registers and 54 clock gates, of which 19.8% are SLVT. Floorplan, pins,
macro places, grid and spare groups are those of the grade's flow, so the outline and the pins are release 1.3's.
The settings differ from the grade's only in the clock-tree hooks and in the spare clock gates.

Before the tree, the hook takes the twelve macro clock gates off the tree builder. After the tree, it stands each
gate at its macro's clock pin, sizes it up to ``ICGx5_ASAP7_75t_SL`` and feeds it from the net of the nearest
register leaf, where release 1.3 has the macro's clock buffer::

   [INFO FLW-0391] Took 12 macro clock gates off the clock tree in place of their macros' pins.
   [INFO FLW-0394] u_cdf.g_quarter\[0\].u_write_gate.u_icg at u_cdf.g_quarter\[0\].u_quarter.u_macro/wclk,
                   clocked from clknet_5_8__f_core_clk beside leaf clkbuf_leaf_86_core_clk.
   [INFO FLW-0383] Spares: 11 clock gates, one in every 4 groups.

An earlier trial with the kit's ``ICGx1`` at the binary-mode file gave that pin 354 ps of clock latency at SS, so
the gates are sized up before timing repair. The 42 register gates stay on the tree and are balanced with their
registers.

==========================  ===========  ===========  ======
stage                       setup ps     hold ps      SLVT
==========================  ===========  ===========  ======
synthesis estimate          -31          --           19.8%
global routing              +74.4        +20.0        --
routed, flow's extraction   +80.8        +16.1        --
sign-off (func, SS and FF)  +85.9        +13.1        16.2%
==========================  ===========  ===========  ======

The drop at placement, with the macros at the workload's power scaled to 800 ps, was 2.63% on VDD and 2.02% on
VSS, and the route gate passed. Detailed routing left 0 violations. The routed stage found both margins kept and
changed nothing::

   route ready: ok   worst setup slack +74.4 ps at global routing, at least -10.0 ps
   route ready: ok   worst hold slack +20.0 ps at global routing, at least +5.0 ps
   [INFO FLW-0350] Setup slack 80.8 and hold slack 16.1 keep their margins, nothing to repair.

The synthesis estimate misses 800 ps by 31 ps on the image-width registers behind ``s_axis_tuser[1]``, which
were gated in this release. Layout places them by the pins and meets the period there with 97.7 ps to spare at
the image gate's enable.

Each gated macro pin is clocked 12.2 to 17.8 ps after its neighbouring registers at SS and 6.5 to 15.0 ps after them at
FF (``make macro-clocks-1.4``). The ungated bias SRAMs are within 5 ps of theirs. A later macro clock leaves the
macro's read data later to the next stage and its write data more time to be held, and the worst hold path in the
block is such a write (+13.1 ps at FF into ``u_cdf.g_quarter[1].u_quarter.u_macro/wdata_in[28]``).

=====================================  ========  ==============  ========  ==============
macro pin                              SS ps     neighbours SS   FF ps     neighbours FF
=====================================  ========  ==============  ========  ==============
``u_cdf.g_quarter[0..3]`` rclk, wclk   221.7 to  204.6 to 211.3  145.9 to  136.0 to 141.6
                                       227.3                     151.7
``u_cdf.u_ternary`` rclk, wclk         215.3,    198.3 to 210.5  141.8,    133.8 to 135.2
                                       216.1                     142.5
``u_line_buffer.u_bank_even`` clk      219.3     202.0 to 202.1  145.6     137.4 to 137.6
``u_line_buffer.u_bank_odd`` clk       215.7     199.5 to 200.3  141.5     134.8 to 134.9
``u_bias.u_bank_even`` clk (ungated)   199.4     201.0 to 202.4  135.4     136.4 to 138.4
``u_bias.u_bank_odd`` clk (ungated)    200.1     193.4 to 209.1  136.1     132.2 to 136.9
=====================================  ========  ==============  ========  ==============

The first build of this layout (commit ``8f6e6fa``) had the packer's and range coder's per-stripe banks as
unpacked arrays, each entry written on its own gated clock. The sign-off's RTL reader left them as memories that
it could not map, so its rtl check stopped, and its mutant prover could not model the design. As packed arrays
(commit ``91956f6``) they read as registers with the same names, and this layout was built from that RTL. The
first build read 76.355 mW, +83.3 ps of setup and +16.8 ps of hold in the sign-off's slack, clocks and power
checks, within 0.13 mW, 2.6 ps and 3.7 ps of this one.

.. image:: lic_engine_1.4_routed.png
   :width: 320
