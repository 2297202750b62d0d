signoff_13: release 1.4, recorded
=================================

``make signoff-1.4 SIGNOFF_FLAGS=--record`` ran in the working build on commit ``f466b7c``. Release 1.2's layout and
release 1.3's ECO had been built by their own make targets earlier in the same empty build folder, and their
routed DEFs equal their sums in ``runs/release_sums.sha256``. The run synthesized and laid out release 1.4
(`lp_1 <lp_1.rst>`_), checked the bump feed
points against the new grid, wrote the 1.4 hand-off views, ran the whole sign-off at 800 ps with ``--record``, and
ran the project's seven own checks and the abstract comparison on the layout. The run failed only the rebuilt
check, because views/1.4 was not yet committed. It wrote its figures to ``runs/signoff.csv`` under
``lic_engine_1g25_lp``. The sign-off took 16.4 minutes::

   ERROR rebuilt      0 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  placement    4 of 4 items passed, 102 s
   PASS  parasitics   3 of 3 items passed, 103 s
   PASS  electrical   13 of 13 items passed, 104 s
   PASS  slack        36 of 36 items passed, 110 s
   PASS  corners      11 of 11 items passed, 116 s
   PASS  crossings    5 of 5 items passed, 125 s
   PASS  frozen       4 of 4 items passed, 135 s
   PASS  design       14 of 14 items passed, 143 s
   PASS  lvs          7 of 7 items passed, 223 s
   PASS  clocks       16 of 16 items passed, 248 s
   PASS  constrained  19 of 19 items passed, 249 s
   PASS  exceptions   3 of 3 items passed, 249 s
   PASS  sdc          21 of 21 items passed, 249 s
   PASS  bench        16 of 16 items passed, 258 s
   PASS  coverage     3 of 3 items passed, 353 s
   PASS  power        4 of 4 items passed, 419 s
   PASS  macros       15 of 15 items passed, 429 s
   PASS  routing      6 of 6 items passed, 546 s
   PASS  gatesim      24 of 24 items passed, 608 s
   PASS  ir           2 of 2 items passed, 656 s
   PASS  equiv        6 of 6 items passed, 715 s
   PASS  drc          3 of 3 items passed, 755 s
   PASS  mutants      2 of 2 items passed, 816 s
   PASS  rtl          7 of 7 items passed, 984 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lic_engine_1g25_lp (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

The views were then committed from this run's hand-off (commit ``152e671``), and the rebuilt check alone
(``signoff run signoff/lic_engine_1g25_lp.toml --only rebuilt``) passed 7 of 7 on them. The own checks::

   views: 11 passed, 0 failed
   7 passed, 0 failed
   lef-1.4: the 1.4 abstract equals the 1.3 abstract below the header

The frozen check found no change against release 1.3's routed layout in ports, pins, pin order and outline. The
mutant draw on this RTL caught 28 of 30 and 19 of 20. Its survivors are two write-gate enables of the CDF files
held open (6 and 11), which cost only power because the register file writes by its own enable, and the base
gate's enable with its reload term inverted (105). The verification document gives the reasons.

Worst paths::

   +85.9     s13       u_cdf.s12_high[3]$_DFFE_PP_/QN          u_range_coder.s13_high_product_lsb[20]$_DFFE_PP_/D
   +86.9     s12       u_bias.fc_s11_remap[8]$_DFFE_PP_/QN     u_cdf.s12_cum[6][9]$_DFFE_PP_/D
   +13.1     macro in  u_cdf.s12_cum[6][13]$_DFFE_PP_/QN       u_cdf.g_quarter[1].u_quarter.u_macro/wdata_in[28] (hold, FF)
   +15.4     control   u_range_coder.advance_q_copy32$_DFF_P_/QN  u_range_coder.advance_q_copy33$_DFF_P_/SI (hold, FF)

and the worst clock-gating checks, which time each gate's enable against the gate's own clock pin::

   +97.7     u_ingest       s_axis_tuser[1]                           u_ingest.u_image_gate.u_icg/ENA (setup, SS)
   +167.0    u_packer       u_range_coder.s20_stripe[1]$_DFFE_PP_/QN  u_packer.g_entry[1].u_entry_gate.u_icg/ENA (setup, SS)
   +91.8     u_apb_regs     apb_penable                               u_apb_regs.u_config_gate.u_icg/ENA (hold, FF)
   +99.2     u_ingest       u_ingest.reload_history[3]$_DFF_P_/QN     u_ingest.u_base_gate.u_icg/ENA (hold, FF)

==================================  ==================================================================
figure                              ``signoff_13``
==================================  ==================================================================
setup slack, func                   +85.9 ps SS, +179.5 ps TT, +221.3 ps FF
hold slack, func                    +13.1 ps FF, +37.8 ps SS, +24.4 ps TT
shift setup slack, SS               +5.70 ns
clock latency, skew, slew           202.3 ps mean at SS, 33.3 ps of slew at TT
port skew                           11.2 ps (core_clk, SS), at most 40 ps
static drop                         2.31% VDD, 1.21% VSS, both at a CDF register file
power, workload at 800 ps (TT)      76.2 mW (goal at most 80.0), 38.6 mW of it in the macros from Liberty
cells                               29,336 synthesized, 36,838 placed, cell area 5,489.2 um2, SLVT 16.2%
stage balance, fanout               slowest s12 at 649.3 ps, every judged stage within 20%; at most 29 sinks
latency                             17 cycles to the interval update in every case
router violations, DRC              0, 0
pixel rate                          1.2494 Gpixel/s (0.99953 pixels per cycle at 0.8 ns)
==================================  ==================================================================
