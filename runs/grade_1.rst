grade_1: the grade's first layout at 800 ps
===========================================

The first layout of the 1.25 GHz grade followed the plan of the grade document: release 1.1 synthesized at
800 ps with release 1.0's script, and laid out with release 1.0's settings unchanged, pin placer included. It
was run on commit ``0ac8f6c`` (``make layout-1.2``, 8 threads), before the spares and the fixed pins existed.

Synthesis at 800 ps mapped 30,874 cells, 19.1% of them SLVT, against release 1.1's 29,969 cells and 11.9% at
888.8 ps. Its own estimate left the pixel-input paths 73 ps short with ideal clocks and unbuffered ports, and
about 0 ps short once the tree and port buffers were counted. The layout then closed with room to spare:

==========================  ===========  ===========  ======  ========
stage                       setup ps     hold ps      cells   SLVT
==========================  ===========  ===========  ======  ========
placement, ideal clocks     +0.6         -3.0         --      --
after the tree's repair     +64.1        +19.6        37,103  13.7%
global routing              +70.9        +19.9        37,484  17.7%
routed, extracted           +73.6        +15.2        37,484  17.7%
sign-off (func, SS and FF)  +79.8        +14.7        --      --
==========================  ===========  ===========  ======  ========

The static drop at placement, solved afterwards with the macros' power scaled to 800 ps, was 2.73% on VDD and
2.29% on VSS. ``signoff run --only slack,electrical,clocks,frozen`` on the routed layout passed slack (36 of 36),
electrical and clocks, and failed the frozen table on the pins::

   FAIL  frozen       2 of 4 items passed, 73 s
           fail pins: 101 changes: apb_clk (was M5 81.408 0.0 81.432 0.084, is M5 83.808 0.0 83.832 0.084), ...
           fail pin_order: 80 changes: apb_paddr[0] (was bottom edge after apb_psel, is bottom edge after scan_in[4]), ...

Release 1.0's pin script only sets a region for each group of pins, and the pin placer chooses the places after
the first global placement, so a new netlist moves them. The worst paths at sign-off were the range coder's
products in s13 and the bias read in s10, and the worst hold paths the pixel inputs::

   +79.8     s13    u_cdf.s12_high[2]$_DFFE_PP_/QN       u_range_coder.s13_high_product_lsb[22]$_DFFE_PP_/D
   +80.1     s13    u_cdf.s12_high[6]$_DFFE_PP_/QN       u_range_coder.s13_high_product_lsb[17]$_DFFE_PP_/D
   +84.0     s10    u_bias.u_bank_odd.u_macro/rd_out[7]  u_bias.s10_error[12]$_DFFE_PP_/D
   +14.7     s00    s_axis_tdata[11]                     u_ingest.s00_data[11]$_DFFE_PP_/D (hold, FF)

Every plan item after synthesis was left as planned, since the paths did not point at the placement, the tree or
the RTL. The next layout (grade_2) takes the pins from release 1.1's routed layout and adds the spare cells.

.. image:: lic_engine_1.2_attempt1_routed.png
   :width: 320
