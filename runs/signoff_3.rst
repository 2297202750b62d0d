signoff_3: setup repair margin, a port buffer lost
==================================================

To bring the slowest stages down towards the others, two layouts of the frozen RTL were built with a setup margin
for the flow's timing repair, 60 ps and 110 ps, each in its own build folder. Both met the stage balance on the
routed layout, the lightest stage at 83% and 82% of the slowest (s13 at 701 ps and s11 at 660 ps), where
``signoff_2`` had s19 at 78% of s16 at 780 ps. The smaller margin was kept (commit ``3dcf4e5``).

The whole sign-off of that commit was stopped after its electrical check failed::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tdata[7]
   PASS  slack        36 of 36 items passed

With the margin, the repair had removed the buffer behind ``s_axis_tdata[7]`` to gain time on its path. Commit
``01b8755`` then kept the repair from removing buffers (``SKIP_BUFFER_REMOVAL``). In the next build the placement's
own checks stopped the flow, because a scan chain no longer reached its output::

   FAIL chain 4 forks or stops after 433 flops:
   FAIL core_clk chains unbalanced: 433 to 888 flops
   FAIL 6246 of 6700 scan flops are in the eight chains

There was no time left in this pass to find which repair step cut the chain, so the repair settings went back to
those of ``signoff_2`` (no margin, buffer removal allowed), whose layout, constraints, RTL and sign-off
configuration are those of the commits since. The stage balance stays listed as open with the figure of
``signoff_2``: s19 at 78% of the slowest stage. Commit ``765fc02`` then applied the margin, and the rule against removing
buffers, only to the repair after the clock tree and at global routing, and `signoff_4 <signoff_4.rst>`_ passed.

Worst paths
-----------

Excerpt of the sign-off's timing data (``make signoff-paths``, read from the run's own folder), slacks in ps:

Five worst setup paths, func mode, SS:

========  =====  =============================================  =============================================
slack ps  stage  start                                          end
========  =====  =============================================  =============================================
+95.5     s15    u_range_coder.s14_high_offset[0]$_DFFE_PP_/QN  u_range_coder.s15_zeros[2]$_DFFE_PP_/D
+96.4     s16    u_range_coder.s15_raw_value[10]$_DFFE_PP_/QN   u_range_coder.s16_product_msb[22]$_DFFE_PP_/D
+97.0     s16    u_range_coder.s15_raw_value[10]$_DFFE_PP_/QN   u_range_coder.s16_product_msb[20]$_DFFE_PP_/D
+97.3     s16    u_range_coder.s15_raw_value[10]$_DFFE_PP_/QN   u_range_coder.s16_product_msb[17]$_DFFE_PP_/D
+97.6     s16    u_range_coder.s15_raw_value[10]$_DFFE_PP_/QN   u_range_coder.s16_product_msb[16]$_DFFE_PP_/D
========  =====  =============================================  =============================================

Five worst hold paths, func mode, FF:

========  =====  ==============================================  ==============================================
slack ps  stage  start                                           end
========  =====  ==============================================  ==============================================
+7.0      s16    u_range_coder.s16_product_lsb[6]$_DFFE_PP_/QN   u_range_coder.s16_product_lsb[2]$_DFFE_PP_/SI
+7.1      s16    u_range_coder.s16_product_lsb[5]$_DFFE_PP_/QN   u_range_coder.s16_product_lsb[7]$_DFFE_PP_/SI
+7.4      s16    u_range_coder.s16_low_shifted[18]$_DFFE_PP_/QN  u_range_coder.s16_product_msb[0]$_DFFE_PP_/SI
+7.4      s16    u_range_coder.s16_low_shifted[17]$_DFFE_PP_/QN  u_range_coder.s16_low_shifted[16]$_DFFE_PP_/SI
+7.5      s08    u_cdf.s12_context[1]$_DFFE_PP_/QN               u_context.s08_bias_address[6]$_DFFE_PP_/SI
========  =====  ==============================================  ==============================================

Worst shift paths, setup at SS and hold at FF:

========  =====  =============================================  =============================================
slack ps  stage  start                                          end
========  =====  =============================================  =============================================
+5670.3   port   u_packer.fifo[1][37]$_DFFE_PP_/QN              scan_out[4]
+7.0      s16    u_range_coder.s16_product_lsb[6]$_DFFE_PP_/QN  u_range_coder.s16_product_lsb[2]$_DFFE_PP_/SI
========  =====  =============================================  =============================================
