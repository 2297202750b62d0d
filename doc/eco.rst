Release 1.1 ECO
===============

Release 1.1 is release 1.0's layout with one functional change, made as an ECO on the routed 1.0
database. The APB side of the crossing unit reports every error event that an APB reset meets (design review row
C4, interface specification, Error events and resets). Everything else stays as released: outline, pins, macros,
placement of every 1.0 cell, clock tree and power grid. The same ECO places spare cells, so that a later fix can
change metal layers only.

Sources of each release
-----------------------

Both releases are built from one checkout. Release 1.0 is built from ``rtl/``, ``tb/``, ``model/``,
``tests/cases/``, ``design.json``, ``constraints/``, ``flow/`` and ``tools/``, as it was released. Release 1.1 is
that tree changed by one patch, and that layout changed by the ECO stages:

=================================  ============================================================================
file                               role in release 1.1
=================================  ============================================================================
``eco/release_1.1.patch``          the whole function change against 1.0: RTL (``rtl/lic_cdc.sv`` and the
                                   assertions behind the synthesis warnings), testbench, model and the bench's
                                   run list in ``design.json``. The generated cases are unchanged.
``eco/relocate_design.py``         writes ``build/release_1.1.json``, the design description of the patched copy
``eco/eco.mk``, ``eco/*.tcl``,     the ECO stages on the routed 1.0 layout
``eco/cone_patch.py``,
``eco/eco_log.py``
``signoff/lic_engine_eco1.toml``   the sign-off of release 1.1, with the frozen table and the ECO's goals
``views/1.1/``                     the views of release 1.1 that integration reads first
``tools/eco/``                     the synthesis warnings' list and check, and the tools of each ECO step
=================================  ============================================================================

``make release-1.1`` copies the 1.0 sources into ``build/release_1.1/``, applies the patch, and stops if a hunk
fails. Files of the copy keep their dates while their content stays, so later stages are redone only for real
changes. To review the change, read the patch. To make a new one, edit a copy of the 1.0 tree and write the patch
with ``git diff`` against the release 1.0 sources.

Plan and targets
----------------

The change touches the snapshot logic of the crossing unit: the enable of the snapshot's clock gate, the
``status_loaded`` flop, the restart mark ``snap_restarted``, which 1.1 loads at every handshake and so moves from
the snapshot's gated clock to ``apb_clk``, and the three ``ERRORS`` flops. No register is added or removed. The
ECO was planned with these targets, which the 1.1 sign-off holds as goals:

==========================  ==========  ======================================================================
figure                      target      reason
==========================  ==========  ======================================================================
``cells_moved``             0           every 1.0 cell stays where release 1.0 has it
``cells_added``             at most     the new cones (a few tens of gates), about 1% of the cells as spares with
                            600         one tie cell for each group of nine (410), and room for repair buffers
``cells_removed``           at most 50  only the gates of the old cones that nothing reads any more
``die_area_um2``            40,165      the outline stays frozen
==========================  ==========  ======================================================================

Stages
------

``make eco1-layout`` runs the stages on the routed 1.0 database. Each saves a database, and each is redone only
when the content of its inputs changes, as in the 1.0 flow. Together they take under a minute on 7 cores.

==========  =====================================================================================================
stage       what it does
==========  =====================================================================================================
cone        ``eco/cone_patch.py`` simulates the synthesized netlists of both releases and the routed netlist on
            8,192 random patterns from the same sources (register outputs by name, ports and macro outputs) and
            compares the function at every register input, clock-gate enable, macro input and output port. It
            stops unless the routed netlist matches 1.0 at every such sink. The cones of the changed sinks are
            copied from the 1.1 netlist into the database, down to nets whose function the layout already has,
            and the gates that then drive nothing are removed. A register whose clock source changed is hung on
            the clock net of the nearest register of its new source. ``eco/cone_patch.tcl`` applies the edit list
            and stops on a patched net without exactly one driver.
place       new cells are legalized with every 1.0 cell locked
spares      41 groups of spare cells in free rows (see below), each with a tie cell, all ``dont_touch``
route       incremental global routing, the wires of every net whose pins changed destroyed, and detailed routing
repair      setup and hold on the extracted wires, only when the margins of the 1.0 ECO stage are missed, with the
            1.0 cells held, then fill and supply connections
final       the layout flow's final report and GDS as variant ``eco1``, and ``build/eco1/layout/eco.log`` with the
            cells added, removed and resized, the nets rerouted, and setup and hold before and after
==========  =====================================================================================================

A change that adds or removes a register is not handled: the cone stage stops, because a new flop must become a
scan flop stitched mid-chain into a chain of its own clock, never as a synchronizer's first stage or a chain's
last flop, and the chain file, the scan definition and the shift simulation must follow it.

Spare cells
-----------

Each group holds a NAND2, a NOR2, two inverters (x1 and x2), a buffer, an AO21, an OA21, an AO22 and a scan flop
(SDFHx1), with one TIELO cell that ties every input low, the flop's clock too. The kit has no two-input mux, so
an AO22 with one of the inverters serves as one. The spares are named ``spare_*``, are ``dont_touch``, and lie in
no scan chain and on no clock tree. The groups stand on a grid of 21.5 um over both arms of the L, and four more
each among the cells of the CDF unit and of the range coder:

==============================  =====
region                          cells
==============================  =====
west arm, south third           120
west arm, middle third          80
west arm, north third           110
east arm, south of the notch    20
among the CDF unit's cells      40
among the range coder's cells   40
==============================  =====

The east arm holds two groups only, because the bias macros fill it.

Sign-off
--------

``signoff/lic_engine_eco1.toml`` includes the specification's locked limits, names the 1.1 design and the ECO
layout, and keeps ports, pins, pin order, outline, placement and clock tree frozen against the routed 1.0 DEF.
Its exceptions are the gates removed from the old cones, the restart mark that moves to ``apb_clk``, and the
spare flops, which the clock-tree comparison counts as added sinks although their clocks are tied. The removed
gates' names come from the ECO log, so a new 1.1 netlist needs the list copied again.
