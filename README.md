# lic_engine

`lic_engine` is the context-modeling lossless image coder of the Ridgeback archive compression accelerator. It takes
8- to 16-bit pixels from the ingest DMA at one pixel per cycle of `core_clk` (888.8 ps, 1.125 GHz), in up to six
interleaved vertical stripes, predicts each pixel with the gradient-adjusted predictor, corrects the prediction by
one of 576 bias contexts per stripe, and codes the remapped error with a division-free multi-symbol range coder
over adaptive 15-bit CDFs. Each stripe leaves as its own byte stream on a 32-bit AXI4-Stream port. The block is laid
out flat on ASAP7 in an L-shaped outline of 165 um by 245 um, with about 34,000 cells and nine SRAM macros.

![Routed layout](runs/lic_engine_routed.png)

**The block is not signed off.** The last whole sign-off, [signoff_2](runs/signoff_2.rst) on commit `5b72dff`,
gave SIGNOFF PASS in both modes at every corner, and five of the project's six own checks passed. The stage-balance
check missed by one stage: the first cut stage's routed worst path is at 78% of the slowest stage's, against 80%.
It is listed in [signoff/pending](signoff/pending), with its attempts in [runs/stage_balance.rst](runs/stage_balance.rst).
The RTL is frozen at commit `e452994`: from there on an RTL change needs a reason from a report, a review or a
failing test. The layout, constraints and sign-off configuration of the current commit are those of signoff_2.

## Targets and results

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| throughput, six equal stripes | at least 0.999 pixels per cycle | 0.99953 | bench workload run, signoff_2, `5b72dff` |
| bit-exact coding | every word of every bench run | 12 of 12 runs, on the RTL and both netlists | signoff_2 (bench, gatesim) |
| setup at SS (0.63 V, 100 C), 888.8 ps | slack at least 0 | +19.5 ps (TT +191.6, FF +251.8) | signoff_2 |
| hold at FF and SS | slack at least 0 | +6.1 ps (FF), +23.2 ps (SS) | signoff_2 |
| scan shift at 100 MHz | slack at least 0 | setup +5.65 ns, hold +6.1 ps | signoff_2 |
| port budgets (355 ps, 315 ps, APB 2.5 ns) | met, port registers near the mean clock arrival | met, port skew 9 ps | signoff_2 (slack, clocks, sdc) |
| interval update after acceptance | at most 19 cycles, fixed | 17 cycles for every pixel, in every mode | `make check-latency`, signoff_2 |
| stage balance, SRAM-read and port stages aside | every stage within 20% of the slowest | **s19 at 78% of s16 (780 ps), one stage short (open)** | `make check-stage-balance`, signoff_2 |
| select and advance registers after routing | at most 32 sinks | at most 29 | `make check-fanout`, signoff_2 |
| SLVT share | at most 32% of cells | 13.9% synthesized, 6.9% routed | `make check-vt`, signoff_2 |
| static IR drop per rail, fed at the bumps | at most 3% | 2.13% VDD, 1.21% VSS | signoff_2, [ir_drop](runs/ir_drop.rst) |
| utilization | 53% at the start | 52.5% of the L at the floorplan, 52.2% of the bounding box routed (sign-off's figure) | [synthesis](runs/synthesis.rst), signoff_2 |
| routing | signals on M1 to M7, clean | no overflow, 0 router violations, DRC and LVS pass | signoff_2 |
| cells | planned about 50,000, at most 100,000 | 30,498 synthesized, 34,156 placed | signoff_2 |
| coverage and mutants | 90% of lines and branches, 26 of 30 and 14 of 20 mutants | 99.6% and 99.2%, 28 of 30 and 20 of 20 | signoff_2 |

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
| `make handoff` | the hand-off views in `build/handoff/` |
| `make own-checks` | the project's own target checks (latency, stage balance, fanout, Vt share, four-state, scan shift) |
| `make cases`, `make model-test` | regenerate the bench vectors, and round-trip them through the model's decoder |

`build/` can be a link to a cache folder. Every result is rebuilt from the committed files.
