signoff_15: release 1.5, recorded
=================================

``make signoff-1.5 SIGNOFF_FLAGS_1_5=--record`` ran in the working build on commit ``e740c87``. Release 1.4's layout
had been built earlier in the same build folder and equals its sums in ``runs/release_sums.sha256``. The run laid
out release 1.5 (`compact_1 <compact_1.rst>`_), checked the bump feed points against the new grid, wrote the 1.5
hand-off views, ran the whole sign-off at 800 ps with ``--record``, held the synthesized netlist to release 1.4's,
ran the idle run with the gate-closed assertions, and ran the project's own checks. It wrote its figures to
``runs/signoff.csv`` under ``lic_engine_1g25_compact``. The sign-off took 16.6 minutes::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  crossings    5 of 5 items passed, 94 s
   PASS  parasitics   3 of 3 items passed, 99 s
   PASS  frozen       2 of 2 items passed, 101 s
   PASS  electrical   13 of 13 items passed, 101 s
   PASS  slack        36 of 36 items passed, 105 s
   PASS  corners      11 of 11 items passed, 109 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 161 s
   PASS  lvs          7 of 7 items passed, 176 s
   PASS  macros       15 of 15 items passed, 225 s
   PASS  constrained  19 of 19 items passed, 230 s
   PASS  clocks       16 of 16 items passed, 230 s
   PASS  sdc          21 of 21 items passed, 230 s
   PASS  exceptions   3 of 3 items passed, 230 s
   PASS  bench        16 of 16 items passed, 272 s
   PASS  routing      6 of 6 items passed, 282 s
   PASS  power        4 of 4 items passed, 404 s
   PASS  gatesim      24 of 24 items passed, 458 s
   PASS  ir           2 of 2 items passed, 473 s
   PASS  equiv        6 of 6 items passed, 553 s
   PASS  drc          3 of 3 items passed, 561 s
   PASS  mutants      2 of 2 items passed, 613 s
   PASS  rtl          7 of 7 items passed, 779 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 88 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lic_engine_1g25_compact: 31 passed; not applicable: antenna, levels, record

The frozen check found release 1.4's ports on their edges in their order (``ports`` and ``pin_order`` against
``build/lp/layout/lic_engine.final.def``), and the goals check measured a die box of 33,888 um2 against 34,000 and
76.5 mW on the workload against 80.0. The three faults are release 1.4's surviving mutants, each caught by the
gate-closed assertions in the bench.

The own checks passed six of seven. The view check failed because it read the outline from release 1.0's layout
settings (a die of 164.376 x 244.350 um), so the notch pins lay on no edge that it knew. Release 1.5's view check
now runs in a folder whose layout settings are release 1.5's (``make check-views-1.5``), and passes 11 of 11::

   views: outline      PASS  SIZE 151.038 x 224.37 um against the die's 151.038 x 224.37 um (DIE_AREA), notch 44.01 x 44.01 um
   views: pins         PASS  165 ports: 21 notch south M5, 21 notch west M4, 103 south M5, 20 west M4
   views: 11 passed, 0 failed

The netlist check and the idle run passed::

   netlist-1.5: the synthesized netlist equals release 1.4's
   idle-assertions-1.5: PASS, no gate opened where it must be closed

Excerpt of the sign-off's timing data (``make signoff-paths SIGNOFF_NAME=lic_engine_1g25_compact``), slacks in ps::

   Five worst setup paths, func mode, SS:

   ========  ========  =========================================  ==================================================
   slack ps  stage     start                                      end
   ========  ========  =========================================  ==================================================
   +76.0     s12       u_cdf.s11_cum[15][0]$_DFFE_PP_/QN          u_cdf.s12_cum[15][14]$_DFFE_PP_/D
   +76.3     s12       u_cdf.s11_cum[15][0]$_DFFE_PP_/QN          u_cdf.s12_cum[15][12]$_DFFE_PP_/D
   +76.6     s13       u_cdf.s12_high[3]$_DFFE_PP_/QN             u_range_coder.s13_high_product_lsb[17]$_DFFE_PP_/D
   +77.0     s04       u_gap.s03_horizontal_west[2]$_DFFE_PP_/QN  u_gap.s04_difference[18]$_DFFE_PP_/D
   +77.0     u_ingest  s_axis_tuser[1]                            u_ingest.u_image_gate.u_icg/ENA
   ========  ========  =========================================  ==================================================

   Five worst hold paths, func mode, FF:

   ========  ========  ============================================  =================================================
   slack ps  stage     start                                         end
   ========  ========  ============================================  =================================================
   +11.0     s19       scan_in[6]                                    u_range_coder.s19_stripe[0]$_DFFE_PP_/SI
   +16.1     s00       u_ingest.s00_col1$_DFFE_PP_/QN                u_ingest.s00_column[0]$_DFFE_PP_/SI
   +16.6     s02       u_line_buffer.s02_held_word[31]$_DFFE_PP_/QN  u_line_buffer.s02_held_word[3]$_DFFE_PP_/SI
   +17.4     macro in  u_cdf.s12_cum[14][13]$_DFFE_PP_/QN            u_cdf.g_quarter[3].u_quarter.u_macro/wdata_in[28]
   +17.5     s09       u_context.s08_last_error[3]$_DFFE_PP_/QN      u_bias.s09_last_error[3]$_DFFE_PP_/D
   ========  ========  ============================================  =================================================

   Worst shift paths, setup at SS and hold at FF:

   ========  =====  =====================================  ========================================
   slack ps  stage  start                                  end
   ========  =====  =====================================  ========================================
   +5709.4   port   u_gap.s04_threshold80[5]$_DFFE_PP_/QN  scan_out[2]
   +11.0     s19    scan_in[6]                             u_range_coder.s19_stripe[0]$_DFFE_PP_/SI
   ========  =====  =====================================  ========================================

   Worst clock-gate enable checks, func mode, setup at SS and hold at FF:

   ========  ==========  ========================================  ===========================================
   slack ps  stage       start                                     end
   ========  ==========  ========================================  ===========================================
   +77.0     u_ingest    s_axis_tuser[1]                           u_ingest.u_image_gate.u_icg/ENA
   +154.6    u_packer    u_packer.write_pointer[2]$_DFF_P_/QN      u_packer.g_entry[5].u_entry_gate.u_icg/ENA
   +162.4    u_packer    u_range_coder.s20_stripe[0]$_DFFE_PP_/QN  u_packer.g_entry[14].u_entry_gate.u_icg/ENA
   +93.6     u_apb_regs  apb_penable                               u_apb_regs.u_config_gate.u_icg/ENA
   +94.1     u_ingest    u_ingest.reload_history[3]$_DFF_P_/QN     u_ingest.u_base_gate.u_icg/ENA
   +102.7    u_packer    u_range_coder.s20_stripe[2]$_DFFE_PP_/QN  u_packer.g_bank[1].u_bank_gate.u_icg/ENA
   ========  ==========  ========================================  ===========================================


=========================================  ==============  ==============
figure                                     release 1.4     release 1.5
=========================================  ==============  ==============
die box                                    40,165 um2      33,888 um2
setup, SS                                  +85.9 ps        +76.0 ps
hold, FF                                   +13.1 ps        +11.0 ps
clock-gate enable, setup SS                +97.7 ps        +77.0 ps
power on the workload                      76.2 mW         76.5 mW
static drop (worse rail)                   2.31%           1.96%
wire length                                198,815 um      223,262 um
=========================================  ==============  ==============
