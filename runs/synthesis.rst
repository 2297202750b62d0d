First synthesis
===============

The first synthesis of the whole design, at full size with six stripe slots and all nine macros, was run on the
RTL of commit ``43e8e1d`` with the synthesis script's default settings and the functional constraints, at the slow
corner. It counted the cells against the planned 50,000.

=====================================  ===============  ========================================
figure                                 first synthesis  settings of commit ``23f3ac8`` (RTL of 06:37)
=====================================  ===============  ========================================
cells, macros included                 31,514           29,943
standard cells                         31,505           29,934
registers                              7,034            6,704
cell area (um2)                        4,535            4,342
macro area (um2, Liberty)              14,608           14,608
RVT / LVT / SLVT share of cells        .                74.9% / 14.3% / 10.8%
worst slack, synthesis's estimate      .                +3 ps
=====================================  ===============  ========================================

The design holds about 31,500 cells, 37% fewer than the planned 50,000. The plan's figure was an estimate, and
the specification lets the count settle at the first synthesis. Nothing was cut and nothing was added to reach a
size: every unit is built at full size (six stripe slots, lines of 4,096 columns, 576 bias and 8 coding contexts
per stripe, 16-symbol CDFs). The count is well under the specification's ceiling of 100,000 cells, so
``STRIPE_SLOTS`` stays at 6, which the bias banking needs.

Placement, the clock tree and repair add cells: the placed design of commit ``079777d`` had 4,994 um2 of cells
after the scan flops were swapped in. The outline was derived from the first figure (4,535 um2 of cells and
14,765 um2 of macros by their LEF outlines, over 53% of the L).
