route_4: copies over the limit, a false alarm, and overflow beside the CDF quarters (failed)
============================================================================================

This run took the working RTL of the packer and the range coder, which were being changed, through the flow of
commit ``42ba9b9``. It stopped three times, each time on a check of the flow, and each stop changed the flow.

Copies over 32 sinks
--------------------

The stage report after the clock tree failed::

   select and advance registers: 420, most sinks 119, limit 32
   FAIL u_cdf.advance_q_copy49$_DFF_P_ 90 sinks
   FAIL u_gap.advance_q_copy16$_DFF_P_ 119 sinks

Straight after cloning ``u_gap.advance_q_copy16`` drove 28 sinks. Part of its tree ran through a CKINVDCx16,
which placement's repair had used as an inverting buffer, and the cloning script took that cell for a sink, so the
91 sinks behind it were not counted. Repair after the tree resized it to an INVx2, and the count passed through.
Both scripts now pass through CKINVDC cells (commit ``6dd7e3b``), and after that the most sinks of any select
or advance register is 29.

A copy fed by a copied gate
---------------------------

The next try stopped on the check that each copy loads its original's data::

   FAIL u_bias.advance_q_copy7$_DFF_P_/D comes from remap2862/Y 0, unlike its original

Repair had rebuilt the logic of ``advance`` and given some copies their own AND2 (``remap2862``), with the same
two inputs as the original's (``_53485_``). The check now accepts a copy of the original's gate whose inputs carry
the same signals, two gates deep, and still fails a copy wired to another signal, as a test with one data input
moved to ``u_bias.fresh_q``'s showed.

Overflow beside the CDF quarters
--------------------------------

The third try routed, but global routing had ended over the adjusted capacity of M6::

   [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
   M6              600549         52158            8.69%             1 /  0 / 10

The gcells lie at the west edge of the CDF quarters, around (81, 199). Global routing keeps a quarter of each
layer's tracks in reserve for detailed routing, and the straps take about 8% more of M6 and M7, against about 2%
of M2 to M5. With a reserve of a fifth on M6 and M7 (commit ``3774b67``), the same database routed globally with
no overflow, and detailed routing ended with 0 violations. The global routing report now fails on any gcell
that the router's last congestion report lists, so detailed routing starts only without overflow.

===========================  =================  ================
figure                       before the fixes   after
===========================  =================  ================
most sinks of a copy         119                29
global overflow, tracks      10 (M6)            0
router violations            0                  0
===========================  =================  ================

No layout of this run was signed off.
