grade_2: the grade's layout in release 1.1's pins, with spare cells
===================================================================

The second layout of the grade changed two things against grade_1, both for the frozen table and the hand-off,
not for timing: the pins are placed exactly where release 1.1 has them, from a table written out of 1.1's routed
layout, in place of the pin placer's choice, and the spare cells are placed by the flow before the clock tree.
Synthesis, placement, tree and repair settings stayed as in grade_1, since its paths pointed at none of them. It
was first run on commit ``7a08484`` and again from the floorplan on ``7beb33f`` (``make layout-1.2``, 8 threads),
whose change was a comment in the stage rules, and the second build gave the same netlist and SPEF byte for byte.

The spares take one group of nine cells and a tie cell for every 24 um square of rows in each arm, spread by
clustering over the rows, and four groups each among the CDF and range-coder cells. The flop of a group is a
plain ``DFFHQNx1``, because a spare joins no scan chain and the stage reports hold every scan flop to the chains::

   [INFO FLW-0374] Spares: 378 cells in 42 groups with 42 tie cells at a pitch of 24.0 um
   [INFO FLW-0375] Spares region               groups  cells   rows_um2
   [INFO FLW-0375] Spares west arm                 28    252      16336
   [INFO FLW-0375] Spares east arm                  6     54       3502
   [INFO FLW-0375] Spares among u_cdf               4     36          -
   [INFO FLW-0375] Spares among u_range_coder       4     36          -
   [INFO FLW-0376] Spares lie at most 2.69 um from their group's target.

The east arm holds 6 of the 34 arm groups for 17.7% of the rows, where release 1.1 had 2 of 41. Half of its rows
lie within 10.7 um of a group, and every row within 22.9 um (release 1.1: 31.0 and 42.3 um).

==========================  ===========  ===========  ======  ========
stage                       setup ps     hold ps      cells   SLVT
==========================  ===========  ===========  ======  ========
placement, ideal clocks     +8.1         -3.1         --      --
after the tree's repair     +49.3        +19.8        37,352  11.0%
global routing              +66.6        +20.0        37,797  15.1%
routed, extracted           +74.2        +16.6        37,797  15.1%
sign-off (func, SS and FF)  +75.8        +14.3        --      --
==========================  ===========  ===========  ======  ========

The drop at placement, with the macros at the workload's power scaled to 800 ps and 112 mW in all, was 2.64% on
VDD and 2.06% on VSS, and the route gate passed::

   ok   VDD: worst static drop 16.62 mV, 2.64% of 0.63 V, limit 3.0%
   ok   VSS: worst static drop 12.99 mV, 2.06% of 0.63 V, limit 3.0%
   route ready: ok   worst setup slack +66.6 ps at global routing, at least -10.0 ps
   route ready: ok   worst hold slack +20.0 ps at global routing, at least +5.0 ps

Detailed routing left 0 violations and no antenna fault, and the routed ECO stage found both margins kept and
changed nothing. A whole sign-off of the working tree (``make signoff-1.2``) passed 30 checks and failed only the
record, which had no row yet for the grade. Its worst paths at 800 ps are a bias read in s10, the image-width
registers behind the pixel inputs and a range-coder product in s16, and the worst hold paths are scan inputs::

   +75.8     s10       u_bias.u_bank_odd.u_macro/rd_out[7]          u_bias.s10_error[12]$_DFFE_PP_/D
   +76.2     u_ingest  s_axis_tuser[1]                              u_ingest.image_widths_q[8]$_DFFE_PP_/D
   +78.6     s16       u_range_coder.s15_raw_value[1]$_DFFE_PP_/QN  u_range_coder.s16_product_lsb[11]$_DFFE_PP_/D
   +14.3     s04       scan_in[3]                                   u_gap.s04_threshold80[4]$_DFFE_PP_/SI (hold, FF)

With ideal clocks the slowest judged stage is s12 at 662.8 ps, and every judged stage reaches 89% of it. The
range loop's logic came down from 3,387 ps in release 1.1's layout to 3,070 ps, 323 ps inside the 3,393 ps loop
budget, and every macro section keeps its budget at 800 ps (bias read +29.0 ps, CDF write +29.1 ps, line-buffer
address +100.8 ps). The abstract equals release 1.1's below its header.

.. image:: lic_engine_1.2_routed.png
   :width: 320
