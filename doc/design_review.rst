Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given only the
requirements and the plan. Each row below is a fault that they showed with a failing case, the change made to the
plan, and the test or run that covers it. Rows R1 to R9 come from the first review of the plan, and rows S1 to S3
from a second review of the plan and the requirements. Rows C1 to C5 come from a review of the implementation
after the first full pass, rows D1 to D3 from a review of release 1.0, rows E1 to E5 from a review of the plan
for release 1.1, rows F1 to F3 from a review of release 1.1, rows G1 to G5 from a review of the plan for release
1.2, the 1.25 GHz grade, rows H1 to H3 from a review of release 1.2, rows J1 to J5 from a review of the plan for
release 1.3, the held pixel as a metal-only ECO of release 1.2, rows K1 to K4 from a review of release 1.3,
rows L1 to L4 from a review of the plan for release 1.4, the power recovery of the 1.25 GHz part, rows M1 to M4
from a review of release 1.4, rows N1 to N5 from a review of the plan for release 1.5, the 1.25 GHz part in a
smaller L, rows P1 to P5 from a review of release 1.5, and rows Q1 to Q4, at the end, from a review of the plan
for release 1.6, the CDF store in two single-port SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The line-buffer read of column j+1 and the write of column j fell in different cycles, so one stripe's read
       met another stripe's write. With widths 683, 683, 683, 683, 682, 682, stripe 1 reads global column 694
       while stripe 0 writes column 10, both in the even bank, in five cycles of six.
     - fatal
     - A pixel reads column j+1 and writes column j of its own stripe in the same cycle (cycle 1). Adjacent global
       columns differ in parity. Column 0 of each stripe stays in registers.
     - Bench runs ``wide`` (six unequal stripes of odd and even widths) and ``workload`` (equal widths), and the
       assertion in the line buffer that no macro takes two accesses in one cycle.
   * - R2
     - A core reset in mid-image with the DMA still sending shifted every later image, an image that ended a line
       early left every stripe unflushed, and the ports could accept during reset.
     - serious
     - ``s_axis_tuser[1]`` marks the first pixel of an image. The engine starts an image only there and drops
       pixels until one comes after a reset or an error. An early start-of-image marker closes every stripe and
       sets ``SHORT``. ``s_axis_tready`` and ``m_axis_tvalid`` clear from the synchronized reset before the logic
       enters reset (see S1).
     - Bench runs ``core_reset`` (reset in mid-image with the DMA sending, and a pixel offered in the first cycle
       after the reset ends) and ``errors`` (short image), and the bench's check that no transfer completes while
       the logic behind a port is in reset.
   * - R3
     - A 16-bit image followed by an 8-bit one: the shadow configuration switched while the last pixel of the
       first image was still in the pipeline, so it was coded at the wrong depth and wrote the new image's tag.
     - serious
     - Each pixel carries its image's bit depth and tag, and the ingest keeps the configuration of the image in
       progress. A store clear waits until the old image has passed its last store write.
     - Bench run ``stripes`` (back-to-back images with different depths, widths and stripe counts, back-pressure
       across the boundaries), checked bit for bit.
   * - R4
     - Crafted raw bits could make every emitted byte 0xFF, so a carry could reach hundreds of held bytes, which
       no FIFO or advance rule can absorb.
     - serious
     - The coder stuffs a bit after each 0xFF byte, so a carry reaches only the held byte, and a pass gives the
       packer at most five bytes.
     - Bench run ``noise`` (a 16-bit noise image and a crafted image of long runs of one bits), decoded by the
       model's decoder and checked bit for bit, and the model's assertions on the carry bit and the held byte.
   * - R5
     - Two ternary CDFs to a 64-bit word left room for a 2-bit tag, so a tag shared by the stores wrapped every
       four images and forced a clear of 1,730 cycles each time.
     - minor
     - One binary context to a word, 16 for each stripe. Every store word carries an 8-bit image tag, and a clear
       runs only when the tag wraps after 255 images. The three stores share the image tag and wrap together.
     - Bench run ``tagwrap`` (300 images, so that the tag wraps and a clear runs), checked bit for bit.
   * - R6
     - Six stripes of unequal width cannot give one pixel per cycle: a 4,096-wide line in six stripes takes 4,098
       cycles.
     - minor
     - The specification states the rate, the image width over six times the widest stripe, and ``S/6`` for ``S``
       equal stripes. The sustained workload uses six equal stripes and must reach 0.999 pixels per cycle.
     - The ``workload`` run's figure ``pixels_per_cycle`` and the ``wide`` run.
   * - R7
     - The stage budget of 780 ps of logic left 37 ps for the flop and nothing for skew. With the scan flop's
       97 ps clock-to-output, 32 ps setup, 30 ps of skew and 15 ps of clock derate, an RVT stage has about 650 ps.
     - serious
     - The budgets are 650 ps (RVT), 690 ps (LVT), 600 ps into a macro input, 520 ps after a macro read and 3.9 ns
       for each six-cycle loop.
     - Placed timing at the slow corner with scan flops, clock gates, derates and uncertainty, and the
       stage-balance script.
   * - R8
     - The macros' 50 ps hold applies at the fast corner, where a scan flop gives about 51 ps to the pin after
       early derate, 9 ps short with 10 ps of hold uncertainty, on about 580 nets.
     - minor
     - The budget into a macro input includes a delay cell.
     - Hold at the fast corner after clock-tree synthesis and after routing.
   * - R9
     - 5.0 ns less 2.5 ns in and 2.5 ns out leaves -27 ps for any path from an APB input to an APB output.
     - minor
     - ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from registers loaded in the setup phase.
     - Sign-off timing of ``apb_clk`` in the func mode.
   * - S1
     - The asynchronous clear of ``s_axis_tready`` and ``m_axis_tvalid`` on reset assertion could fall inside
       the setup window of the DMA's or the staging buffer's flops, which stay out of reset, so one of their flops
       could record a transfer that another did not.
     - serious
     - Both registers are cleared synchronously from the synchronized core reset one cycle before the core logic
       enters reset and released one cycle after it leaves reset. No asynchronous clear remains.
     - Bench run ``core_reset`` and the bench's port check during reset, and the assertion in the ingest and the
       packer that no transfer completes while the logic behind the port is in reset.
   * - S2
     - The master starts an APB access in the first cycle after ``apb_rst_n`` rises, while the synchronizer still
       holds the registers in reset. ``apb_pready`` was loaded only in the setup phase, so it stayed low and the
       bus hung.
     - serious
     - ``apb_pready`` resets to 0. The response is loaded in any cycle outside reset with ``apb_psel`` high and
       ``apb_pready`` low, whatever ``apb_penable`` is, and a write takes effect only in the cycle that completes
       the access.
     - Bench run ``apb_reset`` (an APB reset in mid-traffic, an access that meets the reset and one in the first
       cycle after it ends).
   * - S3
     - Back-to-back images in six stripes: the flush of a stripe had no slot of its own and shared the last
       pixel's, so a pass could give the packer ten bytes and three FIFO words, against an advance test sized for
       two.
     - serious
     - The flush takes its own pass in the stripe's slot, in one round of six slots after the image's last pixel,
       so a pass never gives more than five bytes and two words. The specification states that a flush emits at
       most five bytes and that a flush never shares a pass with a pixel.
     - Bench runs ``workload`` and ``stripes`` (back-to-back images, back-pressure at the boundaries) and the
       model's assertion of at most five bytes a pass.
   * - S4
     - Placed timing showed the emission's five cut steps, one to a stage in cycles 20 to 24, and the packer's
       stages at 67% to 76% of the slowest stage, against the limit of 80%, because a six-stage ring held the
       emission state whether a stage had work or not. The window's edge rules left cycle 1 with little logic.
     - serious
     - The emission state waits in a six-entry bank addressed by the stripe (read in cycle 18, written back in
       21, next read in 24), the cuts take two stages, and the packer writes the FIFO in cycle 22. The edge rules
       of ``W``, ``WW``, ``N``, ``NW`` and ``NN`` and four gradient terms move into cycle 1. The loops still close
       in six cycles and the interval update stays at cycle 18. The cycles given here are those before S6.
     - The stage-balance script on the placed and routed layouts, the latency script, and every bench run bit
       for bit.
   * - S5
     - The review of S4 worked the emission bank through stalls, first pixels, flushes, resets and the FIFO room
       rule, and found them sound. It found that the packer's FIFO, byte banks and counts, which load in cycle 22,
       carry no stage name, so the stage-balance script did not judge that stage, whose routed worst path was at
       76% of the slowest.
     - serious
     - The stage-balance script counts those registers as the packer's stage. The stage met the limit after S6.
     - The stage-balance script on the routed layout.
   * - S6
     - The routed layout after S4 still had the context former's stages at 76% to 80% of the slowest, because from
       the prediction at the end of cycle 5 to the store reads in cycle 10 the critical chain held about three
       stages of logic in four slots. Repair with a setup margin brought the slowest stage down but left s07 at
       68%.
     - serious
     - One stage fewer between the prediction and the store reads: texture codes in cycle 6, the texture index,
       bias row and ``dh + dv + 2*|e_prev|`` in 7, the energy and both addresses in 8, the reads in 9, and every
       later stage one cycle earlier, so that the interval update is complete at the end of cycle 17. The packer
       appends the cut bytes in two groups. A review of the change worked the four loops, first pixels and
       flushes, stalls, the packer's byte groups and FIFO room, the latency and the clear's wait through the RTL,
       and found them sound. It found the binary context's cycle misstated in the schedule, which was corrected,
       and the range coder's emission bank not judged by the stage-balance script, which now counts it as stage
       20.
     - The stage-balance script on the routed layout (every judged stage at 83% or more), the latency script
       (17 cycles), and every bench run bit for bit.

Review of the implementation
----------------------------

After the first full pass gave SIGNOFF PASS, the README, run records, constraints, layout settings and scripts, the
stage-balance script, the verification limits and the routed picture were reviewed in the same way, without
running a flow. Rows C1 to C5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The die box was 165.024 x 245.43 um (40,502 um2), sized from the first synthesis (4,535 um2 of cells), so the
       frozen netlist (4,376.9 um2 of cells, 14,765.1 um2 of macros) filled 52.5% of the L, not the starting 53%.
     - serious
     - The outline is derived from the frozen netlist at 53% over the L, rounded to sites and rows (core box
       160.056 x 240.030 um, notch 48.006 x 48.060 um, die box 164.376 x 244.350 um, 40,165 um2) and stays fixed
       from then on. The specification's limits carry a die-area goal of at most 40,250 um2.
     - The floorplan check in CI (the frozen netlist at 53% +/- 0.1 over the L, notch 30% x 20%, box 1.5:1) and
       the whole sign-off's goals check on ``die_area_um2`` (40,165 um2 in ``signoff_5``).
   * - C2
     - The FIFO and the advance test are sized for a pass of five new bytes and three waiting (S3), but no case
       reached a five-byte flush, so a fault in the third FIFO word or in the advance test's word count passed
       every run.
     - serious
     - None in the design, which the case showed sound. A case found with the model (image 8 of ``stripes``) makes
       stripe 1's last pixel leave the held byte at 0xFE with seven pending bits and a carry, so that its flush
       emits five bytes behind three waiting, and the bench stalls the output until that eight-byte pass waits at
       the packer. The case showed that such a pass writes two FIFO words, not three, and that the advance test
       one word short was already caught by ``holds``. What no run had reached was the packer's eighth byte.
     - Bench run ``stripes``, which prints that the pass was driven and fails if it was not, and two planted faults
       of the sign-off's faults check: the advance test one FIFO word short (caught by ``stripes`` and ``holds``)
       and a packer that drops the eighth byte of a pass (caught by ``stripes`` alone).
   * - C3
     - 30,498 synthesized cells against a planned 50,000, with six stripes in flight, the top of the accepted
       range. The function is complete.
     - minor
     - The plan is corrected to about 32,000 synthesized cells, the cell setting to 64,000 (size limit 96,000).
       Nothing is added or cut.
     - The sign-off's size check (30,488 cells against at most 96,000 in ``signoff_5``).
   * - C4
     - The interface specification lets an error event within 16 ``apb_clk`` cycles after an APB reset ends leave
       its ``ERRORS`` bit clear, so a marker error in the tail of the image in progress can go unreported.
     - minor
     - A known limit of release 1.0, stated in its interface specification. Release 1.1 fixes it on the APB side
       (rows E1 and E2): the snapshot registers keep the last copy before the reset as the reference, the first
       handshake after the reset copies nothing, and the restart mark of answers that the reset left uncopied is
       carried to the next comparison.
     - Release 1.1's bench run ``apb_reset`` with the window sweep, which passes on 1.1 and fails on the 1.0 RTL
       (verification, section Release 1.1). Release 1.0 keeps the row as its known limit.
   * - C5
     - The run records gave slacks but no paths, so a reader could not see which stage limits the clock or where
       hold is thin (+6.5 ps at FF in ``signoff_4``).
     - minor
     - Each sign-off record gives the five worst setup paths at SS and the five worst hold paths at FF in the
       func mode (start, end, stage, slack) and the worst shift paths, excerpted from the sign-off's timing data
       by ``make signoff-paths``. The hand-off's stage-balance report names each stage's worst path.
     - The run records from ``signoff_4`` on.

Review of release 1.0 and of the plan for release 1.1
-----------------------------------------------------

After release 1.0's release run gave SIGNOFF PASS, its README, release notes, run records, stage report,
constraints, layout settings, ECO stage, sign-off configuration, synthesis log and routed picture were reviewed, and
one clean ``make signoff`` was run (rows D1 to D3). The plan for release 1.1, the C4 change as a functional ECO, was
then reviewed against the crossing unit's RTL, the hand-off header script, the sign-off's frozen, rebuilt and record
rules and the scan stitching script, without running a flow (rows E1 to E5).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - None. A clean ``make signoff`` of the 1.0 sources gave SIGNOFF PASS with the release figures, and the
       netlist and SPEF sums of the release notes.
     - none
     - None needed. The two-release build keeps 1.0 byte for byte.
     - Every whole ``make signoff``, which rebuilds 1.0 first. The rebuilt check compares its seven views.
   * - D2
     - The 1.0 synthesis log holds 14 warnings with no stated reason: 11 reads that can pass an array's end, one
       index never in range, power-up X at ``apb_pslverr`` and three more outputs, and the dont_use clock gate.
     - minor
     - Each warning is listed with its reason in tools/eco/synth_warnings.toml. Where the reason rests on
       behaviour, an assertion in release 1.1's RTL holds it (slot number below six in the ingest, live stripe
       numbers in the range coder and the packer, at most two early bytes). No assertion fired, so no warning
       was real and no logic changed.
     - ``make check-synth-warnings`` in CI on both releases' synthesis logs, seen to fail on an added, a removed
       and a changed warning. The bench runs of release 1.1 hold the assertions.
   * - D3
     - The layout holds no spare cells, so any fix after release changes the base layers.
     - minor
     - The 1.1 ECO places spare cells in free rows over both arms of the L and beside the CDF and range-coder
       logic, inputs tied, dont_touch, named ``spare_*`` (counts and places in the integration notes).
     - The 1.1 sign-off (``signoff_8``), whose placement, routing and frozen checks include the spares.
   * - E1
     - An event in the window after an APB reset. Keeping events pending in the core changes nothing, because
       the APB side's first snapshot after its reset only loads the reference.
     - serious
     - The change is made on the APB side, and the specification says which events around the reset are
       reported (all that the last copy before the reset did not carry, unless a core reset meets it).
     - The 1.1 bench run of the window, which fails on 1.0, and the 1.1 mutant draw.
   * - E2
     - An event a few ``apb_clk`` cycles before a write of 1: whether the bit ends set depends on the snapshot's
       phase, so a bench at one clock phase confirms a specification that silicon can break.
     - serious
     - The 1.1 interface specification gives exact outcomes outside stated windows and either outcome inside,
       with bounds in ``apb_clk`` and ``core_clk`` cycles, derived in the block specification.
     - The 1.1 bench run, which sweeps event offsets over several phases and ratios of the two clocks.
   * - E3
     - Any commit to tools/ or flow/ changes the source commit in the header of every view, which the rebuilt
       check compares, so the committed 1.0 views fail.
     - serious
     - The ECO's files stand in eco/ and tools/eco/, and the header's source list follows the release: 1.0's
       leaves out tools/eco, and 1.1's adds eco.
     - The 1.0 sign-off's rebuilt check in every whole ``make signoff`` after the ECO landed.
   * - E4
     - A landing that breaks the ECO's patch or the 1.1 bench passes CI, and both hand-offs would write one
       folder.
     - serious
     - The 1.1 function change is one patch (eco/release_1.1.patch) over RTL, bench and model, with its own
       design description. CI runs the 1.1 configuration's lock, design, bench, coverage and mutant checks and
       its model, and ``make signoff`` builds and checks both releases in their own folders.
     - CI and the clean ``make signoff`` (``signoff_8``).
   * - E5
     - A new ``core_clk`` flop of the crossing unit stitched into chain 7 (``apb_clk``). Shift hold between the
       clocks is cut, the sign-off traces no chains, and a zero-delay shift simulation passes.
     - serious
     - The ECO stitches a new flop only mid-chain into a chain of its own clock. The scan definition fails on a
       chain with flops of two clocks, naming the first such flop.
     - The scan definition in every hand-off, seen to fail on a flop moved into a chain of the other clock, and
       the scan shift simulation of the ECO layout.
   * - F1
     - A fix in the bias or packer logic east of the central column finds the nearest spare group far off, since
       the east arm of release 1.1 holds 2 of its 41 groups (20 cells).
     - minor
     - Release 1.2 designs the spares into its flow: one group for each 24 um square of rows in each arm, so the
       east arm holds 6 of the 42 groups (54 cells) for 17.7% of the rows, and 4 groups each among the CDF and
       range-coder logic. The stage stops when a region gets no group. Release 1.1 keeps its spares.
     - The spare count by region in the grade's layout records and in the integration notes, and the stage seen
       to stop on a pitch that leaves the east arm empty.
   * - F2
     - A start-of-image marker that closes an image while the configuration copy is disabled drops the held
       pixel, and the pixels after it set DROP. Neither specification states it.
     - minor
     - Closed in release 1.3: the held pixel waits with ``s_axis_tready`` low until the configuration is usable
       and starts the new image, without ``DROP`` (interface specification, Held pixel). Releases 1.1 and 1.2
       keep the loss, stated in the release 1.1 interface specification and listed in their release notes.
     - Release 1.3's held-pixel cases in the ``holds`` run, which pass on 1.3 and fail on the 1.2 RTL, and
       release 1.3's sign-off.
   * - F3
     - Release 1.1 closes at 888.8 ps with +80.0 ps at SS and 8.6% SLVT of 32%, so a faster clock would close on
       the same kind of layout.
     - observation
     - The 1.25 GHz grade, release 1.2, in the same outline and pins.
     - Release 1.2's sign-off.
   * - G1
     - The plan gave the loops 4.8 ns and quoted +1,136 ps for the range loop. By the specification's own
       derivation a stage at 800 ps has about 566 ps of logic and a loop about 3.4 ns, so the range loop
       (3,387 ps) keeps almost nothing and s14 (748.8 ps) misses by about 9 ps. The stage report's 520, 600 and
       3,900 ps budgets are fixed numbers.
     - serious
     - The grade document derives the budgets at 800 ps (566, 435 and 515 ps, 3,393 ps a loop). The stage report
       takes them from the period, equal to the specification's at 888.8 ps. The timing probe of release 1.1's
       layout at 800 ps lists the failing paths by stage and unit, and the range coder heads the plan.
     - The grade's stage report and sign-off at 800 ps, the 1.0 and 1.1 stage reports rebuilt equal to their
       views, and the probe's run record.
   * - G2
     - IR drop judged with the 1.125 GHz macro powers. At 1.25 GHz they are about 2.78 and 1.33 mW, and the
       frequency alone takes the worst drop towards 2.6%.
     - serious
     - The grade's limits scale the macro powers by 888.8 / 800. The drop at placement, with the workload's macro
       powers scaled the same way and the cells at 800 ps, must pass before the clock tree and routing.
     - The grade's ir check, and the placement stage of ``make place-1.2``, seen to fail with the macros' power
       tripled.
   * - G3
     - The locked pending list for the bench accepts any row, so a row for 1.0 or 1.1 would let a plain
       ``make signoff`` end OPEN, exit 0, on a 1.0 rebuild that no longer matches.
     - serious
     - ``make signoff`` ends with a verdict check: releases 1.0 and 1.1 must end in SIGNOFF PASS, the grade in
       PASS or OPEN, and the lists of open items may hold only the grade's rows.
     - ``scripts/signoff_verdict.py`` in ``make signoff``, seen to fail on a run that ended PARTIAL and on a
       pending row of release 1.1.
   * - G4
     - The grade's frozen start is release 1.1's ECO layout, which exists only after 1.0's route and the ECO, so a
       standalone grade sign-off fails its frozen check, and a release run of all three fails while the grade is
       open.
     - serious
     - ``make signoff-1.2`` builds release 1.1's ECO layout before the grade. ``make signoff`` accepts the grade
       OPEN with only its own rows, and the grade's release run is its own configuration with ``--release``.
     - ``make signoff-1.2`` and ``signoff run signoff/lic_engine_1g25.toml --release`` from a clean checkout.
   * - G5
     - The stage report times ideal clocks and can't see skew, while skew hurts hold at FF, the port registers'
       window and the paths at macro clock pins.
     - serious
     - No useful skew is used: the tree is bounded at 30 ps and no register is skewed on purpose. Sign-off's
       propagated setup and hold at SS and FF and its port-skew item judge the tree. Should a later layout skew
       registers, port and macro-side registers stay unskewed and the skewed ones are listed.
     - The grade's slack and clocks checks.
   * - H1
     - A metal-only fix that needs a register takes a spare DFFHQNx1, which joins no chain and has no reset, so
       the new state powers up unknown and no scan pattern reaches it.
     - minor
     - A fix uses no new state where the function allows. Should one take a spare flop, the logic that reads it
       makes its power-up value harmless, and the scan definition and the verification limits list it. Release
       1.3 needs no register: its change moves four pins and uses one spare NAND2.
     - Release 1.3's equivalence check (no register added) and its scan definition, equal to 1.2's.
   * - H2
     - An early start-of-image marker that meets a cleared ``CTRL.ENABLE`` loses a whole image on 1.1 and 1.2
       alike.
     - minor
     - Release 1.3, a metal-only ECO of 1.2 with the spare cells designed into it. Release 1.1 keeps the loss as
       a listed limit.
     - Release 1.3's held-pixel cases and sign-off.
   * - H3
     - The next-worst setup paths after the bias read run from ``s_axis_tuser[1]`` into the ingest's image
       registers (+76.2 ps at SS), so an ECO in the ingest's start-marker logic, rerouted to a distant spare,
       eats the port budget's margin first.
     - observation
     - The ECO uses the nearest spare group to the ingest's reload logic, and only the ready term passes through
       the spare. It is timed before routing with placement wires and after routing with extracted ones; the
       paths from ``s_axis_tuser[1]`` keep their slack (40.9 ps estimated, 74.5 ps routed, before and after).
     - ``eco13.log`` of ``make eco13-timing`` and release 1.3's sign-off at 800 ps.
   * - J1
     - ``CTRL.ENABLE`` is cleared before an early close, so the close loads the configuration with
       ``image_ok_q`` low. Software writes ``DEPTH`` 16 and a new ``WIDTH0`` and sets ``ENABLE``. A pixel
       released at the first slot-0 advance with ``cfg_ok`` would take the copy of the close (8 bits, old width).
     - serious
     - While the held pixel's configuration is not usable, the reload treats the pixel as not held, so the
       configuration, ``image_ok_q`` and the counters reload every cycle as before a normal start, and the pixel
       is released at the first slot-0 advance with ``image_ok_q`` set.
     - The held-pixel case that writes ``DEPTH`` 16 and ``WIDTH0`` 9 while the pixel 0xBEEF waits, compared word
       for word with the model.
   * - J2
     - The hand-off header counts all of ``eco/`` as a layout source of 1.1 and 1.2, so the commit that adds
       1.3's patch becomes their last source commit, and their rebuilt views fail.
     - serious
     - Release 1.3's files stand in ``eco13/`` and ``tools/eco13/``, which the source lists of 1.0, 1.1 and 1.2
       leave out; the header got its 1.3 entry before any 1.3 file landed.
     - ``make signoff`` rebuilding the views of 1.0 to 1.2 unchanged (the rebuilt check of each).
   * - J3
     - The incremental router also moves neighbours and clock trunks, so a frozen table of M8, V8 and M9 lets M2
       to M7 change while the document claims lower layers only, and the rerouted nets exceed a bound from the
       patch.
     - serious
     - Only the patched nets are routed, in a session where every other net is special with its shapes as
       special wiring, and their wiring is spliced back. Nets that only lose pins are trimmed, not rerouted.
       The frozen table names every layer that the change keeps: V4 to V8 and M5 to M9.
     - Release 1.3's frozen check with those layers and base_layers, and its goal of exactly 9 nets rerouted.
   * - J4
     - After the reroute, hold of +6 ps at FF is under the flow's ECO hold margin of 8 ps, so a repair stage
       removes fill, adds buffers and refills, and cells_added, placement and base_layers fail on a layout that
       met every limit.
     - serious
     - The metal-only stages run no repair. Their timing stage judges against the sign-off's limits (no negative
       setup at SS, no negative hold at either corner), stops on a miss, and a fix would be made by hand on spare
       buffers and inverters.
     - The goals of 0 cells added, removed, resized and moved, and base_layers, in release 1.3's sign-off.
   * - J5
     - A 1.3 patch whose release term loses ``advance_q`` releases the pixel in a stalled slot-0 cycle and loses
       it. A held-pixel run with the output always ready passes, and CI would run only the new case.
     - serious
     - CI runs release 1.3's whole function check (lock, design, every bench run, coverage, mutants) and its
       model test. The held-pixel cases release pixels while the output holds the pipeline. At seed 5 it is
       these cases, not the older part of ``holds``, that catch a release without ``advance_q``.
     - CI on the 1.3 landings, and the hand-made mutant without ``advance_q``, caught by the held-pixel cases.
   * - K1
     - Mutant 29 of the 1.1 and 1.3 draws (``u_cdf.advance_q`` stuck at 1 in the logic of ``s11_depth``)
       survived with two reasons that disagree: a stall in one cycle at an image boundary with a depth change,
       which no run makes, or no legal input at all.
     - serious
     - One reason stands: no input shows the mutant, because the token behind a valid token carries the same
       depth, so the depth that the mutant loads during a stall is the one the register holds. The assertion
       ``a_held_depth`` in every run of release 1.4 checks that while stage 11 holds a valid token in a stall,
       stage 10 has the same depth. The trial the other reason asked for, output holds landed around 33 depth
       changes, joined the ``holds`` run, and the mutant passed it in the draw on 1.4's first build.
     - ``a_held_depth`` in every run, the ``holds`` trial, the equivalence proof of the mutant in the sign-off's
       draw of ``signoff_12``, and the verification document, section Mutants of release 1.4.
   * - K2
     - The integration notes opened on releases 1.1 and 1.2, and said nothing on whether a chip at 1.125 GHz can
       take the 1.25 GHz part.
     - minor
     - The notes open on the current parts, 1.4 and 1.1, and answer the question from a timing run of 1.4's
       layout under release 1.1's constraints: +174.7 ps of setup at SS, +13.1 ps of hold at FF, port skew
       11.2 ps.
     - ``make timing-1.4-at-1.1`` (the sign-off's slack and clocks checks at 888.8 ps) on the layout of
       ``signoff_13``.
   * - K3
     - Inside the window of an APB reset at a held pixel's enabling write, every trial released the pixel with
       the written set, so the other allowed outcome never ran.
     - observation
     - None in the design. The verification document lists the limit.
     - The verification document, section Limits.
   * - K4
     - On the workload, 74% of the block's power was in the macros, whose models charge every clock edge, and
       every enable register was clocked in every cycle.
     - observation
     - Release 1.4 gates the CDF files' and line buffers' clocks by their enables and the rarely loaded
       register banks by their load conditions: 76.2 mW against 88.9 mW, and 37.1 mW idle against 80.2 mW.
     - The sign-off's power goal of at most 80.0 mW in ``signoff_13``, and ``make idle-power``.
   * - L1
     - The clock-tree hooks disconnect every macro clock pin and look for a register tree behind its net, which
       with a gate in front finds none. Treating the gate as a root would hang the macro below an unbalanced
       branch.
     - serious
     - Release 1.4's own hooks take the twelve macro gates off the tree builder, stand each at its macro's clock
       pin, size it to ``ICGx5_ASAP7_75t_SL`` and feed it from the nearest register leaf's net, where 1.3 has a
       buffer. The bias SRAMs stay ungated.
     - The layout ``lp_1``, the sign-off's clocks and slack checks in ``signoff_13``, and the table of macro
       clock latency at SS and FF in the power document (gated pins 6.5 to 17.8 ps after their neighbours).
   * - L2
     - A gate enabled only by the stall enable stays closed through a core reset under output back-pressure, so
       stage valids keep their ones and the tokens write the CDF store after the reset. Both core-reset runs keep
       the output ready.
     - serious
     - Every gate's enable includes its unit's reset, and every test enable is ``scan_en``. Assertions check
       that no gated macro or bank is used while its gate is closed and that every gated register with a reset
       holds its reset value after a reset. A trial resets the core under output back-pressure.
     - The assertions in every bench run, and the back-pressure trial in both ``core_reset`` runs, which fails
       on an RTL whose stage valids stay set through a reset while stalled.
   * - L3
     - The hand-off header counts ``flow/`` and ``tools/`` as layout sources of every release, so a first 1.4
       change to a shared script would restamp the views of 1.0 to 1.3 and change their netlists.
     - serious
     - Release 1.4's synthesis script, clock-tree hooks and settings stand in ``lp/`` and ``tools/lp/``, which
       the source lists of 1.0 to 1.3 leave out, and the header got its 1.4 entry before any 1.4 file landed.
       The shared scripts stay as released.
     - ``make signoff`` rebuilding 1.0 to 1.3 with their views and the sums of ``runs/release_sums.sha256``.
   * - L4
     - The workload keeps the pipeline advancing in nearly every cycle, so gates on pipeline registers, the
       window's stripe rings and the range coder's interval state stay open and cost their own power. Macro gates
       alone give about 79 mW.
     - serious
     - Each candidate was priced from 1.3's per-instance power before layout, and only banks that load rarely
       are gated. The gates are instantiated in the RTL, because inference in a synthesis trial put 923 gates on
       pipeline registers and left the per-stripe state ungated.
     - The pricing table of the power document (77.1 mW estimated, 76.2 mW measured), the own estimate before
       routing in the same document, and the sign-off's power goal in ``signoff_13``.
   * - M1
     - Release 1.4's draw leaves mutants 6 and 11 (a CDF quarter file's write gate always open) and 105 (the base
       gate's reload term inverted), and the verification notes called them untestable, though the power
       document states when each gate must be closed.
     - serious
     - Release 1.5's patch adds a gate-closed assertion for every gate of release 1.4, and the notes no longer
       call the three untestable.
     - The three mutants planted as faults of the sign-off configuration of release 1.5, each failing the bench
       (faults check of ``signoff_15``), and the idle run. The sign-off's own draw on 1.5 still counts them as
       survivors, because its mutant runs use a netlist of the RTL without assertions (verification notes,
       Limits of the release 1.5 tests).
   * - M2
     - The budgets said that the pixel inputs go straight into registers, but ``s_axis_tuser[1]`` passes the
       ingest's reload logic to the image registers and, in 1.4, to the image gate's enable.
     - minor
     - The block specification (Budgets) and the integration notes say what the marker feeds and the margin
       that the sign-off measured.
     - The sign-off's slack check, named beside the text (``signoff_12``, ``signoff_14``, ``signoff_15``).
   * - M3
     - The frozen L is mostly empty rows: the cells fill about a quarter of the rows outside the macros, and
       eight engines pay for the space.
     - observation
     - Release 1.5 lays out 1.4's function in a die box of 33,888 um2.
     - The area table of the release notes.
   * - M4
     - The remaining power sits in the CDF files and bias SRAMs, used in nearly every cycle, which gating can't
       reach.
     - observation
     - None for 1.4 or 1.5. Only a change of the CDF store's organisation or of the workload would reach it.
     - The power document's table by category.
   * - N1
     - The plan's smallest L came from the bias pair alone. With the macro script as it stood, the CDF stack
       would hang beside the bias pair inside both halos and leave 2.2 um under the notch.
     - serious
     - The outline is derived from the bias pair, the bump rows and the area goal, the CDF files stand in one row
       above the tall pairs, and each arrangement was placed and checked before the outline was fixed.
     - The floorplan trials of ``compact_1``, the placed floorplan check, and the sign-off's placement and goals
       checks in ``signoff_15``.
   * - N2
     - With the bumps anchored as in 1.0 a 145 x 215 um die loses the only VDD row of the north arm, and 1.4's
       drop scaled by the area alone already passes 3%.
     - serious
     - The outline keeps the north arm's VDD row at 1.0's phase, the CDF row sits on the VSS row between two VDD
       rows, and the drop at placement was held under 3% before routing. The integration notes give the phase.
     - The drop at placement of each trial in ``compact_1`` and the sign-off's ir check in ``signoff_15``.
   * - N3
     - The hand-off header takes all of ``tools/`` as a layout source of 1.0 to 1.4, so a first 1.5 file there
       would restamp five releases' views while their sums still pass.
     - serious
     - The first 1.5 commit added 1.5's header entry and left ``tools/compact`` out of the earlier entries. 1.5's
       settings, patch and faults stand in ``compact/``, and the shared scripts stay as released.
     - ``make signoff`` rebuilding 1.0 to 1.4 with their views (rebuilt check) and the sums of
       ``runs/release_sums.sha256``.
   * - N4
     - "Closed when unused" was not defined gate by gate: the base gate is open on purpose after each reload,
       mutant 11 sits at the gate's own pin, and ``scan_en`` opens every gate.
     - serious
     - Each gate's closing term is stated in the verification notes. The assertion reads the cell's enable pin,
       takes four cycles after a reload for the base gate, and is off while ``scan_en`` is high.
     - All 12 bench runs and the idle run passing on the released RTL, and each of mutants 6, 11 and 105 failing
       as a fault.
   * - N5
     - Integration notes that keep 1.4's timing views and scan definition would time against the wrong latency
       and shift patterns into the wrong flops.
     - minor
     - The notes list the netlist, SPEF, Liberty, constraints and scan order as changed, and only the chain
       count, the ports and the pin order as kept.
     - The comparison of ``views/1.5`` with ``views/1.4`` in the release notes.
   * - P1
     - The README's target row claimed an assertion on every gate of 1.4, while the 49 instances cover only the
       gates that 1.4 added. The five older gates of the APB registers and the crossing unit had none.
     - minor
     - The README names the gates that the assertions cover. Release 1.6 gives the five older gates gate-closed
       assertions too (``a_config_gate_closed`` in the APB registers, and ``a_config_gate_closed``,
       ``a_config_hold_gate_closed``, ``a_status_hold_gate_closed`` and ``a_snap_gate_closed`` in the crossing
       unit).
     - All 12 bench runs and the idle run of release 1.6, and the faults ``config_gate_any_transfer`` and
       ``snap_gate_first_handshake`` failing the bench.
   * - P2
     - Every gate-closed assertion is off while ``scan_en`` is high, and no run raised ``scan_en``, so a wrong
       polarity or a missing disable would go unseen.
     - minor
     - ``make scan-assertions-1.6`` shifts the RTL with the assertions live, counts every gate's edges in the
       shift, drives every gate's enable high for part of it, then resets and codes the workload's first image.
       The base checks ``a_base_settled``, which fired in such a shift, are off while ``scan_en`` is high.
     - The scan-enable run passing, and failing on ``sram/faults/scan_disable_removed.patch``.
   * - P3
     - The specification gave the start-of-image marker's margin for 1.3 and 1.4 only.
     - minor
     - The specification's budgets name the margin of every current part.
     - The sign-off's clock-gating and slack checks of each release run.
   * - P4
     - In the smaller L the clock arrives later at the CDF row, which the chip's interface registers must follow.
     - observation
     - Release 1.6 keeps 1.4's outline. Its macro clock arrivals are read against the registers that feed them.
     - The clock arrivals in the integration notes of 1.6.
   * - P5
     - The area goal of 1.5 was met with width to spare, not at the smallest L.
     - observation
     - None needed. Release 1.6 keeps 1.4's outline.
     - The layout record of 1.5.
   * - Q1
     - The quarter files are written in cycle 13 from the s12 registers, four slots after the read, so with one
       port per bank stripe ``s`` would be read while stripe ``s+2`` of the same parity is written.
     - serious
     - The copy stage ``s13`` puts every write-back in cycle 14, five slots after the read, so the read and the
       write of an advancing cycle fall in banks of opposite parity. The specification's pipeline table says so.
     - ``a_bank_single_port`` in every bench run, and the fault ``write_back_in_13`` failing 10 of the 12 runs.
   * - Q2
     - Two SRAMs whose pin edges face one channel put their data pins on the same M4 tracks, and MX or R180 puts
       the pins off the M4 phase.
     - serious
     - The two SRAMs stand at the top of the north band, the even one MY against the west edge and the odd one
       R0 against the notch, so both keep the M4 phase and their pin edges face one 45.54 um channel, which holds
       16.2 um for each edge and 13.1 um between. Facing pins at one height belong to one write net or to the two
       inputs of one read multiplexer, so sharing a track costs no route. Both MY with their pins east left one
       gcell over capacity in every trial, because about 390 nets of the east bank's pins had to cross the west
       bank on M6 alone. The ternary file stays where 1.4 places it.
     - The placed floorplan check's pin room in front of each macro, the trials in the layout record ``sram_1``,
       and the global-route usage over each pin edge (``make congestion-1.6``).
   * - Q3
     - The shared macro script, floorplan check and stage report name the quarter files and nine macros.
     - serious
     - Release 1.6 runs patched copies from ``sram/layout``. The stage report's copy lists both SRAMs and the
       CDF loop's rows 13 and 14.
     - The stages view of 1.6, and the rebuilt checks of 1.0 to 1.5 in ``make signoff``.
   * - Q4
     - The new SRAM's assumed power is not a figure of the specification, and each further mW per SRAM adds 2 mW
       to the total.
     - serious
     - The specification states 1.6's memory set and the 2.78 mW as that part's own assumption, and the power
       document states up to what figure per SRAM the goal holds. The README says that 1.0 to 1.5 keep the
       specified memory set.
     - The sign-off's power, ir and goals checks with that table, and the power document's sensitivity line.
