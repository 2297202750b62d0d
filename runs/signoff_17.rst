signoff_17: release 1.6, recorded
=================================

``make signoff-1.6 SIGNOFF_FLAGS_1_6=--record`` ran in the working build on commit ``4065403``. Release 1.4's layout
had been built earlier in the same build folder and equals its sums in ``runs/release_sums.sha256``. The run wrote
the frozen start from it, laid out release 1.6 (`sram_1 <sram_1.rst>`_), checked the bump feed points against the
grid, wrote the 1.6 hand-off views, ran the whole sign-off at 800 ps with ``--record``, ran the project's own
checks, the idle run and the scan-enable run with the assertions live. It wrote its figures to ``runs/signoff.csv``
under ``lic_engine_1g25_sram``. The whole target took 18.9 minutes::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  frozen       4 of 4 items passed, 72 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  electrical   13 of 13 items passed, 113 s
   PASS  parasitics   3 of 3 items passed, 114 s
   PASS  slack        36 of 36 items passed, 118 s
   PASS  corners      11 of 11 items passed, 126 s
   PASS  crossings    5 of 5 items passed, 126 s
   PASS  lvs          7 of 7 items passed, 173 s
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  routing      6 of 6 items passed, 347 s
   PASS  bench        16 of 16 items passed, 348 s
   PASS  constrained  19 of 19 items passed, 420 s
   PASS  clocks       16 of 16 items passed, 420 s
   PASS  exceptions   3 of 3 items passed, 420 s
   PASS  sdc          21 of 21 items passed, 420 s
   PASS  macros       15 of 15 items passed, 420 s
   PASS  power        4 of 4 items passed, 470 s
   PASS  gatesim      24 of 24 items passed, 526 s
   PASS  ir           2 of 2 items passed, 552 s
   PASS  equiv        6 of 6 items passed, 641 s
   PASS  drc          3 of 3 items passed, 710 s
   PASS  mutants      2 of 2 items passed, 760 s
   PASS  rtl          7 of 7 items passed, 931 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       5 of 5 items passed, 110 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lic_engine_1g25_sram: 31 passed; not applicable: antenna, levels, record

An earlier whole run, on a working state before the derived frozen start and the shift constraints' patch, failed
on two checks. The frozen check could not read its start, release 1.4's routed DEF, because release 1.6's
libraries hold no quarter file::

   ERROR frozen       0 of 1 items passed, 88 s
           error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (fakeregfile_64x64) for instance (u_cdf.g_quarter\[0\].u_quarter.u_macro)

The start is now that DEF without its nets and its four quarter files (``make frozen-start-1.6``,
``scripts/def_frame.py``), whose outline, rows, pins and other cells are release 1.4's line for line. The sdc
check found the SRAMs derated by 5% alone in the shift mode, whose constraints still named the quarter files::

   FAIL  sdc          20 of 21 items passed, 289 s
           fail derate/shift: u_cdf.g_bank[0].u_bank.u_macro, u_cdf.g_bank[1].u_bank.u_macro: derated 5%, with a typical view only (at least 10% each way)

Release 1.6's shift constraints now take the SRAM among the derated macros (``sram/constraints/shift_sdc.patch``),
and the views were written again (commit ``4065403``, from the layout sources of commit ``f800e19``).

The frozen check found release 1.4's ports, pins, pin order and outline unchanged, and the goals check measured
59.7 mW on the workload against 62.0 and a die box of 40,165 um2. The five faults were each caught in the bench.
The drop is 0.58% on VDD and 0.63% on VSS, both worst at an SRAM, against 2.31% at a quarter file in release 1.4,
because each SRAM spreads its current over a macro of 33.25 x 46.8 um that its own grid straps cover.

The own checks passed 7 of 7 with the views 11 of 11, and the idle and scan-enable runs passed. The comparison of
the abstract with release 1.4's, as then written, failed::

   lef-1.6: the abstracts differ in 30 lines, see build/sram/checks/lef.diff

The 30 lines are the M8 straps of VDD and VSS over the north arm, seven of VDD and eight of VSS, which now end
2.8 um further east (VDD) or 0.5 um further out on both sides (VSS). The grid ends each M8 strap at its last via
to the M7 below, and over the north arm those vias come from the macros' own grid, which follows the SRAMs where
it followed the quarter files. Every other pin, shape and obstruction is equal. The check now holds the abstract
equal to 1.4's outside the supply shapes on M8 and lists those (``scripts/abstract_compare.py``)::

   lef-1.6: VDD on M8: 7 shapes gone, 7 new
   lef-1.6: VSS on M8: 8 shapes gone, 8 new
   lef-1.6: PASS, equal outside the supply shapes on M8

It fails on release 1.5's abstract against 1.4's (301 lines differ outside the supply shapes) and on release 1.6's
with no layer allowed.

Excerpt of the sign-off's timing data (``make signoff-paths SIGNOFF_NAME=lic_engine_1g25_sram``), slacks in ps::

   Five worst setup paths, func mode, SS:
   
   ========  =====  ============================================  =============================================
   slack ps  stage  start                                         end
   ========  =====  ============================================  =============================================
   +77.0     s16    u_range_coder.s15_raw_value[11]$_DFFE_PP_/QN  u_range_coder.s16_product_msb[21]$_DFFE_PP_/D
   +78.4     s12    u_cdf.s11_cum[11][1]$_DFFE_PP_/QN             u_cdf.s12_cum[11][7]$_DFFE_PP_/D
   +79.3     s12    u_cdf.s11_cum[15][3]$_DFFE_PP_/QN             u_cdf.s12_cum[15][11]$_DFFE_PP_/D
   +79.4     s03    u_window.s02_northeast2[0]$_DFFE_PP_/QN       u_gap.s03_vertical_northeast[15]$_DFFE_PP_/D
   +79.9     s10    u_bias.u_bank_even.u_macro/rd_out[6]          u_bias.s10_error[13]$_DFFE_PP_/D
   ========  =====  ============================================  =============================================
   
   Five worst hold paths, func mode, FF:
   
   ========  ========  =======================================  =======================================
   slack ps  stage     start                                    end
   ========  ========  =======================================  =======================================
   +15.5     macro in  u_bias.s11_word[17]$_DFFE_PP_/QN         u_bias.u_bank_even.u_macro/wd_in[17]
   +15.6     s03       u_binary.advance_q_copy2$_DFF_P_/QN      u_binary.s03_pixel_same[0]$_DFFE_PP_/SI
   +16.3     s04       u_gap.s04_valid$_DFFE_PP_/QN             u_gap.s04_west2[0]$_DFFE_PP_/SI
   +17.1     s10       u_bias.s10_held_word[31]$_DFF_P_/QN      u_bias.s10_held_word[32]$_DFF_P_/SI
   +17.2     s17       u_range_coder.s17_count[5]$_DFFE_PP_/QN  u_range_coder.s17_first$_DFFE_PP_/SI
   ========  ========  =======================================  =======================================
   
   Worst shift paths, setup at SS and hold at FF:
   
   ========  ========  ====================================  ====================================
   slack ps  stage     start                                 end
   ========  ========  ====================================  ====================================
   +5691.0   port      u_range_coder.s19_flush$_DFFE_PP_/QN  scan_out[5]
   +15.5     macro in  u_bias.s11_word[17]$_DFFE_PP_/QN      u_bias.u_bank_even.u_macro/wd_in[17]
   ========  ========  ====================================  ====================================
   
   Worst clock-gate enable checks, func mode, setup at SS and hold at FF:
   
   ========  =============  ==============================================  =============================================
   slack ps  stage          start                                           end
   ========  =============  ==============================================  =============================================
   +108.7    u_ingest       s_axis_tuser[1]                                 u_ingest.u_image_gate.u_icg/ENA
   +142.2    u_packer       u_range_coder.s20_stripe[0]_copy0$_DFFE_PP_/QN  u_packer.g_entry[3].u_entry_gate.u_icg/ENA

Figures
-------

============================================  ======================================
figure                                        value
============================================  ======================================
power, workload at 800 ps (TT)                59.749 mW: 41.739 from Liberty, 18.010 assumed
setup slack, func, SS / TT / FF               +77.0 / +179.9 / +225.6 ps
hold slack, func, FF / SS                     +15.5 / +40.8 ps
clock-gate enables, setup SS / hold FF        +108.7 / +93.1 ps
shift setup slack, SS                         +5.69 ns
port skew                                     6.5 ps (apb_clk), 5.8 ps (core_clk), SS
core_clk mean arrival, SS / TT / FF           194.3 / 152.0 / 129.9 ps
static drop, VDD / VSS                        0.58% / 0.63%
cells, synthesized and placed                 30,387 and 37,632
cell area, routed                             5,638 um2
wire length, routed                           218.8 mm
coverage, lines and branches                  99.78% and 99.39%
mutants, all and control                      30 of 30 and 19 of 20
============================================  ======================================
