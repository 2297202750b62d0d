eco_trial: the ECO stage with raised margins
============================================

The routed layout of ``route_1`` met its margins, so its ECO stage only extracted the wires and passed the
database on. To see that the repair half of the stage works, it was run once more on that database with a setup
margin of 25 ps and a hold margin of 8 ps (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``).

The stage removed the fillers, repaired on the extracted wires, legalized, routed the changed nets incrementally,
placed the fillers again and extracted once more. It took 34 seconds::

   [INFO FLW-0351] Setup slack 13.0, hold slack 5.4: repairing to 25.0 and 8.0.
   [INFO RSZ-0051] Resized 40 instances: 11 up, 0 up match, 8 down, 21 VT
   [INFO RSZ-0032] Inserted 392 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

=====================  ======  =====
figure                 before  after
=====================  ======  =====
setup, ps              +13.0   +23.6
hold, ps               +5.4    +10.6
router violations      0       0
=====================  ======  =====

Both slacks are the flow's own, on its extraction. The sign-off command read +21.0 ps setup and +5.1 ps hold on
the layout before the ECO, so the flow's extraction is within a few ps of it at the fast corner and about 8 ps
pessimistic at the slow one. The repaired layout was not signed off, and the flow keeps margins of 5 ps and 3 ps.
