# lic_engine

`lic_engine` is the context-modeling lossless image coder of the Ridgeback archive compression accelerator. It takes
8- to 16-bit pixels from the ingest DMA at one pixel per cycle of `core_clk`, in up to six interleaved vertical
stripes, predicts each pixel with the gradient-adjusted predictor, corrects the prediction by one of 576 bias
contexts per stripe, and codes the remapped error with a division-free multi-symbol range coder over adaptive
15-bit CDFs. Each stripe leaves as its own byte stream on a 32-bit AXI4-Stream port. The block is laid out flat on
ASAP7 in an L-shaped outline of 164.376 um by 244.350 um, frozen at 53% of the L for the frozen netlist, with
about 37,000 cells and nine SRAM macros.

Two releases are current, with the same outline, pins and bench:

| release | `core_clk` | layout | signed by |
|---|---|---|---|
| 1.3, the 1.25 GHz part | 800 ps | release 1.2's signed layout with a change in metal only | [signoff_12](runs/signoff_12.rst), release run on commit `88aa516` (tag `v1.3`) |
| 1.1 | 888.8 ps (1.125 GHz) | release 1.0's signed layout with a functional ECO | [signoff_8](runs/signoff_8.rst), release run on commit `7683ee1` (tag `v1.1`) |

![Routed layout of release 1.3](runs/lic_engine_1.3_routed.png)

**Releases 1.3 and 1.1 are signed off.** Release 1.3 replaces release 1.2 as the 1.25 GHz part. It is 1.2's
signed layout, with every cell and all fill in place, changed in its wiring only: a start-of-image marker that
closes an image while the configuration is not usable no longer loses the held pixel, which now waits with
`s_axis_tready` low until the configuration is usable and then starts the new image, and `STATUS.IDLE` reads 1 while
it waits (design review, row F2; [interface specification](doc/interface.rst), section Held pixel). The change
moves four pins and uses one spare NAND2; nine nets have other wiring and the masks of M1 to M4 and their vias
change, while V4 to V8 and M5 to M9 stay as in 1.2 ([release 1.3 ECO](doc/eco13.rst)). Release 1.1 is release
1.0's signed layout with one functional ECO, which reports an error event that an APB reset meets (row C4); it
keeps the loss of the held pixel as a listed limit, as does 1.2. The release run
[signoff_12](runs/signoff_12.rst), `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
`88aa516`, rebuilt releases 1.0, 1.1, 1.2 and 1.3 in turn and gave SIGNOFF PASS under the release bars for all
four, with nothing open; the routed DEF, netlist and SPEF of 1.0, 1.1 and 1.2 came out byte for byte as in their
release runs (`runs/release_sums.sha256`, which now holds 1.3's too), and the project's own checks passed on all
four layouts. No item is open in [signoff/pending](signoff/pending). The views that integration reads first are
in [views/1.3/](views/1.3) for release 1.3, [views/1.1/](views/1.1) for release 1.1, and [views/1.2/](views/1.2)
and [views/](views) for the releases before; the [integration notes](doc/integration.rst) say how to use them and
what differs between the releases, and the [release notes](doc/release_notes.rst) list what each release holds,
with the sums of the views.

## Release 1.4 in progress

Release 1.4, the 1.25 GHz part with its power recovered by clock gating, is **not signed off**. Its sources land
here: the function change as `lp/release_1.4.patch` on release 1.3 (49 clock gates, their assertions and two bench
trials), the layout settings and clock-tree hooks in `lp/`, its synthesis in `tools/lp/`, the sign-off
configuration `signoff/lic_engine_1g25_lp.toml`, and the [power document](doc/power.rst) with release 1.3's power
by category and the pricing of every gate (estimate 77.1 mW against the goal of 80.0 mW). Measured so far, on
commit `8f6e6fa` with the working build: 1.4's function check (`make function-1.4`) passes with bench 12 of 12,
coverage 99.78% and 99.40%, mutants 27 of 30 and 19 of 20; synthesis gives 29,336 cells with 54 clock gates; a first
layout reached global routing with +73.6 ps setup and +19.9 ps hold (flow estimates). No routed sign-off, power
figure, views or release run of 1.4 exist yet, and `make signoff` fails while 1.4 has no passing run. The sign-off's
power check can't run on a placed layout (its extraction needs routed nets), so the placed power estimate that was
to decide routing was not made.

The 1.3 table below gives 29 of 30 mutants; the report of signoff_12 reads 30 of 30, with mutant 29 proved
equivalent and replaced, and the 1.4 trials confirm that no input shows that mutant (review K1).

## Targets and results

Release 1.3, from the release run [signoff_12](runs/signoff_12.rst) on commit `88aa516`, whose figures equal
those recorded by [signoff_11](runs/signoff_11.rst) (commit `5afd39b`):

| target (specification, grade's limits, release 1.3's change) | limit | measured | run, commit |
|---|---|---|---|
| held pixel of an early close | waits for a usable configuration, starts the new image, no `DROP`; `IDLE` 1 while it waits | as specified in every held-pixel case; the cases fail on the 1.2 RTL | bench run `holds`, signoff_12 |
| throughput, six equal stripes | at least 0.999 pixels per cycle | 0.99953, 1.2494 Gpixel/s at 800 ps | bench workload run, signoff_12 |
| bit-exact coding | every word of every bench run | 12 of 12 runs at 800 ps, on the RTL and both netlists | signoff_12 (bench, gatesim) |
| setup at SS (0.63 V, 100 C), 800 ps | slack at least 0 | +75.8 ps (TT +171.4, FF +217.7) | signoff_12 |
| hold at FF and SS | slack at least 0 | +14.5 ps (FF), +42.0 ps (SS) | signoff_12 |
| scan shift at 100 MHz | slack at least 0 | setup +5.70 ns, hold +14.5 ps | signoff_12 |
| port budgets (355 ps, 315 ps, APB 2.5 ns) | met, port registers near the mean clock arrival | met, port skew 7 ps; the timing views leave the parent at least 441 ps, 440 ps and 3.8 ns | signoff_12 (slack, clocks, sdc), `make check-views` |
| metal-only change of 1.2 | cells added, removed, resized, moved 0; placement, fill, pins, outline, clock tree, V4 to V8 and M5 to M9 unchanged; die as 1.2 | 0, 0, 0, 0; no change in any of them; 40,165 um2 | signoff_12 (frozen, goals) |
| nets rerouted | exactly the patched nets | 9 (5 routed again, 4 trimmed) | signoff_12 (goals), [eco13_1](runs/eco13_1.rst) |
| interval update after acceptance | at most 19 cycles, fixed | 17 cycles for every pixel, every kind and mode | `make check-latency`, signoff_12 |
| stage balance, SRAM-read and port stages aside | every stage within 20% of the slowest | every stage at 89% or more of the slowest (s12, 662.8 ps) | `make check-stage-balance`, signoff_12 |
| select and advance registers after routing | at most 32 sinks | at most 29 | `make check-fanout`, signoff_12 |
| SLVT share | at most 32% of cells | 20.0% in 1.3's synthesis, 15.1% routed (1.2's cells) | `make check-vt`, signoff_12 |
| static IR drop per rail, fed at the bumps, macros at 2.78 and 1.33 mW | at most 3% | 2.56% VDD, 1.33% VSS | signoff_12 |
| power, workload at 800 ps | recorded | 88.9 mW, 71.2 pJ a pixel | signoff_12 |
| spare cells left | recorded | 377: 251 west arm, 54 east arm, 36 and 36 among the CDF and range coder | [eco13_1](runs/eco13_1.rst) |
| routing | signals on M1 to M7, clean | 0 router violations, DRC and LVS pass | signoff_12 |
| coverage and mutants | 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 99.8% and 99.4%, 29 of 30 and 20 of 20 | signoff_12 |
| hand-off views | equal to the ones rebuilt from the layout | 7 of 7, the abstract equal to 1.2's below its header | signoff_12 (rebuilt), `make check-views`, `make lef-1.3` |

Release 1.1, from the release run [signoff_8](runs/signoff_8.rst) on commit `7683ee1`, whose figures
equal those recorded by [signoff_7](runs/signoff_7.rst) (commit `0e412d0`), and which
[signoff_10](runs/signoff_10.rst) gave again:

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| throughput, six equal stripes | at least 0.999 pixels per cycle | 0.99953 | bench workload run, signoff_8 |
| bit-exact coding | every word of every bench run | 12 of 12 runs, on the RTL and both netlists | signoff_8 (bench, gatesim) |
| setup at SS (0.63 V, 100 C), 888.8 ps | slack at least 0 | +80.0 ps (TT +223.8, FF +281.7) | signoff_8 |
| hold at FF and SS | slack at least 0 | +15.4 ps (FF), +41.1 ps (SS) | signoff_8 |
| scan shift at 100 MHz | slack at least 0 | setup +5.67 ns, hold +15.4 ps | signoff_8 |
| port budgets (355 ps, 315 ps, APB 2.5 ns) | met, port registers near the mean clock arrival | met, port skew 9 ps; the timing views leave the parent at least 455 ps, 414 ps and 4.0 ns | signoff_8 (slack, clocks, sdc), `make check-views` |
| interval update after acceptance | at most 19 cycles, fixed | 17 cycles for every pixel, every kind and mode | `make check-latency`, signoff_8 |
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

The figures of releases 1.0 and 1.2 stand in the [release notes](doc/release_notes.rst); signoff_12 gave them
again. Timing on paths that touch the SRAM macros rests on their typical-only views, derated by 10%, and power and
IR drop rest on the macro powers that the specification assumes (2.5 mW for each 2048x39 macro, 1.2 mW for each
register file, scaled by 888.8 / 800 for releases 1.2 and 1.3): those figures are estimates. The runs are listed in [runs/runs.rst](runs/runs.rst), with a record of each run that
decided something, and the known limits of the tests in [doc/verification.rst](doc/verification.rst).

## Releases and their sources

All four releases are built from one checkout.

| release | made from | built by |
|---|---|---|
| 1.0 | `rtl/`, `tb/`, `model/`, `tests/cases/`, `design.json`, `constraints/`, `flow/`, `tools/` (without `tools/eco/` and `tools/grade/`), as signed | `make route handoff`, signed by `signoff/lic_engine.toml`; views in `views/` |
| 1.1 | the 1.0 sources changed by `eco/release_1.1.patch` (RTL, testbench, model, run list), copied into `build/release_1.1/`, and the 1.0 routed layout changed by the ECO stages of `eco/` | `make release-1.1 synth-1.1 eco1-layout handoff-1.1`, signed by `signoff/lic_engine_eco1.toml`; views in `views/1.1/` |
| 1.2 | release 1.1's sources, copied into `build/release_1.2/` with a design description at 0.8 ns (`grade/design.py`), the constraints at 800 ps in `grade/constraints/`, and release 1.0's layout stages with the settings of `grade/layout/` (`grade/layout.mk`), into `build/grade/` | `make release-1.2 synth-1.2 layout-1.2 handoff-1.2`, signed by `signoff/lic_engine_1g25.toml`; views in `views/1.2/` |
| 1.3 | release 1.2's sources changed by `eco13/release_1.3.patch` (RTL, testbench, model, case generator, the `holds` case), copied into `build/release_1.3/`, and release 1.2's routed layout changed in its wiring by the ECO stages of `eco13/` (`eco13/edits.txt`), into `build/eco13/` | `make release-1.3 synth-1.3 eco13-timing handoff-1.3`, signed by `signoff/lic_engine_1g25_eco1.toml`; views in `views/1.3/` |

To rebuild release 1.0 alone, run `make signoff-1.0` (or `make route handoff` for the layout and views without the
sign-off). Its sources are unchanged since 1.0 was signed, so the routed DEF, netlist and SPEF come out byte for
byte as in [signoff_6](runs/signoff_6.rst), and the 1.0 views' headers still name the commit `e3542e5`. The
release 1.1 ECO document ([doc/eco.rst](doc/eco.rst)) explains the patch, the ECO stages and the spare cells, and
the [grade document](doc/grade.rst) the budgets, plan, layouts and spare cells of release 1.2, and the release 1.3
ECO document ([doc/eco13.rst](doc/eco13.rst)) the change, its plan as pin moves, the nets and masks, and the
metal-only stages. Release 1.2's frozen table compares it with release 1.1's ECO layout, so `make signoff-1.2`
builds that layout first, and release 1.3's compares it with release 1.2's layout, which `make signoff-1.3` builds
first.

## Documents

- [Block specification](doc/specification.rst): coding rules, memories, pipeline, clocks, floorplan and budgets
- [Interface specification](doc/interface.rst): ports, registers, resets and what happens when requests meet, release 1.3
- [Interface specification of release 1.1](doc/interface_1.1.rst): the same for releases 1.1 and 1.2, which discard the held pixel
- [Interface specification of release 1.0](doc/interface_1.0.rst): the same for release 1.0
- [Release 1.1 ECO](doc/eco.rst): the change, its sources, the ECO stages, targets and spare cells
- [Release 1.2, the 1.25 GHz grade](doc/grade.rst): budgets at 800 ps, the timing of 1.1's layout at 800 ps, the plan of fixes, the layouts and their spare cells
- [Release 1.3 ECO](doc/eco13.rst): the held pixel as a metal-only change of 1.2, its plan, nets, masks and stages
- [Design review](doc/design_review.rst): the review of the plan and of later changes, each fault with its test
- [Verification](doc/verification.rst): reference model, bench runs, vector format and the project's own checks
- [Integration notes](doc/integration.rst): hand-off views, outline, pins, power, clocks and scan
- [Release notes](doc/release_notes.rst): releases 1.3, 1.2, 1.1 and 1.0, their signing runs, targets, view sums and known limits
- [Tools](tools/README.rst): the synthesis, layout, simulation and equivalence tools, their versions and steps, and
  [tools/eco](tools/eco/README.rst) for the steps of release 1.1 and the synthesis warnings, and
  [tools/grade](tools/grade/README.rst) for the steps of release 1.2, and [tools/eco13](tools/eco13/README.rst) for
  those of release 1.3

## Building

You need the tools named in [tools/README.rst](tools/README.rst), the layout flow in `$FLOW_HOME` with its ASAP7
platform, Verilator, Python 3, the Tcl shell `tclsh` (the view checks read the constraints with it), and the
sign-off command `signoff`, which judges the design. Only a whole `signoff run` of a release's configuration that
ends in SIGNOFF PASS signs that release off.

| command | result |
|---|---|
| `make ci` | the test command: the model round trip and sign-off lock, design, bench, coverage and mutant checks of releases 1.0 and 1.1, both synthesis runs with their warnings against the list, release 1.0's placement with its floorplan checks, equivalence of the placed netlist and the early sign-off of the placed layout, release 1.2's constraints check, lock and design checks, synthesis and placement with the drop at placement and its early sign-off, and release 1.3's model round trip and lock, design, bench, coverage and mutant checks |
| `make synth` | synthesized netlist of release 1.0 in `build/synth/` |
| `make place`, `make route` | release 1.0's layout to placement, or to the routed DEF and GDS, in `build/layout/` |
| `make release-1.1`, `make synth-1.1` | the patched copy of release 1.1 in `build/release_1.1/`, and its synthesis in `build/eco1/synth/` |
| `make eco1-layout` | the ECO layout of release 1.1 from the routed 1.0 layout, in `build/eco1/layout/`, with `eco.log` |
| `make release-1.2`, `make synth-1.2`, `make place-1.2`, `make layout-1.2` | release 1.2's copy in `build/release_1.2/`, its synthesis at 800 ps, and its layout to placement (with the drop at placement) or to the routed DEF and GDS, in `build/grade/` |
| `make probe-1.2` | release 1.1's routed layout timed at 800 ps, with the stage report, in `build/grade/probe/` |
| `make release-1.3`, `make synth-1.3`, `make eco13-timing` | release 1.3's copy in `build/release_1.3/`, its synthesis at 800 ps in `build/eco13/synth/`, and the metal-only ECO on release 1.2's routed layout (check of the edits, pin moves, routing of the patched nets, final report, timing) in `build/eco13/layout/`, with `eco13.log` |
| `make signoff` | the four releases from a clean checkout, each with its whole sign-off and the project's own checks, then holds each release's routed DEF, netlist and SPEF to the sums of its release run, and fails unless they are equal and every release ends in SIGNOFF PASS; `make signoff-1.0` to `make signoff-1.3` do one |
| `make check-reproduced` | the routed DEF, netlist and SPEF of each release in the build folder against the SHA-256 sums of its release run, in `runs/release_sums.sha256` |
| `make handoff`, `make handoff-1.1` to `make handoff-1.3` | the hand-off views in `build/handoff/`, `build/eco1/handoff/`, `build/grade/handoff/` and `build/eco13/handoff/`; `make views` and `make views-1.1` to `make views-1.3` copy the small ones into `views/` and `views/1.1/` to `views/1.3/` |
| `make own-checks`, `make own-checks-1.1` to `make own-checks-1.3` | the project's own target checks (latency, stage balance, fanout, Vt share, four-state, scan shift, hand-off views) on each layout; 1.1 to 1.3 add the comparison of their abstract with the release before |
| `make stage-report` | the latency and stage-balance report of the routed layout, `build/checks/stage_report.txt` |
| `make cases`, `make model-test` | regenerate the bench vectors, and round-trip them through the model's decoder |

`build/` can be a link to a cache folder. Every result is rebuilt from the committed files.
