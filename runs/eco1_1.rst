eco1_1: the release 1.1 ECO on the routed 1.0 layout
====================================================

The ECO stages (``make eco1-layout``) were first run on a synthesis of an earlier form of the 1.1 change, in
which only the snapshot's clock gate enable, ``status_loaded`` and the ``ERRORS`` flops changed. They patched
five sinks with 18 gates, placed 369 spares, routed with no violation and needed no repair. The 1.1 change as
released also loads the restart mark ``snap_restarted`` at every handshake, so synthesis maps it to an enabled
flop on ``apb_clk`` in place of a plain flop on the snapshot's gated clock. On that netlist the cone stage
stopped before it changed anything::

   cone patch: 5 sinks changed function, 1 are new, 1 are gone
   cone patch:   new sink u_cdc.snap_restarted$_DFFE_PP_/D
   cone patch:   lost sink u_cdc.snap_restarted$_DFF_P_/D
   cone patch: the releases differ in registers or macro pins, which this patch does not add

The register was the same, but its mapped name carries the mapping suffix, and the pattern that strips it did
not allow the underscore inside ``DFFE_PP``. With the pattern mended, the stage found a clock change that it did
not handle: the flop's function could be patched, but its clock pin stayed on the gated clock. The stage now
traces each register's clock through the tree's repeaters to its port or clock gate in both releases, and hangs a
register whose source changed on the clock net of the nearest register of its new source. The next run::

   cone patch: 6 sinks changed function, 0 are new, 0 are gone
   cone patch: the layout matches the old release at every one of 7706 sinks
   cone patch:   u_cdc.snap_restarted$_DFF_P_/CLK moves from cell:u_cdc.u_snap_gate.u_icg to port:apb_clk:
                 clknet_leaf_1__07177_ -> clknet_leaf_5_apb_clk (clock net of
                 u_cdc.u_status_acknowledge_sync.capture_q$_DFF_P_)
   cone patch: 6 changed sinks, 17 cells added, 12 removed, 30 layout nets reused

The frozen check of the sign-off then failed on that one flop, as it should, and the configuration lists it::

   fail clock_tree: 1 changes: u_cdc.snap_restarted$_DFF_P_ (was on clkbuf_leaf_1__07177_.Y, is on
   clkbuf_leaf_5_apb_clk.Y)

=================================  ===========  ==================
figure                             1.0 layout   after the ECO
=================================  ===========  ==================
setup WNS at SS, extracted         +71.1 ps     +71.1 ps
hold WNS at FF, extracted          +17.3 ps     +16.8 ps
setup slack, sign-off (func, SS)   +80.0 ps     +80.0 ps
hold slack, sign-off (func, FF)    +15.9 ps     +15.4 ps
cells added                        --           427 (17 cone, 369 spares, 41 tie cells)
cells removed                      --           12
cells moved or resized             --           0
router violations                  0            0
=================================  ===========  ==================

The stages take 24 s on 7 cores, and a second build gives the same DEF and netlist byte for byte. The repair
stage found both margins kept and changed nothing.
