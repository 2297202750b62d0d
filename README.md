# lic_engine

`lic_engine` is the context-modeling lossless image coder of the Ridgeback archive compression accelerator. It takes
8- to 16-bit pixels from the ingest DMA at one pixel per cycle of `core_clk` (888.8 ps, 1.125 GHz), in up to six
interleaved vertical stripes, predicts each pixel with the gradient-adjusted predictor, corrects the prediction by
one of 576 bias contexts per stripe, and codes the remapped error with a division-free multi-symbol range coder
over adaptive 15-bit CDFs. Each stripe leaves as its own byte stream on a 32-bit AXI4-Stream port. The block is laid
out flat on ASAP7 in an L-shaped outline of 164.376 um by 244.350 um, frozen at 53% of the L for the frozen
netlist, with about 36,500 cells and nine SRAM macros.

![Routed layout](runs/lic_engine_routed.png)

**Release 1.0 is signed off.** The release run [signoff_6](runs/signoff_6.rst), `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of the release commit `31baf48` (tag `v1.0`), gave SIGNOFF PASS
under the release bars with nothing open, and `make handoff` and the project's seven own checks passed. The same
layout was signed off and recorded by [signoff_5](runs/signoff_5.rst) (commit `228dfa5`), and the two runs agree
in every figure. The RTL is frozen at commit `e452994`, and the outline with it (block specification, section
Floorplan). No item is open in [signoff/pending](signoff/pending). The hand-off views that integration reads first
are in [views/](views), the [integration notes](doc/integration.rst) say how to use them, and the
[release notes](doc/release_notes.rst) list what 1.0 contains, with the sums of the views.

## Targets and results

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| throughput, six equal stripes | at least 0.999 pixels per cycle | 0.99953 | bench workload run, signoff_6, `31baf48` |
| bit-exact coding | every word of every bench run | 12 of 12 runs, on the RTL and both netlists | signoff_6 (bench, gatesim) |
| setup at SS (0.63 V, 100 C), 888.8 ps | slack at least 0 | +80.0 ps (TT +223.8, FF +281.6) | signoff_6 |
| hold at FF and SS | slack at least 0 | +15.9 ps (FF), +41.1 ps (SS) | signoff_6 |
| scan shift at 100 MHz | slack at least 0 | setup +5.67 ns, hold +15.9 ps | signoff_6 |
| port budgets (355 ps, 315 ps, APB 2.5 ns) | met, port registers near the mean clock arrival | met, port skew 9 ps; the timing views leave the parent at least 455 ps, 414 ps and 4.0 ns | signoff_6 (slack, clocks, sdc), `make check-views` |
| interval update after acceptance | at most 19 cycles, fixed | 17 cycles for each of 80,432 pixels, every kind and mode | `make check-latency`, signoff_6 |
| stage balance, SRAM-read and port stages aside | every stage within 20% of the slowest | every stage at 88% or more of the slowest (s14, 748.8 ps) | `make check-stage-balance`, signoff_6 |
| select and advance registers after routing | at most 32 sinks | at most 29 | `make check-fanout`, signoff_6 |
| SLVT share | at most 32% of cells | 13.9% synthesized, 8.7% routed | `make check-vt`, signoff_6 |
| static IR drop per rail, fed at the bumps | at most 3% | 2.31% VDD, 1.21% VSS | signoff_6, [ir_drop](runs/ir_drop.rst) |
| die area (frozen outline) | at most 40,250 um2 | 40,165 um2 (164.376 x 244.350 um box) | signoff_6 (goals) |
| utilization | 53% of the L at the start | 53.01% of the L for the frozen netlist, 53.1% of the bounding box routed (sign-off's figure) | floorplan check in the build of signoff_6, signoff_6 |
| routing | signals on M1 to M7, clean | no overflow, 0 router violations, DRC and LVS pass | signoff_6 |
| cells | planned about 32,000 synthesized, setting 64,000, at most 96,000 | 30,498 synthesized, 36,541 placed | signoff_6 (size) |
| coverage and mutants | 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 99.8% and 99.4%, 28 of 30 and 20 of 20 | signoff_6 |
| hand-off views | equal to the ones rebuilt from the layout | 7 of 7 | signoff_6 (rebuilt), `make check-views` |

Timing on paths that touch the SRAM macros rests on their typical-only views, derated by 10%, and power and IR drop
rest on the macro powers that the specification assumes (2.5 mW for each 2048x39 macro, 1.2 mW for each register
file): those figures are estimates. The runs are listed in [runs/runs.rst](runs/runs.rst), with a record of each
run that decided something, and the known limits of the tests in [doc/verification.rst](doc/verification.rst).

## Documents

- [Block specification](doc/specification.rst): coding rules, memories, pipeline, clocks, floorplan and budgets
- [Interface specification](doc/interface.rst): ports, registers, resets and what happens when requests meet
- [Design review](doc/design_review.rst): the review of the plan and of later changes, each fault with its test
- [Verification](doc/verification.rst): reference model, bench runs, vector format and the project's own checks
- [Integration notes](doc/integration.rst): hand-off views, outline, pins, power, clocks and scan
- [Release notes](doc/release_notes.rst): release 1.0, its signing run, targets, view sums and known limits
- [Tools](tools/README.rst): the synthesis, layout, simulation and equivalence tools, their versions and steps

## Building

You need the tools named in [tools/README.rst](tools/README.rst), the layout flow in `$FLOW_HOME` with its ASAP7
platform, Verilator, Python 3, and the sign-off command `signoff`, which judges the design. Only a whole
`signoff run signoff/lic_engine.toml` that ends in SIGNOFF PASS signs the block off.

| command | result |
|---|---|
| `make ci` | the test command: model round trip, sign-off lock, design, bench, coverage and mutant checks, synthesis, placement with its floorplan checks, equivalence of the placed netlist, and the early sign-off of the placed layout |
| `make synth` | synthesized netlist in `build/synth/` |
| `make place`, `make route` | layout to placement, or to the routed DEF and GDS, in `build/layout/` |
| `make signoff` | the layout from a clean checkout, the whole sign-off and the project's own checks |
| `make handoff` | the hand-off views in `build/handoff/`, and `make views` copies the small ones into [views/](views) |
| `make own-checks` | the project's own target checks (latency, stage balance, fanout, Vt share, four-state, scan shift, hand-off views) |
| `make stage-report` | the latency and stage-balance report of the routed layout, `build/checks/stage_report.txt` |
| `make cases`, `make model-test` | regenerate the bench vectors, and round-trip them through the model's decoder |

`build/` can be a link to a cache folder. Every result is rebuilt from the committed files.
