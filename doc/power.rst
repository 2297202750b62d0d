Power of releases 1.4 to 1.6
============================

Release 1.4 is release 1.3 with gated clocks. Each CDF register file has its read clock gated by its read enable
and its write clock by its write enable, and each line-buffer bank has its clock gated by its chip enable. The bias
SRAMs stay ungated, because they are enabled in 99% of cycles and launch the worst setup path. Registers are gated
only where their state is written rarely, which is the packer's and the range coder's per-stripe banks, the packer's
output FIFO and the ingest's per-image configuration. The goal is at most 80.0 mW on the sign-off's workload at
800 ps.

All figures below are from the typical corner. The macro figures rest on the kit's abstract memory models, so every
macro figure is an estimate.

Release 1.3 on the workload
---------------------------

Release 1.3 draws 88.9 mW in signoff_12 (release run, commit 88aa516). Of that, 71.2 mW comes from the Liberty
models of the layout, and 17.8 mW is the specification's assumed macro power (2.78 mW per 2048x39 SRAM and 1.33 mW
per register file), which the sign-off adds whatever the macros do. You can print every table in this section with
``scripts/power_table.py`` on the sign-off's power folder. The script holds each category to the run's own figures
and stops on any difference over 0.01 mW.

Clock buffers are the buffers and inverters whose input toggles exactly like a clock port (twice a period at half
duty), together with those that carry the clock-tree builder's names. The two rules agree on 151 cells. The rate
alone finds the 9 macro clock buffers, and the name alone finds the 30 buffers below the existing clock gates of the
APB and crossing logic.

.. table:: Power by category, signoff_12 (release run, commit 88aa516)

   ==========================================  ======  ===========  ============  ==========  ========
   category                                     cells  internal mW  switching mW  leakage mW  total mW
   ==========================================  ======  ===========  ============  ==========  ========
   fakeram7_2048x39 (Liberty)                       4       13.486         0.049       0.516    14.051
   fakeregfile_128x64 (Liberty)                     1        6.727         0.003       0.129     6.859
   fakeregfile_64x64 (Liberty)                      4       26.909         0.068       0.516    27.493
   flops                                         7088       11.076         0.923       0.019    12.018
   clock gates                                      5        0.002         0.000       0.000     0.002
   clock buffers                                  190        1.457         2.956       0.009     4.421
   other cells                                 109394        2.680         3.589       0.053     6.322
   total from Liberty                          116686       62.337         7.589       1.241    71.166
   fakeram7_2048x39 (assumed, 2.78 mW each)         4                                           11.120
   fakeregfile_128x64 (assumed, 1.33 mW each)       1                                            1.330
   fakeregfile_64x64 (assumed, 1.33 mW each)        4                                            5.320
   ------------------------------------------  ------  -----------  ------------  ----------  --------
   total                                                                                        88.936
   ==========================================  ======  ===========  ============  ==========  ========

Synthesis names the combinational cells without their unit, and the layout adds the clock tree and its own buffers
at the top, so those cells appear outside the units. Each unit's row holds its flops, its macros and the clock
buffers placed beside its macros.

.. table:: Power by unit from Liberty, signoff_12 (release run, commit 88aa516)

   =================  ======  =========  ========  ================  ========  ========
   unit                cells  macros mW  flops mW  clock buffers mW  other mW  total mW
   =================  ======  =========  ========  ================  ========  ========
   u_cdf                1603     34.352     2.481             0.203     0.000    37.036
   u_bias                389      7.054     0.840             0.050     0.000     7.943
   u_line_buffer         321      6.997     0.558             0.051     0.001     7.608
   u_range_coder         883      0.000     1.814             0.000     0.003     1.817
   u_window              937      0.000     1.742             0.000     0.000     1.742
   u_gap                 920      0.000     1.727             0.000     0.000     1.727
   u_packer             1043      0.000     1.498             0.000     0.000     1.498
   u_context             325      0.000     0.622             0.000     0.000     0.622
   u_ingest              303      0.000     0.497             0.000     0.000     0.497
   u_binary               55      0.000     0.097             0.000     0.000     0.097
   u_cdc                 678      0.000     0.085             0.000     0.000     0.087
   u_bucket               24      0.000     0.039             0.000     0.000     0.039
   u_apb_regs            152      0.000     0.012             0.000     0.000     0.012
   u_core_reset_sync       4      0.000     0.006             0.000     0.000     0.006
   u_apb_reset_sync        4      0.000     0.001             0.000     0.000     0.001
   outside the units  109045      0.000     0.000             4.117     6.318    10.434
   -----------------  ------  ---------  --------  ----------------  --------  --------
   total              116686     48.402    12.018             4.421     6.322    71.166
   =================  ======  =========  ========  ================  ========  ========

The row of u_cdc includes its clock gates (0.002 mW). The duty of each macro enable is the fraction of time that
the pin is high over the whole workload run, including the clear after reset. Every macro clock pin toggles at
2.5e9 transitions per second, which is two edges in each 800 ps period.

.. table:: Macro enables on the workload, signoff_12 (release run, commit 88aa516)

   ===============================  ===================  =============  ============
   macro                            read or chip enable  write enable   gated in 1.4
   ===============================  ===================  =============  ============
   u_cdf.g_quarter[0..3].u_quarter  ren_in 0.8875        wen_in 0.8886  yes
   u_cdf.u_ternary                  ren_in 0.0625        wen_in 0.0648  yes
   u_line_buffer.u_bank_even        ce_in 0.9024         we_in 0.4512   yes
   u_line_buffer.u_bank_odd         ce_in 0.9499         we_in 0.4750   yes
   u_bias.u_bank_even               ce_in 0.9927         we_in 0.5177   no
   u_bias.u_bank_odd                ce_in 0.9927         we_in 0.5177   no
   ===============================  ===================  =============  ============

How the power is spent
----------------------

The kit's macro models charge 1.345 pJ for each edge of every clock pin at the typical corner, whether or not the
macro is read or written in that cycle. A register file has two clock pins, so at 1.25 GHz it draws 6.73 mW on its
clocks alone, 98% of its Liberty power. An SRAM has one clock pin and draws 3.36 mW on it. The data pins cost
0.013 pJ per transition, and leakage is 0.13 mW per macro.

Gating a clock by its enable removes the edges of the cycles without an access, so the saving is the clock pin's
power times the fraction of cycles in which the enable is low. The binary-mode register file is accessed in about
6% of cycles, so its gates save nearly all of its clock power. Note that a memory with a standby power of its own,
which the kit's models lack, gains less, and the assumed macro power is added unchanged.

A flop's clock pin draws about 1.5 uW with its data still (1.8 uW for the low-threshold cells) and 0.29 uW more
on its share of the clock net. A gate draws 1.8 uW while closed and 3.1 uW while open, on its own clock pin and
internal nodes, so a gate pays only where its bank is loaded in a small share of cycles.

Pricing
-------

Each lever is priced from signoff_12 before layout. A macro gate saves its pin's power times one less the enable
duty. A register gate saves its flops' clock power times one less the load duty, less the gate's own power. Each
register bank gets one gate for each entry that loads on its own (a FIFO word or a stripe), and each gate's enable
includes its unit's reset.

The load duty of a register bank is the fraction of cycles in which its load condition in the RTL is true. It was
measured by running release 1.3's RTL in the simulator on the sign-off's workload (seed 1, 800 ps, 40,425 cycles,
bench passed) with a counter on each load condition. Counting the cycles in which a flop's value changes would give
less, because a stripe's byte count is loaded in 3,713 cycles and changes in only 954 of them, while its gate must
open in all 3,713.

.. table:: Pricing of the levers, estimates from signoff_12 (release run, commit 88aa516)

   ==================================================================  =====  =====  ======  ========  ========
   lever                                                               flops  gates  duty    clock mW  estimate
                                                                                                       mW
   ==================================================================  =====  =====  ======  ========  ========
   u_cdf.g_quarter[0..3].u_quarter rclk by ren_in                                 4  0.8875    13.450     1.504
   u_cdf.g_quarter[0..3].u_quarter wclk by wen_in                                 4  0.8886    13.450     1.488
   u_cdf.u_ternary rclk by ren_in                                                 1  0.0625     3.363     3.151
   u_cdf.u_ternary wclk by wen_in                                                 1  0.0648     3.363     3.143
   u_line_buffer.u_bank_even clk by ce_in                                         1  0.9024     3.363     0.325
   u_line_buffer.u_bank_odd clk by ce_in                                          1  0.9499     3.363     0.165
   u_packer.fifo, per word                                               640     16  0.0089     1.154     1.115
   u_packer.st_bytes, per stripe                                         192      6  0.0920     0.346     0.302
   u_packer.bank_bytes and bank_count, per stripe                        156      6  0.0919     0.282     0.243
   u_range_coder.bank_pending, per stripe                                 48      6  0.1590     0.087     0.060
   u_range_coder.bank_held_byte, bank_count and bank_held, per stripe     72      6  0.1590     0.130     0.096
   u_ingest.image_widths_q, image_stripes_q and image_depth_q             86      1  0.0049     0.155     0.152
   u_ingest.base_q, loaded for four cycles after a reload                 48      1  0.0062     0.087     0.084
   total                                                                1242     54                      11.825
   ==================================================================  =====  =====  ======  ========  ========

The estimate for release 1.4 is 88.9 less 11.8, which is 77.1 mW, 2.9 mW under the goal. The macro gates give
9.77 mW of it and the register gates 2.05 mW. The removed enable multiplexers of the gated registers are not
counted. Note that u_ingest.base_q has no load condition in release 1.3 and loads in every cycle, so its gate needs
a new enable that is held for the four cycles in which the bases settle after a reload.

The hold registers of the CDF load in every cycle after an advance, so gating them by that condition costs more than
it saves. Their copy is needed only when fresh read data meets a stall, so release 1.4 loads them in that cycle
alone and gates them by that condition, which the pricing below did not yet foresee.

.. table:: Levers that do not pay, estimates from signoff_12 (release run, commit 88aa516)

   ==================================================  =====  =====  ======  ========  ========
   registers and enable                                flops  gates  duty    clock mW  estimate
                                                                                       mW
   ==================================================  =====  =====  ======  ========  ========
   u_cdf.quarter_hold, after each advance                238      1  0.9994     0.429    -0.022
   u_cdf.ternary_hold, after each advance                 43      1  0.9994     0.078    -0.007
   u_cdf.quarter_hold, after a quarter read only         238      1  0.8874     0.429     0.028
   u_cdf.ternary_hold, after a ternary read only          43      1  0.0625     0.078     0.071
   pipeline stage registers of the other units          2773    233  0.9994     5.068    -0.939
   stripe rings s02_ring_* of the window and buffer      672      7  0.9994     1.212    -0.076
   range coder interval and stage state                  677     79  0.9994     1.254    -0.297
   ==================================================  =====  =====  ======  ========  ========

The workload keeps the input valid and the output ready, so the pipeline advances in 40,402 of 40,425 cycles. The
stage registers, the stripe rings and the range coder's interval state load on every advance, so their gates would
stay open. Even a single shared gate could save no more than 0.06% of their 7.5 mW of clock power.

Release 1.4 on the workload
---------------------------

Release 1.4 draws 76.2 mW in ``signoff_13`` (commit ``f466b7c``), 12.7 mW less than release 1.3 and 3.8 mW
under the goal. The categories are split as for release 1.3, from the same workload at the same corner:

.. table:: Power by category, signoff_13 (commit f466b7c)

   ==========================================  ======  ===========  ============  ==========  ========
   category                                     cells  internal mW  switching mW  leakage mW  total mW
   ==========================================  ======  ===========  ============  ==========  ========
   fakeram7_2048x39 (Liberty)                       4       12.993         0.044       0.516    13.553
   fakeregfile_128x64 (Liberty)                     1        0.434         0.002       0.129     0.565
   fakeregfile_64x64 (Liberty)                      4       23.912         0.079       0.516    24.507
   flops                                         7069        8.958         0.846       0.017     9.821
   clock gates                                     65        0.063         0.144       0.001     0.208
   clock buffers                                  234        1.163         2.266       0.013     3.442
   other cells                                 107356        2.741         3.562       0.056     6.360
   total from Liberty                          114733       50.264         6.944       1.247    58.455
   assumed macro power                              9                                           17.770
   ------------------------------------------  ------  -----------  ------------  ----------  --------
   total                                                                                        76.225
   ==========================================  ======  ===========  ============  ==========  ========

The clock gates count 54 gates of the design and the 11 spare gates. The saving of each lever is the power of its
macros or registers in release 1.3 less their power and that of their gates in release 1.4, both from the
sign-off's per-instance power of the workload (release 1.3 from a power run of the same configuration as
``signoff_12``, which gave the same 88.936 mW):

.. table:: Saving of each lever, estimate before layout and measured on signoff_13

   ================================================================  =====  ========  ========
   lever                                                             gates  estimate  measured
                                                                              mW        mW
   ================================================================  =====  ========  ========
   u_cdf.g_quarter[0..3].u_quarter rclk and wclk                         8     2.992     2.845
   u_cdf.u_ternary rclk and wclk                                         2     6.294     6.290
   u_line_buffer.u_bank_even and u_bank_odd clk                          2     0.490     0.457
   u_packer.fifo, per word                                              16     1.115     0.850
   u_packer.st_bytes, per stripe                                         6     0.302     0.247
   u_packer.bank_bytes and bank_count, per stripe                        6     0.243     0.165
   u_range_coder banks, per stripe                                       6     0.156     0.111
   u_ingest.image_widths_q, image_stripes_q and image_depth_q            1     0.152     0.128
   u_ingest.base_q                                                       1     0.084     0.071
   u_cdf.quarter_hold and ternary_hold, after a read in a stall          1        --     0.501
   total                                                                49    11.825    11.665
   ================================================================  =====  ========  ========

The macro gates save what the pricing said, less the gates' own power (0.18 mW). The register gates save less
than priced, because each gated bank still draws its clock pins' power in the cycles in which its gate is open and
the gates add their own. The clock tree lost 1.0 mW more, because the macros' clock buffers and the leaves that
served the gated banks are gone, so the whole saving is 12.7 mW against the 11.8 mW priced.

Estimate before routing
-----------------------

The sign-off's power check needs routed nets, so the estimate that decides whether a layout is routed is a run of
the project's own (``make power-placed-1.4`` and ``make power-grt-1.4``). The bench's workload runs on the
netlist of the placed layout, and of the layout after global routing, in the simulator with the kit's cell models,
with the same settings as the sign-off's workload, and it passes on both. The layout tool's power report then reads
that activity at the typical corner, with parasitics estimated from placement or from the global routes, and
fails if fewer than 95% of the pins are annotated. At placement the clock tree does not exist yet, so the run adds
an estimate of the clock nets' wiring, and the tree's buffers are missing.

.. table:: Workload power before routing against the routed figure (make power-estimates-1.4, layout of signoff_13)

   ==========================================  =========  ==============  ===========
   category                                    placement  global routing  routed
                                               mW         mW              (signoff_13)
                                                                          mW
   ==========================================  =========  ==============  ===========
   clock network                                   2.108           3.804        3.650
   registers                                       9.574           9.847        9.821
   macros, Liberty                                38.641          38.647       38.624
   combinational                                   5.360           6.476        6.360
   assumed macro power                            17.770          17.770       17.770
   total                                          73.453          76.544       76.225
   ==========================================  =========  ==============  ===========

The placed estimate reads 2.8 mW (3.6%) under the routed figure, because the clock tree's buffers and the cells
that repair adds after placement are missing, and the estimate after global routing reads 0.3 mW over it. Both lie
under the goal of 80.0 mW, so the layout was worth routing. Note that these runs were written after release
1.4's layouts had been routed, on the pricing's estimate of 77.1 mW alone, and were then run on the released
layout, so the condition was checked after the fact.

No sizing or Vt recovery followed. The layout met the goal with 3.8 mW to spare and the setup slack with 85.9 ps,
and the power report puts 6.4 mW in all combinational cells, against 38.6 mW in the macros from Liberty, which no
sizing touches.

Clock latency of gated macros
-----------------------------

Each macro gate stands where the macro's clock buffer stands in release 1.3, fed from the net of its neighbouring
leaf buffer. The table gives each macro clock pin's latency against the mean latency of the eight registers nearest to it,
at the slow and the fast corners, from the layout of release 1.4 with its routed parasitics, one corner in each
session. The gated pins arrive 12.2 to 17.8 ps after their neighbours at SS and 6.5 to 15.0 ps after them at FF,
about the delay of the gate, and the ungated bias SRAMs within 4.7 ps of theirs. The sign-off's timing covers
these arrivals, and the worst hold path into a macro (+13.1 ps at FF) is a write of a quarter file.

.. table:: Clock latency of the macro clock pins, layout of signoff_13 (make macro-clocks-1.4)

   ======================================  ========  =========  ================  =========  ================
   macro                                   gate      latency    neighbours'       latency    neighbours'
                                                     SS ps      latency SS ps     FF ps      latency FF ps
   ======================================  ========  =========  ================  =========  ================
   u_cdf.g_quarter[0].u_quarter            rclk          225.4             208.8      149.8             141.3
   u_cdf.g_quarter[0].u_quarter            wclk          225.5             208.8      149.9             141.3
   u_cdf.g_quarter[1].u_quarter            rclk          227.3             210.7      151.7             136.7
   u_cdf.g_quarter[1].u_quarter            wclk          227.2             210.7      151.7             136.7
   u_cdf.g_quarter[2].u_quarter            rclk          221.7             206.6      145.9             139.4
   u_cdf.g_quarter[2].u_quarter            wclk          221.9             206.6      146.1             139.4
   u_cdf.g_quarter[3].u_quarter            rclk          224.2             206.4      148.4             139.8
   u_cdf.g_quarter[3].u_quarter            wclk          224.1             206.4      148.4             139.8
   u_cdf.u_ternary                         rclk          216.1             203.1      142.5             134.7
   u_cdf.u_ternary                         wclk          215.3             203.1      141.8             134.7
   u_line_buffer.u_bank_even               clk           219.3             202.1      145.6             137.5
   u_line_buffer.u_bank_odd                clk           215.7             200.1      141.5             134.9
   u_bias.u_bank_even                      none          199.4             202.1      135.4             138.0
   u_bias.u_bank_odd                       none          200.1             204.8      136.1             135.7
   ======================================  ========  =========  ================  =========  ================

Idle power
----------

Idle means the engine configured for an image, both clocks running, ``s_axis_tvalid`` low and ``m_axis_tready``
high. The sign-off has no such run, so ``make idle-power`` makes its own on both releases. It takes the routed
netlist of each layout, runs it in the simulator with the kit's cell models, writes the APB registers as the
workload does, waits 3,000 cycles for the CDF store's clear, and records the activity of 5,000 ``core_clk``
cycles. The harness fails if a pixel is taken, an output word appears, ``STATUS`` is not valid and idle, or
``s_axis_tready`` does not rise once in every round of six slots. The layout tool's power report then reads that
activity at the typical corner with the routed parasitics of each layout, from the same extraction, and fails if
fewer than 95% of the pins are annotated. Every pin was annotated in both runs.

.. table:: Idle power at the typical corner, core_clk at 800 ps (make idle-power on the layouts of signoff_12 and signoff_13)

   ==========================================  ===========  ===========
   category                                    release 1.3  release 1.4
                                               mW           mW
   ==========================================  ===========  ===========
   macros, Liberty                                  48.235        7.885
   registers                                         9.104        7.291
   clock network                                     4.511        3.595
   combinational                                     0.629        0.603
   total from Liberty                               62.479       19.374
   assumed macro power                              17.770       17.770
   total                                            80.249       37.144
   ==========================================  ===========  ===========

Idle, release 1.3 draws 90% of its workload power, because the kit's macro models charge every clock edge and the
enable registers are clocked whatever they hold. Release 1.4 draws 49%. Of its 7.9 mW of macro power from Liberty,
6.73 mW is the two bias SRAMs' clocks, and the gated macros draw only their leakage. The ingest's image gate opens
in five of six idle cycles, because the configuration reloads in every cycle of the wait for an image.

The assumed macro power is a fixed figure of the specification, added whatever the macros do, so it is 48% of
release 1.4's idle total. A memory with a standby state of its own would change both figures.

Release 1.5 on the workload
---------------------------

Release 1.5 is release 1.4's netlist in a smaller L, so every cell of the design and every gate is the same, and
only placement, the clock tree, repair and wiring differ. It draws 76.5 mW in ``signoff_15``, 0.3 mW more than
release 1.4 and 3.5 mW under the goal:

.. table:: Power by category, release 1.4 (signoff_13) against release 1.5 (signoff_15)

   ==========================================  ===========  ===========
   category                                    release 1.4  release 1.5
                                               mW           mW
   ==========================================  ===========  ===========
   fakeram7_2048x39 (Liberty)                       13.553       13.548
   fakeregfile_128x64 (Liberty)                      0.565        0.565
   fakeregfile_64x64 (Liberty)                      24.507       24.492
   flops                                             9.821        9.802
   clock gates                                       0.208        0.203
   clock buffers                                     3.442        3.784
   other cells                                       6.360        6.344
   total from Liberty                               58.455       58.739
   assumed macro power                              17.770       17.770
   total                                            76.225       76.509
   ==========================================  ===========  ===========

The clock buffers draw 0.34 mW more, which is the whole difference. The tree has 287 buffers against 234, because
the CDF row spreads the gated macro clocks and their registers over 75 um of the north arm, where release 1.4 had
them in one stack, and the routed wire grew from 198.8 to 223.3 mm with it. The design's own cells draw the same
within 0.02 mW. The spare cells are fewer (297 against 378) and draw only leakage.

The estimate before routing came from release 1.4's own runs on release 1.5's placed and globally routed layout
(``make power-placed-1.5``, ``make power-grt-1.5`` and ``make power-estimates-1.5``):

.. table:: Workload power of release 1.5 before routing against the routed figure (layout of signoff_15)

   ==========================================  =========  ==============  ===========
   category                                    placement  global routing  routed
                                               mW         mW              (signoff_15)
                                                                          mW
   ==========================================  =========  ==============  ===========
   clock network, with the wiring estimate         2.108           4.149        3.987
   registers                                       9.515           9.822        9.802
   macros, Liberty                                38.636          38.627       38.605
   combinational                                   5.547           6.475        6.344
   assumed macro power                            17.770          17.770       17.770
   total                                          73.576          76.843       76.509
   ==========================================  =========  ==============  ===========

As for release 1.4, the placed estimate reads 2.9 mW under the routed figure and the estimate after global routing
0.3 mW over it, both under the goal. Routing costs so little on this machine (two minutes from floorplan to GDS)
that release 1.5 was routed before these runs had finished, so the estimate again confirmed the decision after
the fact. Release 1.5 adds no gate, so its idle power was not measured again.

Release 1.6, the CDF store in two SRAMs
---------------------------------------

In release 1.4 a third of the workload's power, 24.5 mW from Liberty, is in the four quarter files. The kit's
views charge 1.345 pJ for every edge at every macro clock pin, a register file has two, and the quarter files are
read and written in 89% of cycles, so no gate can save more there. Release 1.6 keeps the same entries in two
single-port 64x256 SRAMs, one clock pin each, banked by stripe parity (block specification, Memories of release
1.6). Each bank is read for half of the pixels and written back for the same half, so its gate is open in about
89% of cycles too, and the store has two clock pins where it had eight. The goal is at most 62.0 mW on the
sign-off's workload at 800 ps.

Pricing
^^^^^^^

Each change was priced on release 1.4's power by category (``signoff_13``) before layout:

.. table:: Pricing of release 1.6 on release 1.4's 76.225 mW, estimates before layout

   ====================================================================  ========  ========
   change                                                                1.4 mW    1.6 mW
   ====================================================================  ========  ========
   CDF store clock pins: 8 pins at 88.8% against 2 pins at 88.8%           23.888     5.972
   CDF store data pins and leakage                                          0.619     0.361
   assumed macro power: 4 files at 1.33 mW against 2 SRAMs at 2.78 mW       5.320     5.560
   copy stage ``s13``: 247 flops at about 1.6 uW and their clock leaves        --     0.520
   bank multiplexer, address multiplexers and clear data, 300 cells            --     0.090
   write bus to both banks and read buses, longer wires                        --     0.200
   eight quarter-file gates against two bank gates                          0.050     0.015
   ====================================================================  ========  ========

The estimate is 76.225 less 18.2 plus 1.0, about 59.1 mW, 2.9 mW under the goal. The SRAM's 2.78 mW is this
part's own assumption, the single-port 2048x39's figure scaled to 800 ps, and close to the 2.4 mW per SRAM that the
four files' assumed 4.8 mW gives for the same 256-bit read and write in each cycle (block specification, Memories
of release 1.6). The saving rests on the kit's memory views, which charge a clock edge and nothing for the width
of a word. Each further milliwatt assumed per SRAM adds 2 mW to the total, so on this estimate the goal holds up
to about 4.2 mW per SRAM.


Release 1.6 on the workload
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.6 draws 59.7 mW in ``signoff_17`` (commit ``4065403``), 16.5 mW less than release 1.4 and 2.3 mW under
the goal. Each bank's gate is open in 88.7% of cycles, as priced.

.. table:: Power by category, release 1.4 (signoff_13) against release 1.6 (signoff_17)

   ==========================================  ===========  ===========
   category                                    release 1.4  release 1.6
                                               mW           mW
   ==========================================  ===========  ===========
   fakeram7_2048x39 (Liberty)                       13.553       13.549
   fakeregfile_128x64 (Liberty)                      0.565        0.565
   fakeregfile_64x64 (Liberty)                      24.507           --
   fakeram7_64x256 (Liberty)                            --        6.592
   flops                                             9.821       10.479
   clock gates                                       0.208        0.101
   clock buffers                                     3.442        3.837
   other cells                                       6.360        6.615
   total from Liberty                               58.455       41.739
   assumed macro power                              17.770       18.010
   ------------------------------------------  -----------  -----------
   total                                            76.225       59.749
   ==========================================  ===========  ===========

The SRAMs draw 6.59 mW against the 6.33 mW priced, because their 512 data pins switch for 0.33 mW. The flops draw
0.66 mW more, the copy stage and the hold register's wider word, and the clock buffers 0.40 mW more for the 247
new sinks and the banks' clock pins at the top of the north arm. The other cells draw 0.26 mW more for the bank
multiplexer and the longer buses. The whole is 0.7 mW over the 59.1 mW priced.

The estimate before routing came from release 1.4's own runs on release 1.6's placed and globally routed layout
(``make power-placed-1.6``, ``make power-grt-1.6``). Both lie under the goal. As for releases 1.4 and 1.5 they
were started after the layout had been routed, since detailed routing took 40 seconds, so the decision to route
rested on the pricing and on the timing at global routing, and the estimates confirmed it after the fact:

.. table:: Workload power of release 1.6 before routing against the routed figure (layout of signoff_17)

   ==========================================  =========  ==============  ===========
   category                                    placement  global routing  routed
                                               mW         mW              (signoff_17)
                                                                          mW
   ==========================================  =========  ==============  ===========
   clock network, with the wiring estimate         2.085           4.094        3.938
   registers                                      10.061          10.497       10.479
   macros, Liberty                                20.684          20.758       20.706
   combinational                                   5.781           6.733        6.615
   assumed macro power                            18.010          18.010       18.010
   total                                          56.622          60.092       59.749
   ==========================================  =========  ==============  ===========

The goal holds up to an assumed 3.9 mW per SRAM: with 59.749 mW less the assumed 5.56 mW of both SRAMs, 62.0 mW
leaves 7.8 mW for the two. A memory whose real power per access exceeds that figure would miss the goal, and a
memory with a standby power of its own would gain less from its gate.
