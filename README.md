# lic_engine

`lic_engine` is the context-modeling lossless image coder of the Ridgeback archive compression accelerator. It takes
8- to 16-bit pixels from the ingest DMA at one pixel per cycle of `core_clk`, in up to six interleaved vertical
stripes, predicts each pixel with the gradient-adjusted predictor, corrects the prediction by one of 576 bias
contexts per stripe, and codes the remapped error with a division-free multi-symbol range coder over adaptive
15-bit CDFs. Each stripe leaves as its own byte stream on a 32-bit AXI4-Stream port. The block is laid out flat on
ASAP7 in an L-shaped outline with nine SRAM macros (seven in release 1.6) and about 37,000 cells.

Four releases are current, with the same function, ports and bench:

| release | `core_clk` | outline | layout | release run |
|---|---|---|---|---|
| 1.6, the low-power 1.25 GHz part | 800 ps | 164.376 x 244.350 um, 40,165 um2 | release 1.5's function with the CDF store in two single-port SRAMs, in a new layout of release 1.4's outline and pins, for a chip that keeps release 1.0's slot | [signoff_18](runs/signoff_18.rst), release run on commit `cdd137f` (tag `v1.6`) |
| 1.5, the 1.25 GHz part in a smaller L | 800 ps | 151.038 x 224.370 um die box, 33,888 um2 | a new layout of release 1.4's netlist, byte for byte, for a chip that gives each engine a smaller slot | [signoff_16](runs/signoff_16.rst), release run on commit `cc9c852` (tag `v1.5`) |
| 1.4, the 1.25 GHz part | 800 ps | 164.376 x 244.350 um, 40,165 um2 | a new layout of release 1.3's function with gated macro clocks and register banks, for a chip that keeps release 1.0's slot | [signoff_14](runs/signoff_14.rst), release run on commit `e051d58` (tag `v1.4`) |
| 1.1, the 1.125 GHz part | 888.8 ps | 164.376 x 244.350 um, 40,165 um2 | release 1.0's routed layout with a functional ECO | [signoff_8](runs/signoff_8.rst), release run on commit `7683ee1` (tag `v1.1`) |

![Routed layout of release 1.6](runs/lic_engine_1.6_routed.png)

**No release is signed off, because two targets of the requirements are missed** (below): every release misses
the latency target, and releases 1.5 and 1.6 also miss the starting utilization. Every release gives SIGNOFF PASS
from the sign-off command, and the project's own checks pass on every release apart from those misses. This comes
from the release run [signoff_20](runs/signoff_20.rst), `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit `3e656d0`, which rebuilt releases 1.0 to 1.6 in turn; the routed DEF, netlist and SPEF of
every release came out byte for byte as in its release run (`runs/release_sums.sha256`). The release run
[signoff_19](runs/signoff_19.rst) of commit `1509ce6` gave the same sign-off and own-check results.

Release 1.6 keeps release 1.5's function bit for bit and cycle for cycle, and stores the CDF store's 16-symbol
entries in two single-port 64x256 SRAMs banked by stripe parity in place of the four 64x64 register files, with a
copy stage that puts every write-back in cycle 14, so that the read and the write of one cycle fall in different
banks (block specification, Memories of release 1.6). It draws 59.7 mW on the workload at 800 ps against 76.2 mW
for release 1.4 and the goal of 62.0 mW, with 2.78 mW assumed for each SRAM, this part's own assumption; the goal
holds up to 3.9 mW per SRAM ([power document](doc/power.rst)). Its outline, pins, pin order and bump phase are
release 1.4's. Releases 1.0 to 1.5 keep the specified memory set. Every clock gate of release 1.6 has an assertion
that it is closed when its macro, bank or register is not loaded: the two SRAM banks' gates, the 41 gates that
release 1.4 added and 1.6 keeps, and the five older gates of the APB registers and the crossing unit.

Release 1.5 lays out release 1.4's synthesized netlist, byte for byte, in an L of the specification's proportions
whose die box is 15.6% smaller. Its outline is derived from the bias pair under the notch, the chip's bump rows and
the area goal (block specification, Floorplan of release 1.5). The line-buffer and bias pairs keep release 1.0's
places, the CDF register files stand in one row above them, and the ports keep release 1.4's edges and order. It
draws 76.5 mW on the workload at 800 ps against 76.2 mW for 1.4 and the goal of 80.0 mW, and its patch adds
assertions that the gates that 1.4 added are closed when their macro or bank is unused, which catch the three
mutants that survived in 1.4. Release 1.4 stays the 1.25 GHz part for a chip that keeps release 1.0's slot with the
specified memory set, and release 1.1 the 1.125 GHz part.

**The two missed targets**, both listed in [signoff/pending](signoff/pending):

- In every release, a pixel that closes an image early is held while that image's flush round passes and is coded
  as the next image's first pixel. Its interval update comes 24 to 29 cycles after its acceptance, 1,770 to 1,775
  cycles when the clear before the 256th image runs first, and in releases 1.3 to 1.6 longer by the wait for a
  usable configuration, against at most 19 cycles, fixed. Every other pixel takes 17 (block specification, Image
  sequencing and recovery, and Pipeline). The latency check times the held pixels of its runs
  ([signoff_19](runs/signoff_19.rst)). None of its runs holds a pixel across the clear, so the figure of 1,770 to
  1,775 comes from the timing of the flush round and the clear (block specification, Image tags and clears).
- Releases 1.5 and 1.6 start at 63.07% and 59.0% of their L against 53%. Release 1.5's L is sized for its area
  goal, and release 1.6 keeps release 1.4's L, sized for nine smaller macros (block specification, Floorplan of
  release 1.5 and Floorplan of release 1.6).

The sign-off command judges neither target. The project's latency check and the floorplan checks of releases 1.5
and 1.6 judge them against the required figures and report each miss.
The views that integration reads first are in [views/1.6/](views/1.6), [views/1.5/](views/1.5),
[views/1.4/](views/1.4) and [views/1.1/](views/1.1) for the current releases, and [views/1.3/](views/1.3),
[views/1.2/](views/1.2) and [views/](views) for the releases before; the
[integration notes](doc/integration.rst) say how to use them and what a chip changes to take each release, and the
[release notes](doc/release_notes.rst) list what each release holds, with the sums of the views.

## Targets and results

Release 1.6, from the release run [signoff_18](runs/signoff_18.rst) on commit `cdd137f`, whose figures equal
those recorded by [signoff_17](runs/signoff_17.rst) (commit `4065403`). The release runs signoff_19 (commit
`1509ce6`) and signoff_20 (commit `3e656d0`) gave them again, and their checks judge the latency and the starting
utilization at the required figures:

| target (specification, grade's limits, release 1.6's goals) | limit | measured | run, commit |
|---|---|---|---|
| power, workload at 800 ps (TT) | at most 62.0 mW | 59.7 mW (41.7 mW from Liberty, 18.0 mW assumed macro power, 2.78 mW for each SRAM) | signoff_18 (power, goals) |
| power before routing | recorded | 56.6 mW at placement, 60.1 mW at global routing; priced at 59.1 mW before layout | `make power-placed-1.6`, `make power-grt-1.6` on the layout of signoff_17 |
| function of release 1.5 | every word of every bench run equal to the model, released bench unchanged | 12 of 12 runs at 800 ps, on the RTL and both netlists | signoff_18 (bench, gatesim) |
| one access per SRAM and cycle | no read and write of one bank in a cycle, seen to fail on a write-back in cycle 13 | `a_bank_single_port` passes in 12 of 12 runs; the fault `write_back_in_13` fails 10 of 12 | signoff_18 (bench, faults) |
| gates closed when unused | an assertion on every gate, and a scan-enable run | 17 statements on all 48 gates pass in 12 of 12 runs, the idle run and the scan-enable run; 5 of 5 faults caught | signoff_18 (bench, faults), `make idle-assertions-1.6`, `make scan-assertions-1.6` |
| throughput, six equal stripes | at least 0.999 pixels per cycle | 0.99953, 1.2494 Gpixel/s at 800 ps | bench workload run, signoff_18 |
| setup at SS (0.63 V, 100 C), 800 ps, with the clock-gating checks | slack at least 0 | +77.0 ps (TT +179.9, FF +225.6); clock-gate enables +108.7 ps | signoff_18 |
| hold at FF and SS | slack at least 0 | +15.5 ps (FF), +40.8 ps (SS); clock-gate enables +93.1 ps | signoff_18 |
| scan shift at 100 MHz, eight chains | slack at least 0 | setup +5.69 ns, hold +15.5 ps | signoff_18 |
| port budgets (355 ps, 315 ps, APB 2.5 ns) and port skew | met, skew at most 5% of the period | met, port skew 6.5 ps; the timing views leave the parent at least 442.6 ps, 412.3 ps and 4.0 ns | signoff_18 (slack, clocks, sdc), `make check-views` |
| outline, pins, pin order, ports of release 1.4 | unchanged | 0 changes; die 40,165 um2; the abstract equal to 1.4's but for 15 M8 supply straps over the north arm | signoff_18 (frozen, goals), `make lef-1.6` |
| starting utilization | 53% | **missed**: 59.0% (59.03%), because release 1.4's L of 36,111 um2, sized for nine macros of 14,765.1 um2, holds seven of 16,941.0 um2 beside the frozen netlist's 4,376.9 um2 of cells | floorplan check of the place stage, signoff_19 |
| interval update after acceptance | at most 19 cycles, fixed | **missed** by the pixel that an early close holds: 24 to 29 cycles after its acceptance, 1,770 to 1,775 when the clear before the 256th image runs first, and longer by the wait for a usable configuration; every other pixel 17 cycles | `make check-latency`, signoff_19; the clear's figure from the block specification (Image sequencing and recovery) |
| stage balance, SRAM-read and port stages aside | every stage within 20% of the slowest | every judged stage at 92% or more of the slowest (s07, 662.5 ps) | `make check-stage-balance`, signoff_18 |
| select and advance registers after routing | at most 32 sinks | at most 29 | `make check-fanout`, signoff_18 |
| SLVT share | at most 32% of cells | 20.7% synthesized, 12.7% routed | `make check-vt`, signoff_18 |
| static IR drop per rail, fed at the bumps | at most 3% | 0.58% VDD, 0.63% VSS (1.97% and 2.15% at placement) | signoff_18, [sram_1](runs/sram_1.rst) |
| spare cells | designed in as in 1.4, with spare clock gates | 342 in 38 groups and 10 spare clock gates | [sram_1](runs/sram_1.rst) |
| routing | signals on M1 to M7, clean | 0 router violations, DRC and LVS pass | signoff_18 |
| coverage and mutants | 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 99.8% and 99.4%, 30 of 30 and 19 of 20 (the draw runs without the RTL's assertions) | signoff_18 |
| hand-off views | equal to the ones rebuilt from the layout | 7 of 7 | signoff_18 (rebuilt) |

Release 1.5, from the release run [signoff_16](runs/signoff_16.rst) on commit `cc9c852`, whose figures equal
those recorded by [signoff_15](runs/signoff_15.rst) (commit `e740c87`), and which signoff_19 and signoff_20 gave
again with the latency and the starting utilization judged at the required figures:

| target (specification, grade's limits, release 1.5's goals) | limit | measured | run, commit |
|---|---|---|---|
| die area, L of 1.5:1 with a notch of 30% by 20% | at most 34,000 um2 | 33,888 um2: die box 151.038 x 224.370 um, core 146.718 x 220.050 um, notch 30.0% and 20.0% | signoff_16 (goals), floorplan check of [compact_1](runs/compact_1.rst) |
| starting utilization | 53% | **missed**: 63.07%, because the L of 30,348 um2 is sized for the area goal and holds release 1.0's frozen netlist (4,376.9 um2 of cells, 14,765.1 um2 of macros) | floorplan check of the place stage, signoff_19 |
| power, workload at 800 ps (TT) | at most 80.0 mW | 76.5 mW (58.7 mW from Liberty, 17.8 mW assumed macro power) | signoff_16 (power, goals) |
| power before routing | recorded | 73.6 mW at placement, 76.8 mW at global routing | `make power-estimates-1.5` on the layout of signoff_15 |
| function of release 1.4 | every word of every bench run equal to 1.4's model; no new function | 12 of 12 runs at 800 ps, on the RTL and both netlists; synthesized netlist byte for byte 1.4's | signoff_16 (bench, gatesim), `make netlist-1.5` |
| gates closed when unused | an assertion on every gate that 1.4 added (49 of its 54; the five older gates of the APB registers and the crossing unit have none), passing on the released RTL, failing on mutants 6, 11 and 105 | 49 assertions pass in 12 of 12 runs and the idle run; 3 of 3 faults caught | signoff_16 (bench, faults), `make idle-assertions-1.5` |
| throughput, six equal stripes | at least 0.999 pixels per cycle | 0.99953, 1.2494 Gpixel/s at 800 ps | bench workload run, signoff_16 |
| setup at SS (0.63 V, 100 C), 800 ps, with the clock-gating checks | slack at least 0 | +76.0 ps (TT +168.7, FF +216.6); clock-gate enables +77.0 ps | signoff_16 |
| hold at FF and SS | slack at least 0 | +11.0 ps (FF), +41.9 ps (SS); clock-gate enables +93.6 ps | signoff_16 |
| scan shift at 100 MHz, eight chains | slack at least 0 | setup +5.71 ns, hold +11.0 ps | signoff_16 |
| port budgets (355 ps, 315 ps, APB 2.5 ns) and port skew | met, skew at most 5% of the period | met, port skew 7.5 ps; the timing views leave the parent at least 433 ps, 394 ps and 3.9 ns | signoff_16 (slack, clocks, sdc), `make check-views-1.5` |
| ports on release 1.4's edges in its order | unchanged | 0 changes in ports and pin order against 1.4's routed DEF | signoff_16 (frozen) |
| interval update after acceptance | at most 19 cycles, fixed | **missed** by the pixel that an early close holds: 24 to 29 cycles after its acceptance, 1,770 to 1,775 when the clear before the 256th image runs first, and longer by the wait for a usable configuration; every other pixel 17 cycles | `make check-latency`, signoff_19; the clear's figure from the block specification (Image sequencing and recovery) |
| stage balance, SRAM-read and port stages aside | every stage within 20% of the slowest | every judged stage at 88% or more of the slowest (s11, 665.4 ps) | `make check-stage-balance`, signoff_16 |
| select and advance registers after routing | at most 32 sinks | at most 29 | `make check-fanout`, signoff_16 |
| SLVT share | at most 32% of cells | 19.8% synthesized, 14.7% routed | `make check-vt`, signoff_16 |
| static IR drop per rail, fed at the bumps | at most 3% | 1.96% VDD, 1.78% VSS (2.36% and 2.53% at placement) | signoff_16, compact_1 |
| spare cells | designed in as in 1.4, with spare clock gates | 297 in 33 groups and 9 spare clock gates | [compact_1](runs/compact_1.rst) |
| routing | signals on M1 to M7, clean | 0 router violations, DRC and LVS pass | signoff_16 |
| coverage and mutants | 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 99.8% and 99.4%, 28 of 30 and 19 of 20 (the draw runs without the RTL's assertions) | signoff_16 |
| hand-off views | equal to the ones rebuilt from the layout | 7 of 7, and a new abstract | signoff_16 (rebuilt), `make check-views-1.5` |

Release 1.4, from the release run [signoff_14](runs/signoff_14.rst) on commit `e051d58`, whose figures equal
those recorded by [signoff_13](runs/signoff_13.rst) (commit `f466b7c`), and which signoff_19 and signoff_20 gave
again with the latency judged at the required figure:

| target (specification, grade's limits, release 1.4's goal) | limit | measured | run, commit |
|---|---|---|---|
| power, workload at 800 ps (TT) | at most 80.0 mW | 76.2 mW (58.5 mW from Liberty, 17.8 mW assumed macro power), 61.0 pJ a pixel | signoff_14 (power, goals) |
| idle power, configured, no pixels (TT) | recorded | 37.1 mW (1.3: 80.2 mW) | `make idle-power` on the layouts of signoff_13 and signoff_12 |
| function of release 1.3 | every word of every bench run equal to 1.3's model | 12 of 12 runs at 800 ps, on the RTL and both netlists | signoff_14 (bench, gatesim) |
| throughput, six equal stripes | at least 0.999 pixels per cycle | 0.99953, 1.2494 Gpixel/s at 800 ps | bench workload run, signoff_14 |
| setup at SS (0.63 V, 100 C), 800 ps, with the clock-gating checks | slack at least 0 | +85.9 ps (TT +179.5, FF +221.3); clock-gate enables +97.7 ps | signoff_14 |
| hold at FF and SS | slack at least 0 | +13.1 ps (FF), +37.8 ps (SS); clock-gate enables +91.8 ps | signoff_14 |
| scan shift at 100 MHz, eight chains | slack at least 0 | setup +5.70 ns, hold +13.1 ps | signoff_14 |
| port budgets (355 ps, 315 ps, APB 2.5 ns) and port skew | met, skew at most 5% of the period | met, port skew 11.2 ps; the timing views leave the parent at least 432 ps, 439 ps and 3.9 ns | signoff_14 (slack, clocks, sdc), `make check-views` |
| outline, pins, pin order, ports of release 1.3 | unchanged | 0 changes; die 40,165 um2 | signoff_14 (frozen, goals) |
| interval update after acceptance | at most 19 cycles, fixed | **missed** by the pixel that an early close holds: 24 to 29 cycles after its acceptance, 1,770 to 1,775 when the clear before the 256th image runs first, and longer by the wait for a usable configuration; every other pixel 17 cycles | `make check-latency`, signoff_19; the clear's figure from the block specification (Image sequencing and recovery) |
| stage balance, SRAM-read and port stages aside | every stage within 20% of the slowest | every judged stage at 85% or more of the slowest (s12, 649.3 ps) | `make check-stage-balance`, signoff_14 |
| select and advance registers after routing | at most 32 sinks | at most 29 | `make check-fanout`, signoff_14 |
| SLVT share | at most 32% of cells | 19.8% synthesized, 16.2% routed | `make check-vt`, signoff_14 |
| static IR drop per rail, fed at the bumps | at most 3% | 2.31% VDD, 1.21% VSS | signoff_14 |
| spare cells | designed in, with spare clock gates | 378 in 42 groups and 11 spare clock gates | [lp_1](runs/lp_1.rst) |
| routing | signals on M1 to M7, clean | 0 router violations, DRC and LVS pass | signoff_14 |
| coverage and mutants | 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 99.8% and 99.4%, 28 of 30 and 19 of 20 | signoff_14 |
| hand-off views | equal to the ones rebuilt from the layout | 7 of 7, the abstract equal to 1.3's below its header | signoff_14 (rebuilt), `make check-views`, `make lef-1.4` |

Release 1.1, from the release run [signoff_8](runs/signoff_8.rst) on commit `7683ee1`, whose figures
equal those recorded by [signoff_7](runs/signoff_7.rst) (commit `0e412d0`), and which
[signoff_10](runs/signoff_10.rst), signoff_19 and signoff_20 gave again, the last two with the latency judged at
the required figure:

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| throughput, six equal stripes | at least 0.999 pixels per cycle | 0.99953 | bench workload run, signoff_8 |
| bit-exact coding | every word of every bench run | 12 of 12 runs, on the RTL and both netlists | signoff_8 (bench, gatesim) |
| setup at SS (0.63 V, 100 C), 888.8 ps | slack at least 0 | +80.0 ps (TT +223.8, FF +281.7) | signoff_8 |
| hold at FF and SS | slack at least 0 | +15.4 ps (FF), +41.1 ps (SS) | signoff_8 |
| scan shift at 100 MHz | slack at least 0 | setup +5.67 ns, hold +15.4 ps | signoff_8 |
| port budgets (355 ps, 315 ps, APB 2.5 ns) | met, port registers near the mean clock arrival | met, port skew 9 ps; the timing views leave the parent at least 455 ps, 414 ps and 4.0 ns | signoff_8 (slack, clocks, sdc), `make check-views` |
| interval update after acceptance | at most 19 cycles, fixed | **missed** by the pixel that an early close holds: 24 to 29 cycles after its acceptance, 1,770 to 1,775 when the clear before the 256th image runs first; every other pixel 17 cycles | `make check-latency`, signoff_19; the clear's figure from the block specification (Image sequencing and recovery) |
| stage balance, SRAM-read and port stages aside | every stage within 20% of the slowest | every stage at 88% or more of the slowest (s14, 748.8 ps) | `make check-stage-balance`, signoff_8 |
| select and advance registers after routing | at most 32 sinks | at most 29 | `make check-fanout`, signoff_8 |
| SLVT share | at most 32% of cells | 11.9% synthesized, 8.6% routed | `make check-vt`, signoff_8 |
| static IR drop per rail, fed at the bumps | at most 3% | 2.31% VDD, 1.21% VSS | signoff_8 |
| die area (frozen outline) | at most 40,250 um2, unchanged by the ECO | 40,165 um2 (164.376 x 244.350 um box) | signoff_8 (goals) |
| ECO: cells moved, added, removed | 0, at most 600, at most 50 ([ECO plan](doc/eco.rst)) | 0, 427 (17 of the new cones, 369 spares, 41 tie cells), 12 | signoff_8 (frozen, goals) |
| ECO: frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | 0 changes beyond them | signoff_8 (frozen) |
| ERRORS around an APB reset or a write of 1 | exact outside the specification's windows | 1,024 window trials pass on 1.1, and the run fails on 1.0's RTL | bench run `apb_reset +error_window`, signoff_8 |
| routing | signals on M1 to M7, clean | 0 router violations, DRC and LVS pass | signoff_8 |
| cells | planned about 32,000 synthesized, setting 64,000, at most 96,000 | 29,969 synthesized, 36,956 placed | signoff_8 (size) |
| coverage and mutants | 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 99.8% and 99.4%, 30 of 30 and 20 of 20 | signoff_8 |
| hand-off views | equal to the ones rebuilt from the layout | 7 of 7, the abstract equal to 1.0's below its header | signoff_8 (rebuilt), `make check-views`, `make lef-1.1` |

The figures of releases 1.0, 1.2 and 1.3 stand in the [release notes](doc/release_notes.rst); signoff_19 and
signoff_20 gave them again, and those of 1.6, 1.5, 1.4 and 1.1 above too. Timing on paths that touch the SRAM macros rests on their typical-only views, derated by 10%, and power and
IR drop rest on the macro powers that the specification assumes (2.5 mW for each 2048x39 macro, 1.2 mW for each
register file, scaled by 888.8 / 800 for releases 1.2 to 1.6, and release 1.6's own 2.78 mW for each 64x256
SRAM at 800 ps): those figures are estimates. The runs are listed in [runs/runs.rst](runs/runs.rst), with a record of each run that
decided something, and the known limits of the tests in [doc/verification.rst](doc/verification.rst).

## Releases and their sources

All seven releases are built from one checkout.

| release | made from | built by |
|---|---|---|
| 1.0 | `rtl/`, `tb/`, `model/`, `tests/cases/`, `design.json`, `constraints/`, `flow/`, `tools/` (without `tools/eco/` and `tools/grade/`), as released | `make route handoff`, sign-off configuration `signoff/lic_engine.toml`; views in `views/` |
| 1.1 | the 1.0 sources changed by `eco/release_1.1.patch` (RTL, testbench, model, run list), copied into `build/release_1.1/`, and the 1.0 routed layout changed by the ECO stages of `eco/` | `make release-1.1 synth-1.1 eco1-layout handoff-1.1`, sign-off configuration `signoff/lic_engine_eco1.toml`; views in `views/1.1/` |
| 1.2 | release 1.1's sources, copied into `build/release_1.2/` with a design description at 0.8 ns (`grade/design.py`), the constraints at 800 ps in `grade/constraints/`, and release 1.0's layout stages with the settings of `grade/layout/` (`grade/layout.mk`), into `build/grade/` | `make release-1.2 synth-1.2 layout-1.2 handoff-1.2`, sign-off configuration `signoff/lic_engine_1g25.toml`; views in `views/1.2/` |
| 1.3 | release 1.2's sources changed by `eco13/release_1.3.patch` (RTL, testbench, model, case generator, the `holds` case), copied into `build/release_1.3/`, and release 1.2's routed layout changed in its wiring by the ECO stages of `eco13/` (`eco13/edits.txt`), into `build/eco13/` | `make release-1.3 synth-1.3 eco13-timing handoff-1.3`, sign-off configuration `signoff/lic_engine_1g25_eco1.toml`; views in `views/1.3/` |
| 1.4 | release 1.3's sources changed by `lp/release_1.4.patch` (RTL with the clock gates and their assertions, testbench trials and their cases), copied into `build/release_1.4/` with a design description at 0.8 ns (`lp/design.py`), synthesized by `tools/lp/`, and laid out by release 1.0's stages with the settings and clock-tree hooks of `lp/layout/` (`lp/layout.mk`), into `build/lp/` | `make release-1.4 synth-1.4 layout-1.4 handoff-1.4`, sign-off configuration `signoff/lic_engine_1g25_lp.toml`; views in `views/1.4/` |
| 1.5 | release 1.4's sources changed by `compact/release_1.5.patch` (the gate-closed assertions), copied into `build/release_1.5/` with a design description that names release 1.5's settings, synthesized by release 1.4's script, and laid out by release 1.4's layout make with the settings of `compact/layout/` (`compact/layout.mk`), into `build/compact/` | `make release-1.5 synth-1.5 layout-1.5 handoff-1.5`, sign-off configuration `signoff/lic_engine_1g25_compact.toml`; views in `views/1.5/` |
| 1.6 | release 1.5's sources changed by `sram/release_1.6.patch` (the CDF store in two SRAMs, the copy stage, the bank gates and the assertions), copied into `build/release_1.6/` with a design description that names release 1.6's settings and constraints (`sram/constraints/`), synthesized by release 1.4's script with the SRAM's Liberty, and laid out by release 1.4's layout make with the settings and patched script copies of `sram/layout/` (`sram/layout.mk`), into `build/sram/` | `make release-1.6 synth-1.6 layout-1.6 handoff-1.6`, sign-off configuration `signoff/lic_engine_1g25_sram.toml`; views in `views/1.6/` |

To rebuild release 1.0 alone, run `make signoff-1.0` (or `make route handoff` for the layout and views without the
sign-off). Its sources are unchanged since release 1.0 was released, so the routed DEF, netlist and SPEF come out
byte for byte as in [signoff_6](runs/signoff_6.rst), and the 1.0 views' headers still name the commit `e3542e5`.
The release 1.1 ECO document ([doc/eco.rst](doc/eco.rst)) explains the patch, the ECO stages and the spare cells,
and the [grade document](doc/grade.rst) the budgets, plan, layouts and spare cells of release 1.2, and the release
1.3 ECO document ([doc/eco13.rst](doc/eco13.rst)) the change, its plan as pin moves, the nets and masks, and the
metal-only stages. Release 1.2's frozen table compares it with release 1.1's ECO layout, so `make signoff-1.2`
builds that layout first, and release 1.3's compares it with release 1.2's layout, which `make signoff-1.3` builds
first. Release 1.4's frozen table compares its outline, ports, pins and pin order with release 1.3's layout, so
`make signoff-1.4` builds release 1.2's layout and 1.3's ECO first. Release 1.5's frozen table compares its ports
and pin order with release 1.4's layout, so `make signoff-1.5` builds that layout first, and release 1.6's frozen
table compares its outline, ports, pins and pin order with release 1.4's layout without its quarter files
(`make frozen-start-1.6`). The [power document](doc/power.rst) gives 1.4's plan, its pricing before layout and its
measured power, 1.5's power beside it, and 1.6's pricing, estimates and measured power against 1.4's.

## Documents

- [Block specification](doc/specification.rst): coding rules, memories, pipeline, clocks, floorplan and budgets
- [Interface specification](doc/interface.rst): ports, registers, resets and what happens when requests meet, releases 1.3 to 1.6
- [Interface specification of release 1.1](doc/interface_1.1.rst): the same for releases 1.1 and 1.2, which discard the held pixel
- [Interface specification of release 1.0](doc/interface_1.0.rst): the same for release 1.0
- [Release 1.1 ECO](doc/eco.rst): the change, its sources, the ECO stages, targets and spare cells
- [Release 1.2, the 1.25 GHz grade](doc/grade.rst): budgets at 800 ps, the timing of 1.1's layout at 800 ps, the plan of fixes, the layouts and their spare cells
- [Release 1.3 ECO](doc/eco13.rst): the held pixel as a metal-only change of 1.2, its plan, nets, masks and stages
- [Power of releases 1.4 to 1.6](doc/power.rst): release 1.3's power by category and unit, the pricing of each clock gate, 1.4's measured power, the estimate before routing, the macro clock latency, the idle power of 1.3 and 1.4, 1.5's power with its estimate before routing, and 1.6's pricing, estimates and power by category
- [Design review](doc/design_review.rst): the review of the plan and of later changes, each fault with its test
- [Verification](doc/verification.rst): reference model, bench runs, vector format and the project's own checks
- [Integration notes](doc/integration.rst): hand-off views, outline, pins, power, clocks and scan
- [Release notes](doc/release_notes.rst): releases 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0, their release runs, targets, view sums and known limits
- [Tools](tools/README.rst): the synthesis, layout, simulation and equivalence tools, their versions and steps, and
  [tools/eco](tools/eco/README.rst) for the steps of release 1.1 and the synthesis warnings, and
  [tools/grade](tools/grade/README.rst) for the steps of release 1.2, [tools/eco13](tools/eco13/README.rst) for
  those of release 1.3, [tools/lp](tools/lp/README.rst) for those of release 1.4,
  [tools/compact](tools/compact/README.rst) for those of release 1.5, and [tools/sram](tools/sram/README.rst) for
  those of release 1.6

## Building

You need the tools named in [tools/README.rst](tools/README.rst), the layout flow in `$FLOW_HOME` with its ASAP7
platform, Verilator, Python 3, the Tcl shell `tclsh` (the view checks read the constraints with it), and the
sign-off command `signoff`, which judges the design. A release is signed off only when a whole `signoff run` of
its configuration ends in SIGNOFF PASS and every target of the requirements is met.

| command | result |
|---|---|
| `make ci` | the test command: the model round trip and sign-off lock, design, bench, coverage and mutant checks of releases 1.0 and 1.1, both synthesis runs with their warnings against the list, release 1.0's placement with its floorplan checks, equivalence of the placed netlist and the early sign-off of the placed layout, release 1.2's constraints check, lock and design checks, synthesis and placement with the drop at placement and its early sign-off, release 1.3's model round trip and lock, design, bench, coverage and mutant checks, release 1.4's model round trip, lock, design, bench, coverage and mutant checks, synthesis with its clock gates and its warnings against 1.4's list, and the model round trip and lock, design, bench, coverage and mutant checks of releases 1.5 and 1.6 |
| `make synth` | synthesized netlist of release 1.0 in `build/synth/` |
| `make place`, `make route` | release 1.0's layout to placement, or to the routed DEF and GDS, in `build/layout/` |
| `make release-1.1`, `make synth-1.1` | the patched copy of release 1.1 in `build/release_1.1/`, and its synthesis in `build/eco1/synth/` |
| `make eco1-layout` | the ECO layout of release 1.1 from the routed 1.0 layout, in `build/eco1/layout/`, with `eco.log` |
| `make release-1.2`, `make synth-1.2`, `make place-1.2`, `make layout-1.2` | release 1.2's copy in `build/release_1.2/`, its synthesis at 800 ps, and its layout to placement (with the drop at placement) or to the routed DEF and GDS, in `build/grade/` |
| `make probe-1.2` | release 1.1's routed layout timed at 800 ps, with the stage report, in `build/grade/probe/` |
| `make release-1.3`, `make synth-1.3`, `make eco13-timing` | release 1.3's copy in `build/release_1.3/`, its synthesis at 800 ps in `build/eco13/synth/`, and the metal-only ECO on release 1.2's routed layout (check of the edits, pin moves, routing of the patched nets, final report, timing) in `build/eco13/layout/`, with `eco13.log` |
| `make release-1.4`, `make synth-1.4`, `make place-1.4`, `make layout-1.4` | release 1.4's copy in `build/release_1.4/`, its synthesis with the clock gates at 800 ps, and its layout to placement or to the routed DEF and GDS, in `build/lp/` |
| `make release-1.5`, `make synth-1.5`, `make place-1.5`, `make layout-1.5` | release 1.5's copy in `build/release_1.5/`, its synthesis, and its layout in the smaller L to placement or to the routed DEF and GDS, in `build/compact/` |
| `make netlist-1.5`, `make idle-assertions-1.5` | 1.5's synthesized netlist against 1.4's, and the idle run of 1.5's RTL with the gate-closed assertions |
| `make power-placed-1.5`, `make power-grt-1.5`, `make power-estimates-1.5`, `make congestion-1.5` | 1.5's workload power before routing, and the global-route usage of the south pin window of 1.4 and 1.5 |
| `make release-1.6`, `make synth-1.6`, `make place-1.6`, `make layout-1.6` | release 1.6's copy in `build/release_1.6/`, its synthesis, and its layout to placement or to the routed DEF and GDS, in `build/sram/` |
| `make synth-compare-1.6`, `make check-synth-warnings-1.6`, `make idle-assertions-1.6`, `make scan-assertions-1.6` | 1.6's synthesis against 1.4's, its warnings against its own list, and the idle and scan-enable runs of 1.6's RTL with the assertions live |
| `make power-placed-1.6`, `make power-grt-1.6`, `make congestion-1.6`, `make frozen-start-1.6`, `make lef-1.6` | 1.6's workload power before routing, the global-route usage before each SRAM's pins, the frozen check's start, and the abstract against 1.4's |
| `make idle-power`, `make power-placed-1.4`, `make power-grt-1.4`, `make power-estimates-1.4` | the project's own power runs: the idle power of releases 1.3 and 1.4, and 1.4's workload power before routing against the routed figure |
| `make macro-clocks-1.4`, `make timing-1.4-at-1.1` | the clock latency of each macro pin against its neighbouring registers at SS and FF, and 1.4's layout timed under release 1.1's constraints |
| `make signoff` | the seven releases from a clean checkout, each with its whole sign-off and the project's own checks, then holds each release's routed DEF, netlist and SPEF to the sums of its release run, and fails unless they are equal and every release ends in SIGNOFF PASS, listing the project's own rows of `signoff/pending` (missed targets that the sign-off does not judge); `make signoff-1.0` to `make signoff-1.6` do one |
| `make check-reproduced` | the routed DEF, netlist and SPEF of each release in the build folder against the SHA-256 sums of its release run, in `runs/release_sums.sha256` |
| `make handoff`, `make handoff-1.1` to `make handoff-1.6` | the hand-off views in `build/handoff/`, `build/eco1/handoff/`, `build/grade/handoff/`, `build/eco13/handoff/`, `build/lp/handoff/`, `build/compact/handoff/` and `build/sram/handoff/`; `make views` and `make views-1.1` to `make views-1.6` copy the small ones into `views/` and `views/1.1/` to `views/1.6/` |
| `make own-checks`, `make own-checks-1.1` to `make own-checks-1.6` | the project's own target checks (latency, stage balance, fanout, Vt share, four-state, scan shift, hand-off views) on each layout; 1.1 to 1.4 add the comparison of their abstract with the release before, 1.5 checks its new abstract against its own outline (`make check-views-1.5`), and 1.6 compares its abstract with 1.4's outside the M8 supply straps (`make lef-1.6`) |
| `make stage-report` | the latency and stage-balance report of the routed layout, `build/checks/stage_report.txt` |
| `make cases`, `make model-test` | regenerate the bench vectors, and round-trip them through the model's decoder |

`build/` can be a link to a cache folder. Every result is rebuilt from the committed files.
