Stage balance
=============

The specification asks that, apart from SRAM-read and port stages, each pipeline stage's routed worst path is
within 20% of the slowest stage's. The stage-balance script (``make check-stage-balance``) times the layout at the
slow corner and takes, for each stage, the worst path into the registers named after it. The first three attempts
missed on the routed layout, and the fourth, which removed one stage, met the limit. The grid that the static drop
then needed (`ir_drop <ir_drop.rst>`_) moved the routing, and in ``signoff_2`` the first cut stage fell to 78% of
the slowest. A setup margin for the repair met the limit again but first cost a port buffer (`signoff_3
<signoff_3.rst>`_). With the margin applied after the clock tree alone, `signoff_4 <signoff_4.rst>`_ met it, the
lightest stage at 81% of the slowest.

First attempt: rebalance the RTL
--------------------------------

On the placed layout of commit ``079777d`` the slowest stage was s14 (the range coder's product, 824 ps), and the
emission's cut steps, one to a stage, were short: s20 at 550 ps (0.67) and s22 at 587 ps (0.71). The RTL was then
changed in steps, each measured at placement on a layout of its own:

.. list-table::
   :header-rows: 1

   * - step
     - change
     - slowest
     - short
   * - before
     - .
     - s14 802 ps
     - 4
   * - A
     - emission state in a six-entry bank, two cut stages, packer writes the FIFO in 22
     - s19 822 ps
     - 2
   * - B
     - chunk placed by one shift, first-pixel choice of the range moved to cycle 19
     - s14 792 ps
     - 1
   * - C
     - window edge rules and four gradient terms in cycle 1
     - s13 819 ps
     - 1
   * - F
     - NW and NE texture compares in cycle 7 (commit ``ca31a3e``)
     - s13 793 ps
     - 0

The placed table passed at step F, the lightest judged stage at 0.86. The routed layout of the same RTL did not:
after the clock tree, cloning and repair, s06 (601 ps, 0.78), s07 (592 ps, 0.77), s10 (587 ps, 0.76) and s20
(615 ps, 0.80) fell short of s14 at 769 ps. Before cloning, the enable trees of the ``advance`` registers had put
a floor of about 575 ps under the thin stages, which the placed table hid. Two variants that split each texture
compare at bit 8 and at bit 4 left s06 at 550 ps (0.69) and were reverted.

Second attempt: judge the stage that had no name
------------------------------------------------

The review of the first attempt found that the packer's FIFO, banks and counts load in cycle 22 without a stage
name. The script now counts them as stage 22, which measured 588 ps (0.76) on the routed layout.

Third attempt: repair the slowest stages with a setup margin
------------------------------------------------------------

A layout of the RTL of commit ``ca31a3e`` with a setup margin of 110 ps for the flow's timing repair
(``make route SETUP_SLACK_MARGIN=110``, in its own build folder) brought the slowest stage down to s17 at 689 ps.
The thin stages stayed as they were, so s06 (548 ps, 0.80) and s07 (468 ps, 0.68) were still short::

   s06     115     548.0     271.6   0.80  short   u_gap.s05_prediction[2] -> u_context.s06_west_pattern[2]
   s07      86     468.2     351.4   0.68  short   u_context.s06_prediction[2] -> u_context.s07_bias_row[0]
   stage balance: slowest s17 at 688.6 ps, every judged stage must reach 550.9 ps (80%), 2 short

The margin was not kept in the flow, because it does not meet the target and costs repair buffers.

Cause
-----

From the prediction at the end of cycle 5 to the store reads in cycle 10, the critical chain (texture compares,
texture index, bias address) holds about three stages of logic in four slots, and the energy chain runs beside it.
No placement or repair setting fills a slot that has no logic, and logic added only to fill it would serve no
function. The remaining fix changes the pipeline: one stage fewer between the prediction and the store reads, so
that the reads move to cycle 9 and the interval update to cycle 17.

Fourth attempt: one stage fewer
-------------------------------

Commit ``9472916`` removed one stage between the prediction and the store reads. Cycle 6 maps each texture triple
to its code, cycle 7 forms the texture index, the bias row and ``dh + dv + 2*|e_prev|``, and cycle 8 the energy and
both store addresses. The reads move to cycle 9, and every later stage one cycle earlier, so the interval update
is complete at the end of cycle 17. The loops still close in six cycles. A first routed layout had one stage
short, the packer at 574 ps (0.74 of 771 ps). Commit ``8da9cc6`` then registers the bytes of the first two and of
the last three cut steps as two groups, which the packer appends to the stripe's waiting bytes. The routed layout
of that RTL (``make route`` with six threads, the slow corner, parasitics extracted) then met the limit:

======  =======  ======  ==============  =======  ======
stage   ps       ratio   stage           ps       ratio
======  =======  ======  ==============  =======  ======
s01     743.0    0.97    s12             758.8    0.99
s03     716.3    0.94    s13             765.4    1.00
s04     759.5    0.99    s14             746.6    0.98
s05     703.8    0.92    s15             708.6    0.93
s06     632.1    0.83    s16             764.4    1.00
s07     709.5    0.93    s17             719.6    0.94
s08     689.1    0.90    s18             701.8    0.92
s09     675.2    0.88    s19             672.2    0.88
s11     711.6    0.93    s20             638.5    0.83
.       .        .       s21 (packer)    636.9    0.83
======  =======  ======  ==============  =======  ======

Stages s00 (port, 0.82), s02 (line-buffer read data, 0.66) and s10 (bias and CDF read data, 0.94) are set aside.
The sign-off command's slack and electrical checks passed on that layout, with +28.7 ps of setup and +4.7 ps of
hold, and the latency script measured 17 cycles for every pixel.

Wire parasitics
---------------

The routed figures above, and those of the sign-off records up to ``signoff_4``, were taken without wire
parasitics. The script extracted the routed layout, but the timer sees an extraction only once it is read back as
SPEF, so it timed the routed cells without their wires. The script now writes the extraction to SPEF and reads it
back. On the routed layout of ``signoff_4`` (``make check-stage-balance CHECK_LAYOUT=routed``, shares of the
slowest judged stage in parentheses):

===========  =================  ==============
stage        without wires, ps  with wires, ps
===========  =================  ==============
s00 (aside)  605.4 (0.86)       683.5 (0.93)
s01          669.2 (0.95)       732.4 (1.00)
s02 (aside)  507.3 (0.72)       568.2 (0.78)
s03          662.1 (0.94)       715.0 (0.98)
s04          704.1 (1.00)       732.1 (1.00)
s05          649.2 (0.92)       699.9 (0.96)
s06          612.9 (0.87)       701.0 (0.96)
s07          673.9 (0.96)       701.5 (0.96)
s08          662.5 (0.94)       725.3 (0.99)
s09          630.6 (0.90)       685.2 (0.94)
s10 (aside)  664.3 (0.94)       720.5 (0.98)
s11          668.8 (0.95)       712.8 (0.97)
s12          687.2 (0.98)       731.9 (1.00)
s13          690.3 (0.98)       717.7 (0.98)
s14          663.6 (0.94)       703.4 (0.96)
s15          687.3 (0.98)       720.5 (0.98)
s16          679.3 (0.96)       712.4 (0.97)
s17          695.4 (0.99)       726.7 (0.99)
s18          611.8 (0.87)       662.6 (0.90)
s19          603.5 (0.86)       665.7 (0.91)
s20          600.4 (0.85)       657.2 (0.90)
s21          573.7 (0.81)       679.5 (0.93)
===========  =================  ==============

The wires add 28 to 106 ps to a stage's worst path, most of it to the lighter stages. The slowest judged stage is
now s01 at 732.4 ps and the lightest s20 at 0.90, so the limit is met with more room than the records showed. The
sign-off command's slack check extracts its own parasitics, so its setup and hold figures stand.
