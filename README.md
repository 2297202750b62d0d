# lic_engine

`lic_engine` is the context-modeling lossless image coder of the Ridgeback archive compression accelerator. It takes
8- to 16-bit pixels from the ingest DMA at one pixel per cycle of `core_clk` (888.8 ps, 1.125 GHz), in up to six
interleaved vertical stripes, predicts each pixel with the gradient-adjusted predictor, corrects the prediction by
one of 576 bias contexts per stripe, and codes the remapped error with a division-free multi-symbol range coder
over adaptive 15-bit CDFs. Each stripe leaves as its own byte stream on a 32-bit AXI4-Stream port. The block is laid
out flat on ASAP7 in an L-shaped outline of 165 um by 245 um, with about 34,500 cells and nine SRAM macros.

![Routed layout](runs/lic_engine_routed.png)

**The block is signed off.** The whole sign-off [signoff_4](runs/signoff_4.rst), run from a clean checkout of
commit `765fc02`, gave SIGNOFF PASS in both modes at every corner, and the project's six own checks passed. The RTL
is frozen at commit `e452994`: from there on an RTL change needs a reason from a report, a review or a failing
test. No item is open in [signoff/pending](signoff/pending).

## Targets and results

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| throughput, six equal stripes | at least 0.999 pixels per cycle | 0.99953 | bench workload run, signoff_4, `765fc02` |
| bit-exact coding | every word of every bench run | 12 of 12 runs, on the RTL and both netlists | signoff_4 (bench, gatesim) |
| setup at SS (0.63 V, 100 C), 888.8 ps | slack at least 0 | +100.0 ps (TT +227.3, FF +281.0) | signoff_4 |
| hold at FF and SS | slack at least 0 | +6.5 ps (FF), +23.4 ps (SS) | signoff_4 |
| scan shift at 100 MHz | slack at least 0 | setup +5.68 ns, hold +6.5 ps | signoff_4 |
| port budgets (355 ps, 315 ps, APB 2.5 ns) | met, port registers near the mean clock arrival | met, port skew 10 ps | signoff_4 (slack, clocks, sdc) |
| interval update after acceptance | at most 19 cycles, fixed | 17 cycles for every pixel, in every mode | `make check-latency`, signoff_4 |
| stage balance, SRAM-read and port stages aside | every stage within 20% of the slowest | every stage at 81% or more of the slowest (s04, 704 ps) | `make check-stage-balance`, signoff_4 |
| select and advance registers after routing | at most 32 sinks | at most 29 | `make check-fanout`, signoff_4 |
| SLVT share | at most 32% of cells | 13.9% synthesized, 10.8% routed | `make check-vt`, signoff_4 |
| static IR drop per rail, fed at the bumps | at most 3% | 2.13% VDD, 1.21% VSS | signoff_4, [ir_drop](runs/ir_drop.rst) |
| utilization | 53% at the start | 52.5% of the L at the floorplan, 52.2% of the bounding box routed (sign-off's figure) | [synthesis](runs/synthesis.rst), signoff_4 |
| routing | signals on M1 to M7, clean | no overflow, 0 router violations, DRC and LVS pass | signoff_4 |
| cells | planned about 50,000, at most 100,000 | 30,498 synthesized, 34,478 placed | signoff_4 |
| coverage and mutants | 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 99.6% and 99.2%, 28 of 30 and 20 of 20 | signoff_4 |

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
