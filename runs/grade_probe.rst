grade_probe: release 1.1's layout timed at 800 ps
=================================================

This run times the routed ECO layout of release 1.1, as signed in ``signoff_8`` on commit ``7683ee1``, against
the 1.25 GHz grade's constraints, which are release 1.0's with ``core_clk`` at 800.0 ps. Nothing in the layout was
changed. The figures below come from ``make probe-1.2``, which loads the ECO's final database with its SPEF, the
slow-corner libraries alone and the grade's constraints with propagated clocks, and then runs the latency and
stage-balance report on the same layout at 800 ps. Both write to ``build/grade/probe/``.

Setup and hold at SS
--------------------

At 800 ps the layout misses setup by 17.7 ps at SS, on 33 endpoints, and keeps its hold margin::

   setup WNS -17.7 ps, TNS -191.1 ps, 33 failing endpoints
   hold WNS 41.3 ps, TNS 0.0 ps, 0 failing endpoints

==========================  ==============  ==============
figure (SS, propagated)     888.8 ps        800.0 ps
==========================  ==============  ==============
setup WNS                   +71.1 ps        -17.7 ps
setup TNS                   0               -191.1 ps
failing setup endpoints     0               33
hold WNS                    +41.3 ps        +41.3 ps
==========================  ==============  ==============

The 888.8 ps column is the same probe run by hand with the released constraints. Sign-off, which extracts the
layout afresh, reads +80.0 ps on the same worst path at 888.8 ps (``signoff_8``), and ``eco1_1`` records the
same +71.1 ps against +80.0 ps, so the probe's setup figures are about 9 ps pessimistic against sign-off's.
OpenROAD's own timer, given the same DEF and SPEF by hand, read -16.8 ps WNS and -93.5 ps TNS at 800 ps. Its
WNS is within 0.9 ps of the probe's, but TNS is half, because most failing endpoints lie within a few ps of
zero. Only sign-off at 800 ps decides.

The failing endpoints lie in ten stages of five units:

======  =========  ========  =========
stage   endpoints  worst ps  TNS ps
======  =========  ========  =========
s01     3          -6.9      -12.8
s03     2          -5.0      -8.5
s04     1          -7.9      -7.9
s05     9          -6.8      -34.5
s11     2          -17.7     -30.7
s12     2          -7.9      -9.5
s13     6          -12.2     -35.8
s14     5          -11.8     -39.4
s17     2          -4.5      -5.2
s18     1          -6.8      -6.8
======  =========  ========  =========

=================  =========  ========  =========
unit               endpoints  worst ps  TNS ps
=================  =========  ========  =========
``u_bias``         2          -17.7     -30.7
``u_cdf``          2          -7.9      -9.5
``u_gap``          12         -7.9      -51.0
``u_range_coder``  14         -12.2     -87.1
``u_window``       3          -6.9      -12.8
=================  =========  ========  =========

No macro input, port or register outside the named stages fails.

The ten worst paths
-------------------

Each row is the worst path to one endpoint. The time a path needs is the period less its slack. Cells include
the launching register's clock-to-output, wires are the interconnect delays between pins, and clock is the launch
latency less the capture latency and the common clock pessimism, plus the 27.0 ps of uncertainty. The rest is the
capturing flop's setup. Shares are of the time needed.

====  ==========================================================  =======  =====  =====  =====  =====  =====  =====
path  start and end                                               slack    cells  cell   wire   clock  skew   setup
====  ==========================================================  =======  =====  =====  =====  =====  =====  =====
1     ``u_bias.s10_error[0]`` to ``u_bias.s11_word[16]``          -17.7    14     91.6%  0.2%   5.5%   +18.3  21.3
2     ``u_bias.s10_error[0]`` to ``u_bias.s11_word[17]``          -13.0    14     91.7%  0.3%   5.5%   +17.9  20.1
3     ``u_cdf.s12_low[2]`` to ``s13_low_product_lsb[22]``         -12.2    18     90.9%  0.9%   4.3%   +7.7   31.9
4     ``s13_low_product_msb[3]`` to ``s14_low_offset[15]``        -11.8    20     92.7%  0.4%   4.4%   +8.6   20.9
5     ``s13_low_product_msb[3]`` to ``s14_low_offset[14]``        -9.0     20     92.8%  0.4%   4.4%   +8.5   20.0
6     ``s13_high_product_msb[3]`` to ``s14_high_offset[15]``      -8.2     19     91.3%  0.3%   4.3%   +7.8   32.7
7     ``u_gap.s03_horizontal_northeast[9]`` to                    -7.9     15     90.7%  0.4%   4.9%   +12.7  32.4
      ``u_gap.s04_difference[15]``
8     ``u_cdf.s11_cum[9][1]`` to ``u_cdf.s12_cum[9][14]``         -7.9     19     91.6%  0.4%   4.2%   +7.3   30.5
9     ``s13_low_product_msb[0]`` to ``s14_low_offset[13]``        -7.2     19     91.6%  0.4%   4.1%   +6.0   32.2
10    ``u_line_buffer.s02_ring_column0_above[25]`` to             -6.9     16     90.8%  0.5%   4.9%   +12.9  30.6
      ``u_window.s01_horizontal_north[11]``
====  ==========================================================  =======  =====  =====  =====  =====  =====  =====

Slacks, skew and setup are in ps, and cells counts the gates after the launching register. Register names
without a unit lie in ``u_range_coder``. The start and end of every path lie between 8 and 24 um apart, and no
wire on them takes more than 4.2 ps. The worst path reads in the probe's report::

   1   -17.7   817.7    14      6      9.9  749.2  91.6    2.0   0.2  45.3   5.5   +18.3    21.3
   1 u_bias.s10_error[0]$_DFFE_PP_/QN -> u_bias.s11_word[16]$_DFFE_PP_/D
     launch 179.7 ps, capture 152.1 ps, pessimism 9.4 ps, uncertainty 27.0 ps, largest wire 0.5 ps, outside 0.0 ps

Every path is limited by its logic, at 91% to 93% of its time in cells against under 1% in wires:

- Paths 1 and 2, the bias update into ``s11_word``, are a ripple of six full adders behind a majority gate,
  440 to 470 ps of their 750 ps in cells. They also carry the largest clock term: the launching flop is clocked
  179.7 ps after the edge and the capturing flop 152.1 ps, through different branches of the tree, and only
  9.4 ps of the difference comes back as common clock pessimism.
- Path 3, the range coder's low product in s13, has a fanout of 22 two gates after the launching flop (an
  ``OR2x2``, 45.9 ps), then three full adders and eleven more gates. Its largest wire, 4.2 ps, is that net.
- Paths 4 to 6 and 9, the offsets in s14, are chains of nine full adders, 324 to 383 ps of adder cells in about
  750 ps.
- Paths 7, 8 and 10 are logic depth without long carries: the predictor's difference in s04 (15 gates, three
  adder cells), the CDF update in s12 (19 gates, a chain of six AND gates and three adder cells) and the
  window's column-0 path in s01 (16 gates of AND-OR and OR logic, no adder).

The full reports of the ten paths are in ``build/grade/probe/worst_paths.txt``, and every failing endpoint with
its stage and unit in ``build/grade/probe/failing_endpoints.txt``.

Stage report at 800 ps
----------------------

The stage report times every stage with ideal clocks, so its slacks read better than the propagated ones above.
Its budgets now follow the period (block specification, section Budgets): a stage's logic moves by the change of
the period over 1.05, and a six-cycle loop's by six times that. At 800 ps that gives 435 ps after a macro read,
515 ps into a macro input and 3,392.6 ps (about 3.4 ns) for a loop.

Stage balance is unchanged by the period, since it compares paths with the slowest one::

   s14      75     748.8      -8.5   1.00  ok      u_range_coder.s13_low_product_msb[3]$_DFFE_PP_/QN -> u_range_coder.s14_low_offset[15]$_DFFE_PP_/D
   Slowest judged stage s14 at 748.8 ps, every judged stage must reach 599.0 ps (80%), 0 short.

With ideal clocks four stages fail at 800 ps: s11 (-4.6 ps), s12 (-4.9 ps), s13 (-7.6 ps) and s14 (-8.5 ps).
Stages s01, s03 to s05, s17 and s18 keep 0.7 to 7.6 ps there and fail only with the tree's skew and derates.

=====================  =================  ========  =========  ==============================================
section and budget     store or ports     logic     margin     worst path
=====================  =================  ========  =========  ==============================================
after a macro read     bias store         488.3 ps  -52.9 ps   ``u_bias.u_bank_even.u_macro/rd_out[8]`` to
(435 ps)                                                       ``u_bias.s10_error[14]``
after a macro read     CDF store          420.1 ps  +15.3 ps   a quarter's ``rdata_out[53]`` to
(435 ps)                                                       ``u_cdf.s10_cum[7][13]``
into a macro input     line buffer        593.5 ps  -78.0 ps   ``u_ingest.s00_col0`` to the odd bank's
(515 ps)                                                       ``addr_in[10]``
into a macro input     CDF store          592.4 ps  -76.9 ps   ``u_ingest.state_q[1]`` to a quarter's
(515 ps)                                                       ``wen_in``
into a macro input     bias store         543.5 ps  -28.1 ps   ``u_ingest.state_q[1]`` to the odd bank's
(515 ps)                                                       ``ce_in``
ports                  pixel inputs       333.2 ps  +29.9 ps   ``s_axis_tvalid`` to ``u_ingest.alive_next_q[0]``
ports                  stream ready       373.8 ps  +41.6 ps   ``m_axis_tready`` to ``u_packer.fill[4]``
=====================  =================  ========  =========  ==============================================

The macro sections set the logic against the budgets, not against the setup check. The bias store's read path
still meets setup with ideal clocks (+14.9 ps in s10), and no path into or out of a macro fails in the
propagated timing above.

==========  ======================  ==================  ==============
loop        slack over six periods  logic               margin
==========  ======================  ==================  ==============
bias        +869.4 ps               2,849.5 ps          +543.1 ps
CDF         +1,384.3 ps             2,299.6 ps          +1,093.0 ps
range       +603.3 ps               3,387.3 ps          +5.3 ps
emission    +1,935.4 ps             2,322.9 ps          +1,069.7 ps
==========  ======================  ==================  ==============

The range loop's logic sum is 3,387.3 ps against the 3.4 ns budget, 5.3 ps inside it::

   loop slack +603.3 ps against six periods (4800.0 ps), logic 3387.3 ps against 3393 ps (margin +5.3 ps)

Its steps s13 (-7.6 ps) and s14 (-8.5 ps) fail on their own, while s15 to s17 keep 11.5 to 36.6 ps and s18
keeps 555.6 ps.

What was checked and what was not
---------------------------------

The stage report's budgets were checked at 888.8 ps by rebuilding the report of release 1.1's layout and of
release 1.0's layout with the settings of their hand-off. Both equal the committed views below their two header
lines, the loop text "3.9 ns" included. With the reference period set to 888.0 ps in a copy of the script, the
release 1.1 report differed in 14 lines (budgets 521 and 601 ps, loops against 3905 ps), so the comparison
catches a wrong formula. At 800 ps the printed budgets and margins agree with 520 + (800 - 888.8) / 1.05 =
435.4 ps, 515.4 ps and 3,900 + 6 (800 - 888.8) / 1.05 = 3,392.6 ps.

The probe stops when the failing endpoints that it lists do not sum to the timer's TNS, when a path's parts do
not sum to the time it needs, when a path starts at a cell without a clock pin, and when the ECO layout or one
of its files is missing. Each stop was seen once: on copies of the script that kept only five endpoints, took
the period as 888.8 ps or looked for a port in place of the clock pin, and with the database and the finished
marker named as missing files.

Only the slow corner was timed, in the functional mode, so hold at FF, the shift mode and the other sign-off
checks at 800 ps are not covered. Timing into and out of the SRAM macros rests on their typical-only views,
derated by 10%, so those figures are estimates.
