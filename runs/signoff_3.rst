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
