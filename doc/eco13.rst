Release 1.3 ECO
===============

Release 1.3 is release 1.2's routed layout, the 1.25 GHz part, with one functional change made in metal only. A
start-of-image marker that closes an image while the configuration is not usable no longer loses the held pixel
(design review row F2, interface specification, Held pixel): the pixel waits with ``s_axis_tready`` low until
the configuration is usable and then starts the new image. Every cell of 1.2 stays where it is, with its size, and
so does all fill. Only wires and vias of the patched nets change, on M1 to M4.

Sources of the release
----------------------

=========================================  ====================================================================
file                                       role in release 1.3
=========================================  ====================================================================
``eco13/release_1.3.patch``                the function change against 1.2's sources: RTL
                                           (``rtl/lic_ingest.sv``), model, case generator, testbench and the
                                           regenerated ``holds`` case
``eco13/release.mk``                       make targets of the release: sources, synthesis, function checks,
                                           views, own checks and sign-off
``eco13/edits.txt``                        the change as wiring: each line connects an instance pin to a net
``eco13/eco.mk`` and its scripts           the ECO's stages on the routed 1.2 layout
``signoff/lic_engine_1g25_eco1.toml``      the sign-off of release 1.3, with its frozen table and goals
``views/1.3/``                             the views of release 1.3 that integration reads first
=========================================  ====================================================================

``make release-1.3`` copies release 1.2's sources (1.0's with release 1.1's patch) into ``build/release_1.3/``
and applies the patch. The hand-off header names ``eco13/`` without ``release.mk`` as 1.3's own layout sources and
leaves it out of the source lists of 1.0, 1.1 and 1.2, so their views keep the commits they name.

The change
----------

Releases 1.1 and 1.2 load the image configuration and its usable flag (``image_ok_q``) at the early close. When
the flag is clear, the held pixel is discarded in WAIT, and the rest of its image is dropped with ``DROP``. In 1.3
the reload treats the held pixel as not held until its configuration is usable:

* the reload's hold term is ``hold_q and image_ok_q`` in place of ``hold_q``, so that from the last flush cycle
  on the configuration, ``image_ok_q`` and the counters reload as at the end of any image;
* ``hold_q`` no longer clears for want of a configuration;
* the ready term keeps ``hold_q`` itself, so that no pixel is taken while one is held;
* ``STATUS.IDLE`` reads ``in_wait and not (hold_q and image_ok_q)``.

Resynthesized at 800 ps with the grade's script, 1.3 differs from 1.2 in 133 register inputs, all in the ingest
but one: ``hold_q``, ``image_ok_q``, the image configuration (3 stripe, 5 depth and 78 width bits), the line,
column, row and next-stripe counters and the alive masks, and the status snapshot's ``status_hold_idle``. No
register is added, so no spare flop is needed and the scan chains stay as they are.

Plan
----

Each changed input was traced in 1.2's routed netlist to the gate where the changed term enters. Release 1.2's
synthesis builds the reload from one gate, ``remap8155`` (OAI21, ``not reload_wait``), whose pin B takes
``not hold_q``, and every consumer of the reload sees ``hold_q`` elsewhere only as ``hold_q and image_ok_q``. One
net of the layout, ``net7136`` (OR2 ``remap8139``), already carries ``not (hold_q and image_ok_q)``. The change
therefore needs four pin moves and one spare gate:

==============================  ==================  ==================  =============================================
pin                             from net            to net              effect
==============================  ==================  ==================  =============================================
``remap8155/B``                 ``net7143``         ``net7136``         the reload's hold term becomes
                                (``not hold_q``)                        ``hold_q and image_ok_q``
``_55991_/A2`` (OA211, next     ``_31829_``         ``_26909_``         ``(not in_wait or hold_q) and hold_q`` is
``hold_q``)                     (``image_ok_q``)    (``hold_q``)        ``hold_q``: no discard
``_56036_/A`` (AND2, IDLE)      ``_06598_``         ``net7136``         ``in_wait and not (hold_q and image_ok_q)``
                                (``not hold_q``)
``spare_12_nand2`` A, B         ``spare_12_low``    ``net998``,         ``not ready_wait`` =
                                                    ``net7143``         ``reload_wait nand not hold_q``
``_55970_/B`` (OR5, ready)      ``net2310``         NAND2 output        the ready term keeps ``hold_q`` itself
==============================  ==================  ==================  =============================================

``make eco13-check`` applies the edits to 1.2's routed netlist and compares every register input with release
1.3's synthesized netlist on 8,192 random patterns: the 133 changed inputs match, and so do the other 7,573. The
check failed when the edits left out the NAND2 (``u_ingest.tready_q/D`` wrong). The sign-off's equivalence check
proves the routed result.

The spare is ``spare_12_nand2`` (NAND2x1, RVT), in the group at (71.4, 71.6) um, the nearest to the ingest's
reload logic around (78.5, 57.8) um: about 21 um of Manhattan distance. Its inputs leave the group's tie net,
which keeps its other 17 spare pins. The group's other spares stay free.

Nets and masks
^^^^^^^^^^^^^^

A net that gains a pin is routed again, and may have had wiring only on M1 to M4. A net that only loses pins keeps
its wiring less the branches that led to them, and those branches lie on M1 to M4 too. The connect stage stops
otherwise.

=========  ===========================================================================================
treatment  nets
=========  ===========================================================================================
routed     ``_26909_``, ``net7136``, ``net7143``, ``net998`` and the new ``eco13_ready_wait_n``, on M2 to M4,
           with every other wire held
trimmed    ``_06598_``, ``_31829_``, ``net2310`` and ``spare_12_low``: the branch to the pin that left is
           removed, the rest stays
=========  ===========================================================================================

The change needs the masks of M1, V1, M2, V2, M3, V3 and M4: M1 only for the landing shapes of the vias that
reach the cells' pins, since no wire is routed on M1. V4 to V8 and M5 to M9 stay as released, and the sign-off's
frozen table holds them with the placement, fill, pins and clock tree.

Timing before routing
^^^^^^^^^^^^^^^^^^^^^

With wires estimated from placement on both layouts, the edits cost the ready path 44 ps and the reload's hold
term 43 ps, and leave the paths from ``s_axis_tuser[1]`` (review row H3) and every other path as they were:

===================================  ============  ============
worst setup slack at SS (ps)         1.2           with edits
===================================  ============  ============
through ``_55970_/B`` (ready)        131.1         87.2
through ``remap8155/B`` (reload)     244.2         201.7
from ``s_axis_tuser[1]``             40.9          40.9
whole design                         40.9          40.9
===================================  ============  ============

The estimate reads about 33 ps worse than the routed and extracted timing of 1.2. Hold at FF changes by less than
15 ps on every path through the changed pins, all of them with more than 45 ps.

Stages
------

================  =================================================================================================
stage             what it does
================  =================================================================================================
``check``         compares the edited 1.2 netlist with 1.3's synthesis on random patterns
``connect``       times the edits before routing, moves the pins in 1.2's routed DEF, trims the nets that only
                  lose pins, and lists the nets to route again
``route``         in a scratch session from that DEF, makes every other net special with its shapes as special
                  wiring, routes the listed nets on M2 to M4, and stops on any violation or antenna; the nets'
                  new wiring is then spliced into the edited DEF, which keeps every other line
``final``         reads the spliced DEF into a database and runs the grade's final report and GDS as variant eco13
``timing``        times both layouts at both corners with their extracted parasitics, stops on a negative setup
                  slack at SS or hold slack at either corner, and writes ``eco13.log``
================  =================================================================================================

No stage removes fill or adds, resizes or moves a cell, and no repair runs. A timing miss is mended by hand, with
spare buffers and inverters in ``eco13/edits.txt``.

The next metal-only ECO on 1.3
------------------------------

Start from release 1.3's routed layout in the same way, with a folder of its own and a hand-off header entry that
the earlier releases leave out. The spares left after 1.3 are those of 1.2 less ``spare_12_nand2``: 41 full groups
and group 12 without its NAND2. Trace each changed register input in the routed netlist, write the change as pin
moves, and run the check stage before any routing. Prefer nets routed on M1 to M4 for new pins, and trim the nets
that only lose some.
