Integration notes
=================

This page is for you if you place ``lic_engine`` in the accelerator. The ports and registers are specified in the
interface specification, and the coding in the block specification.

Hand-off views
--------------

``make handoff`` builds the views from the routed database into ``build/handoff/``:

============================  ============================================================================
view                          contents
============================  ============================================================================
``lic_engine.gds``            layout, the kit's cells as instances
``lic_engine.lef``            abstract: the L outline, pins, and obstructions on M1 to M7
``lic_engine_slow.lib``,      timing views at the slow and fast corners, each written in a session of its own
``lic_engine_fast.lib``       with one corner loaded
``lic_engine.v``              final netlist with the scan chains
``lic_engine.spef``           parasitics of the routed design
``lic_engine.sdc``            constraints of the functional mode, and ``lic_engine.shift.sdc`` for scan shift
``latency.txt``,              the latency of every pixel from acceptance to its interval update, and the
``stage_balance.txt``         worst routed path of each pipeline stage at the slow corner
============================  ============================================================================

Outline and pins
----------------

The block is an L. Its bounding box is about 165 um wide and 245 um tall, and the northeast notch, 30% of the
width and 20% of the height, is left free for the output staging buffer. Nothing of the block is placed or routed
in the notch. The compressed-stream pins stand on the notch's two inner edges, set back 0.096 um from the notch
edge so that the router keeps its spacing to the notch. The pixel pins are on the west edge, where the ingest DMA
abuts, and APB, clocks, resets and scan are on the south edge. Signals use M1 to M7.

Power
-----

The block's supply pins are its M8 and M9 straps, which join the chip grid. Three 2 um M9 straps of each rail run
under every column of the chip's bumps, and VDD has one more strap between the columns. The static drop of each
rail stays within 3% when the chip feeds it from bumps on a 50 um grid, 16 um wide, with the VSS bumps offset by
half a pitch from the VDD bumps. If the chip's bumps differ, rerun the drop analysis with them, because the limit is
shared between the chip's grid and the block's.

Clocks and resets
-----------------

``core_clk`` (888.8 ps) and ``apb_clk`` (5 ns) are asynchronous. Only the crossing unit passes between them. Each
reset is synchronized inside the block, so you can drive ``core_rst_n`` and ``apb_rst_n`` from any domain, and
each must be held low for at least three cycles of its clock.

When the core resets, every stripe stream that is open on the compressed port ends without ``m_axis_tlast``. The
output staging buffer must discard the open streams of all six stripe IDs when ``core_rst_n`` falls. After the
reset, the engine drops pixels until a start-of-image marker comes, so the ingest DMA can keep sending.

Port timing
-----------

The pixel port has 355 ps outside the block, the compressed port 315 ps and APB 2.5 ns, counted from the mean
clock arrival at the block's registers. The block's inputs are taken as driven by ``BUFx4_ASAP7_75t_R`` and its
outputs as driving 4 fF. ``s_axis_tready``, ``m_axis_tvalid`` and the APB response come straight from registers.

Scan
----

Eight chains shift at 100 MHz with ``scan_mode`` and ``scan_en`` high: chains 0 to 6 hold ``core_clk`` registers
and chain 7 the ``apb_clk`` registers. ``scan_in[k]`` and ``scan_out[k]`` are chain ``k``. The scan flops have
only an inverted output, so a chain may invert the pattern. The chain order is written with the netlist.
