stage_report: latency and stage balance of the release layout
==============================================================

``make stage-report`` on the routed layout of ``signoff_5`` (commit ``228dfa5``) wrote the latency and
stage-balance report that the hand-off commits as ``views/lic_engine.stages.txt``. The report there is whole, and
its sections are described in the verification document, section Own checks. This record keeps its main lines.

Every pixel of the nine latency runs, 80,432 in all, of every kind in every mode and with ``scan_mode`` high,
reached the interval registers 17 advancing cycles after its acceptance, against the specification's 19::

   Every one of 80432 pixels: 17 advancing cycles, limit 19, fixed.

Every judged stage's routed worst path at SS is at 88% or more of the slowest, s14 at 748.8 ps. The lightest are
the range coder's s20 (657.9 ps, 88%) and the packer's s21 (694.6 ps, 93%)::

   s14      75     748.8      80.3   1.00  ok      u_range_coder.s13_low_product_msb[3]$_DFFE_PP_/QN -> u_range_coder.s14_low_offset[15]$_DFFE_PP_/D
   s20     172     657.9     161.9   0.88  ok      u_range_coder.s19_held_byte[4]$_DFFE_PP_/QN -> u_range_coder.s20_late_count[0]$_DFFE_PP_/D
   Slowest judged stage s14 at 748.8 ps, every judged stage must reach 599.0 ps (80%), 0 short.

The stages set aside are timed against their own budgets of the block specification, section Budgets:

=====================  ===================  ========  =========  ===================================================
stages                 tightest             logic     margin     worst path
=====================  ===================  ========  =========  ===================================================
after a macro read     bias store           488.3 ps  +31.7 ps   ``u_bias.u_bank_even.u_macro/rd_out[8]`` to
(520 ps)                                                         ``u_bias.s10_error[14]``
into a macro input     line buffer          593.5 ps  +6.5 ps    ``u_ingest.s00_col0`` to the odd bank's
(600 ps)                                                         ``addr_in[10]``
into a macro input     CDF store            592.4 ps  +7.6 ps    ``u_ingest.state_q[1]`` to a quarter's ``wen_in``
(600 ps)
ports                  pixel inputs         333.2 ps  +118.7 ps  ``s_axis_tvalid`` to ``u_ingest.alive_next_q[0]``
=====================  ===================  ========  =========  ===================================================

The six-cycle loops, each timed step by step from its launching registers:

==========  ======================  ===============================
loop        slack over six periods  logic against the 3.9 ns budget
==========  ======================  ===============================
bias        +1,402.2 ps             2,849.5 ps
CDF         +1,917.1 ps             2,299.6 ps
range       +1,136.2 ps             3,387.2 ps
emission    +2,468.3 ps             2,322.7 ps
==========  ======================  ===============================

Two margins are thin. The paths into the line buffer's address and into the CDF store's write enable use all but
7 ps of the 600 ps budget into a macro input. That budget leaves room for the delay cells that the macros' 50 ps
hold needs at FF, and both paths still have setup slack at sign-off, but they are the first to watch if the
macros' real timing views differ from the typical-only ones. The budgets are compared with ideal clocks, and the
figures at the macros rest on their typical-only views, so they are estimates.
