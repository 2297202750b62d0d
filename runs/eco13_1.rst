eco13_1: the release 1.3 metal-only ECO on the routed 1.2 layout
================================================================

The ECO stages (``make eco13-timing``, commit ``b9bb622``) took release 1.2's routed layout to release 1.3 by
moving four pins and using one spare cell, as the ECO document plans. The check of the edits against 1.3's
synthesis found every register input equal on 8,192 random patterns::

   check edits: 7706 register inputs compared, 133 changed by the release, 0 wrong after the edits, 0 unmatched,
                50 ignored

The ignored inputs are the eight scan outputs and the 42 spare flops, which the synthesized netlist lacks.

Two earlier plans were dropped before any was signed. The first built ``not hold_live`` from ``in_wait`` with a
spare NOR2 and AO21 in front of the reload's OAI21 and kept ``tready`` on ``hold_q`` with a spare AO22. It routed
clean, but it put the late state decode (``in_wait``, 401 ps at SS) in front of the reload gate and the AO22 in
the ready path, and left +1.6 ps of setup at SS on ``tready_q``, from +126.6 ps. The plan as built drops
``in_wait`` from the held term, which lets the reload start one flush cycle earlier, as at the end of any image,
and takes the term from ``net7136``, which the layout already has; only the ready term passes through a spare.
The first plan also rerouted nets whose wiring reached M5 and M6, which led to the trimming of nets that only lose
pins.

=======================================  =========================================================================
item                                     value
=======================================  =========================================================================
cones patched                            the reload's hold term (``remap8155/B``), ``hold_q``'s next state
                                         (``_55991_/A2``), ``STATUS.IDLE`` (``_56036_/A``) and the ready term
                                         (``_55970_/B``), reaching 133 register inputs
spares used                              ``spare_12_nand2`` (NAND2x1), group 12 at (71.4, 71.6) um
nets routed again                        ``_26909_``, ``net7136``, ``net7143``, ``net998``, ``eco13_ready_wait_n``
nets trimmed                             ``_06598_`` (11 wires and vias), ``_31829_`` (7), ``net2310`` (3),
                                         ``spare_12_low`` (2)
layers that changed                      M1 (via landings only), V1, M2, V2, M3, V3, M4; V4 to V8 and M5 to M9 as
                                         in 1.2
router violations, antennas              0, 0
cells added, removed, resized, moved     0, 0, 0, 0
=======================================  =========================================================================

The routed timing, extracted, before and after, from ``eco13.log``:

===========================================  ===========  ===========
worst slack (ps)                             1.2          1.3
===========================================  ===========  ===========
setup at SS, whole design                    +74.2        +74.2
hold at FF, whole design                     +16.6        +16.6
hold at SS, whole design                     +43.6        +43.6
setup at SS through ``_55970_/B`` (ready)    +126.6       +86.8
setup at SS through ``remap8155/B``          +239.3       +202.1
setup at SS from ``s_axis_tuser[1]``         +74.5        +74.5
hold at FF through ``_56036_/A`` (IDLE)      +46.1        +59.7
===========================================  ===========  ===========

The sign-off command's ``--only`` run on the ECO layout (frozen, equivalence, structure, routing, slack,
electrical, clocks, parasitics) passed every check that it ran, with setup +75.9 ps at SS, hold +14.5 ps at FF
and +42.0 ps at SS, ``nets_rerouted`` 9, and ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0. Its goals failed only for the figures that such a run does not measure, and the
configuration then took ``nets_rerouted`` at exactly 9.

The stages take about 90 s. The final report's DEF, written from the database that the spliced DEF was read into,
holds the same components, pins, nets and wiring as the spliced DEF; only the trimmed nets' line breaks and the
new net's place in the list differ. The new wiring of the five routed nets is drawn in
``lic_engine_1.3_patch.png``, with the spare group in yellow, and the whole layout in ``lic_engine_1.3_routed.png``.
