lic_engine verification
=======================

The block is checked against a reference model written in Python from the block specification. The model codes
every pixel with exactly the rules of the specification and runs the ingest protocol of the interface
specification, so that for any stimulus it gives the compressed words that the block must send. The testbench
replays a stimulus on the ports of ``lic_engine`` and compares every ``m_axis`` word with the model's words, bit
for bit. A decoder written from the specification's decoding rule recovers every image from the model's streams,
which shows that the expected words are a lossless code and not only a copy of the model's behaviour.

Reference model
---------------

``model/lic_model.py`` holds the coding and the protocol level. For each pixel it forms the neighbours with the
edge rules, the GAP prediction, the texture and energy contexts, the bias correction with its division-free
update, the reduced and remapped error, the binary-mode test, the symbol and raw bits, the CDF adaptation and the
range coder with its cuts, carries, 0xFF rule and flush. The streams are packed into words per stripe.

At the protocol level the model takes the same stimulus as the testbench. It decides which pixels start an image,
which are coded and which are dropped, closes an image early on a start-of-image marker, voids the open image on
a core reset and returns the registers to their defaults on an APB reset. The bias, 16-symbol CDF and ternary
CDF stores are modelled as the block keeps them, with an 8-bit image tag in every word, tags 1 to 255 in turn and
a clear after each core reset and before tag 1 is used again. A store word is read as the initial state when its
tag differs from the image's. The model also gives the register values that a read returns: ``ERRORS``,
``IMAGES``, ``BYTESn``, ``STATUS`` and the configuration registers.

The model stops with an error when a rule of the coder is broken or when a stimulus cannot run on the block:

* the carry bit of a cut is more than 1, the held byte passes 0xFF, or the first cut of a stream has a carry
* more than 38 pending bits after an update, more than 7 after the cuts, or more than five bytes in one pass
* a flush leaves code bits behind, or a CDF interval becomes empty
* a texture pattern 100 or 011 occurs, or a bias state leaves its range
* a pixel is offered while the engine is disabled or its configuration is invalid (the testbench would hang)
* a snapshot register is read, or ``ERRORS`` is written, before an op 3 has waited for every image started so far
* ``ERRORS`` is read while one of its bits may or may not be set after a reset (see below)
* a core reset voids an image whose words are expected, or an op 3 waits for an image that never ends
* a start-of-image marker comes among the first eight pixels after a core reset

Around a reset the model keeps both outcomes that the interface specification allows for ``ERRORS``, so the bit
of an error event since the last op 3 and among the last 64 pixels before an op 4 or op 6, or among the first 8
pixels after an op 6, stays unknown until a write of 1 clears it. Each pixel takes at least one ``core_clk``
cycle, so these counts cover the specification's windows at 888.8 ps for ``apb_clk`` periods up to 7 ns.

Commands
^^^^^^^^

=================================================  ===========================================================
command                                            result
=================================================  ===========================================================
``make cases``                                     regenerates ``tests/cases`` and prints each case's pixels,
                                                   images and expected words
``make model-test``                                round trip of every test image and every case, closing with
                                                   ``N passed, N failed``, and fails on any mismatch
``python3 model/lic_model.py --check CASE``        runs the case's stimulus and compares with its expect.hex
``python3 model/lic_model.py --trace CASE``        writes the per-pixel trace to ``build/model/CASE.trace``
``python3 model/lic_decoder.py CASE``              decodes the case's expected streams
``python3 model/make_cases.py --events``           also prints how often each rule and coder corner is hit
=================================================  ===========================================================

The model needs Python 3 and its standard library only. The make targets are in ``model/model.mk``.

Per-pixel trace
^^^^^^^^^^^^^^^

The trace has one line for each coded pixel in the order in which the engine accepts them, and a line for each
flush, image start and end, dropped pixel, APB access and reset. ``--cdf`` adds the adapted CDF to each pixel
line. Values are decimal except where the table says hex.

=========================================  =====================================================================
fields                                     meaning
=========================================  =====================================================================
``seq img tag``                            pixel number in the run, image index and image tag
``s i j col``                              stripe, line, stripe column and global column
``x W WW N NW NE NN NNE``                  pixel and neighbours after the edge rules
``dh dv P``                                gradients and GAP prediction
``texture energy bias_context``            contexts
``C A count``                              bias state read, before the update
``Pc e r``                                 corrected prediction, reduced error and remapped error
``binary s1 s2 ternary binary_context``    binary-mode test and its ternary symbol (``-`` in continuous mode)
``symbol n v lo hi``                       modeled symbol, raw bits and the symbol's CDF interval
``R_before a b z R_after``                 interval update (hex ranges)
``U_update ct_update``                     low and pending bits after the update, before the cuts (hex)
``U ct held Bh``                           coder state after the cuts (hex)
``bytes``                                  bytes emitted by the pixel, in stream order (hex)
``C_after A_after count_after``            bias state written back
=========================================  =====================================================================

Vector format
-------------

Each case is a folder ``tests/cases/CASE`` with ``stim.hex`` and ``expect.hex``, written by
``model/make_cases.py``. Both files are read with ``$readmemh``, hold 64-bit words one a line, begin with a
comment that says they are generated, and may contain ``//`` comments. Word 0 gives the number of words that
follow (in ``stim.hex`` the closing op 0 is counted).

Each stimulus entry has its op in bits 63:60:

===  ===================  ==========================================================================================
op   name                 fields and action
===  ===================  ==========================================================================================
1    APB write            address 43:32, data 31:0. After a run of writes the testbench waits 20 ``apb_clk`` cycles
                          before it offers the next pixel.
2    pixel                ``tuser`` 17:16, ``tdata`` 15:0, offered in order on ``s_axis``
3    wait images          ``k`` in 31:0. Wait until every expected word of images 0 to k-1 has arrived, then 40
                          ``apb_clk`` cycles.
4    core reset           31:0 ``core_clk`` cycles with ``core_rst_n`` low. The pixel offered before it stays
                          offered, and the following pixel ops go on meanwhile.
5    ignore output        received words are not checked from here until the core reset of the next op 4 is
                          released
6    APB reset            31:0 ``apb_clk`` cycles with ``apb_rst_n`` low, while pixels go on
7    APB read check       address 43:32, expected data 31:0, byte mask 59:56 (bit k compares byte k)
8    idle                 31:0 ``core_clk`` cycles without a pixel
9    output stall         ``m_axis_tready`` low for 15:0 ``core_clk`` cycles from here. The flush of stripe 18:16 of
                          image 47:32, with 23:20 bytes waiting and 27:24 new, must be held at the packer in the
                          stall and then sent (see Eight-byte pass).
0    end                  wait for every expected word, then finish
===  ===================  ==========================================================================================

Each expected word is one ``m_axis`` transfer:

=======  ====================================================================================
bits     field
=======  ====================================================================================
63:48    image index, counting every image start in the stimulus (for messages)
42:40    ``tid``
39       ``tlast``
35:32    ``tkeep``
31:0     ``tdata``. Bytes that ``tkeep`` leaves out are written as 0 and are not compared.
=======  ====================================================================================

The words of each ``tid`` are compared in file order. The order across stripes is free.

A stimulus keeps to these rules, and the model checks them:

* Every pixel op is eventually accepted, because the engine is enabled with a valid configuration whenever a pixel
  waits for an image.
* A read of ``STATUS``, ``ERRORS``, ``IMAGES`` or ``BYTESn``, and a write to ``ERRORS``, comes after an op 3 for
  every image started so far, so that the snapshot has settled.
* An image voided by a core reset starts after an op 5, and an op 3 for every earlier image comes before that op 5.
* A pixel that starts or closes an image is never among the first eight pixels after an op 4.
* An op 9 names the next image to start, and that image's flush of the named stripe has the named bytes waiting
  and new.

An op 9 also needs what the model does not check. It comes after an op 3 for every earlier image, so that the
output FIFO is empty. Its image and the next one have six stripes of one width and follow each other without
another op, and the run offers pixels without gaps and without resets.

Testbench
---------

``tb/lic_engine_tb.sv`` replays one case in each run. It drives ``apb_clk`` at 5 ns and ``core_clk`` at the run's
period, releases both resets after eight cycles while an APB read meets the APB reset, and then plays the
stimulus. Inputs change a fifth of a period after the clock edge. A run ends with a summary of pixels, words,
resets, APB accesses, clears and output stalls, and then ``BENCH PASS`` or ``BENCH FAIL``.

==================  ========  ==========================================================================
plusarg             default   effect
==================  ========  ==========================================================================
``+case=NAME``      required  runs ``tests/cases/NAME``
``+workload``       off       measures the pixel rate from the first to the last accepted pixel and fails
                              below 0.999
``+valid_pct=N``    100       offers a pixel in N% of cycles, with random data and markers in the gaps
``+ready_pct=N``    100       raises ``m_axis_tready`` in N% of cycles
``+ready_burst=N``  0         adds runs of 1 to N cycles with ``m_axis_tready`` low, one starting in about
                              one cycle of fifty outside a run
``+seed=N``         1         seeds the gaps, the back-pressure and the points at which resets change
``+period_ns=T``    0.8888    ``core_clk`` period in ns
``+scan_mode``      off       holds ``scan_mode`` high, so the reset pins act without their synchronizers.
                              ``scan_en`` stays low.
==================  ========  ==========================================================================

Besides the words, the testbench checks these rules in every cycle:

================  ==========================================================================================
check             rule
================  ==========================================================================================
output words      Every ``m_axis`` word has known ``tid``, ``tkeep``, ``tlast`` and kept bytes, a ``tid`` below
                  6 and a ``tkeep`` contiguous from bit 0, partial only with ``tlast``. Every expected word
                  arrives, and no other.
held words        A word offered without ``m_axis_tready`` keeps its value and ``m_axis_tvalid`` until it is
                  taken.
core reset        ``s_axis_tready`` and ``m_axis_tvalid`` are low from the fourth ``core_clk`` edge after
                  ``core_rst_n`` falls, or from the second with ``+scan_mode``. No pixel is accepted within
                  1,728 cycles after ``core_rst_n`` rises.
store clears      A clear comes after every core reset and before every 255th image since it, and nowhere
                  else (see below).
APB               ``apb_pslverr`` follows the register map and an unmapped read returns 0. ``apb_pready``
                  rises only in answer to an access, is low from the fourth edge of an APB reset (the second
                  with ``+scan_mode``), and answers without wait states from the fifth edge after the
                  release.
APB after resets  A read of ``STRIPES`` that meets the first APB reset completes after the reset ends. A read
                  in the first cycle after a core reset takes no wait state, and one after an APB reset at
                  most three. Each reads back the expected ``STRIPES``.
unknown states    ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` are known from the fourth edge of the
                  run on.
watchdog          The run fails after 20,000 ``core_clk`` cycles in which nothing moves, or after 4,000,000
                  cycles in all.
eight-byte pass   After an op 9 the pipeline holds in the stall with the named flush at the packer, and the
                  stripe's last word then arrives as expected (see below). A run fails when an op 9 of its
                  stimulus did not drive its pass.
================  ==========================================================================================

Resets in traffic
^^^^^^^^^^^^^^^^^

Pixels keep flowing into a core reset. An op 4 does not end the offer of the pixel before it, and
``core_rst_n`` falls at a random point of a ``core_clk`` cycle, so that a pixel can transfer just before the
reset acts. From then on pixels are offered without gaps, so that one meets the first cycle after the release.
A word taken while ``core_rst_n`` is low is discarded without a check, because the ports can show the state from
before the reset until it acts. The interface specification (Resets) counts such a word as lost.

Store clears
^^^^^^^^^^^^

A clear is seen at the ports only as ``s_axis_tready`` held low, and a clear at the wrong image leaves every
stream unchanged, so the testbench times the clears. A run of at least 1,728 cycles with ``s_axis_tready`` low
counts as a clear. The cycles between two pixel transfers form a window. The window after every core reset and
the window before every 255th image since it must hold a clear, and no other window may hold one. Output
back-pressure, a disabled or invalid configuration and an APB reset also keep ``s_axis_tready`` low, so a window
that meets one of them is checked only for the clear it must hold. In any other window the clear must be the
only such run and may last at most 64 cycles longer than 1,728.

All twelve runs pass, and these clears were seen:

============================  ==============================================  ==========
run                           clear                                           cycles low
============================  ==============================================  ==========
every run without scan mode   after the first reset                           1,750
``core_reset``                after each of the two core resets               1,750
``tagwrap``                   before image 255                                1,756
``core_reset +scan_mode``     after the first reset and the two core resets   1,747
============================  ==============================================  ==========

The clear after the first reset is only checked for its presence, because the configuration is not yet
enabled.

Eight-byte pass
^^^^^^^^^^^^^^^

The packer's FIFO and advance test are sized for its largest pass, a flush of five bytes joined to three bytes
that wait from the stripe's last pixel. That pass writes two words, and ``advance`` must already have kept four
words free, two for the pass in flight and two for this one. Image 8 of ``stripes`` drives that pass with the
FIFO at the limit of the advance test.

The bench cannot see the FIFO, so it judges the hold at the pixel port. Op 9 holds ``m_axis_tready`` low from the
start of image 8, and image 9 follows at once. A flush enters the pipeline in its stripe's slot of the round
after the image's last pixel and reaches the packer in cycle 21. When the pipeline holds with the flush of stripe
``s`` at the packer, the engine has therefore taken exactly ``s + 15`` pixels of the next image. The bench counts
them, takes a pixel that waits more than six cycles in the stall as the hold, and checks the stripe's last word
bit for bit like every other word. The run prints::

   eight-byte pass driven: stripe 1 of image 8, 3 bytes waiting and 5 new, held at the packer in core cycles
   15989 to 16093 with m_axis_tready low from cycle 15774, taken in core cycle 16102, last word out in core
   cycle 16130

The FIFO fill comes from the case generator, which replays the specification's advance rule over the words of
every pass (``packer_hold`` in ``model/make_cases.py``). The output register takes the first word of image 8,
and its pixels leave 13 words in the FIFO, the last written by stripe 5's last pixel while the FIFO held 12. The
flush of stripe 0 is still taken, because the advance test saw 12 words one cycle earlier, and fills the FIFO to
15. The flush of stripe 1 then waits at the packer until the stall ends and the FIFO has drained to 12 words. An
advance test one word short takes the flush of stripe 1 at once and overflows the FIFO.

Stripe 1's flush emits five bytes only because its last pixel leaves the held byte at 0xFE and seven pending bits
with a carry, and the top byte of the low window at 0xFF. That pixel must not cut a byte, because a cut clears
the carry. The fifth byte is 0x80 rather than 0 only when the pixel's lowest code bit is 1, which needs a symbol
interval of at least half the range, so the stripe first codes 29 errors of magnitude bucket 8 until that symbol
holds over half of its CDF. The generator searches for such a stripe with a fixed seed (``five_byte_flush``), and
then for quiet contents of the other stripes that give the FIFO fill above.

Cases
-----

The eleven cases make the twelve bench runs, because ``core_reset`` runs a second time with ``+scan_mode``. A dot
in the table marks a run without plusargs. The cases are sized so that all twelve runs take less than 40 s in the
simulator. The cycle counts are the engine's own pixel cycles (six cycles for each column of the widest stripe, for
each line) without stalls, input gaps, clears and APB waits.

==========  =========================================  ======  ======  ======  ======  ======
case        plusargs                                   images  pixels  coded   words   cycles
==========  =========================================  ======  ======  ======  ======  ======
workload    ``+workload``                              4       38,400  38,400  5,729   38,424
wide        .                                          1       12,288  12,288  3,614   12,300
stripes     ``+ready_pct=60 +seed=3``                  10      4,254   4,254   1,974   12,492
binary      .                                          2       4,320   4,320   46      9,228
noise       .                                          2       4,608   4,608   1,998   4,812
core_reset  . and ``+scan_mode``                       5       1,960   1,487   239     2,238
apb_reset   .                                          3       1,872   1,872   487     2,430
errors      .                                          12      321     318     163     834
tagwrap     .                                          300     3,000   3,000   822     12,600
stall       ``+valid_pct=70 +ready_pct=50 +seed=10``   3       2,916   2,916   953     3,042
holds       ``+ready_pct=15 +ready_burst=64 +seed=5``  52      6,392   6,392   2,389   11,940
==========  =========================================  ======  ======  ======  ======  ======

workload
   Four 8-bit images of 240 by 40 pixels in six stripes of 40 columns (a gradient, a textured picture, blocks with
   sharp edges and noise), configured once, with the output always ready. The run measures the sustained rate,
   which must reach 0.999 pixels per cycle. With three image boundaries of six cycles each the ideal is 0.99953.

wide
   One 12-bit image 4,096 pixels wide and three lines high in stripes of 683, 683, 683, 683, 682 and 682 columns.
   It uses every global column of the line buffer and the line-buffer banking with unequal stripes.

stripes
   Eight back-to-back images with 3, 3, 5, 1, 4, 2, 3 and 2 stripes, odd and even widths (a stripe of width 1
   among them), 8, 12 and 16 bits, and heights from 1 to 1,300. The first two images share one configuration.
   The configuration of the next image is written in the middle of four images, so that the new image follows
   without a gap while the old one drains, and after the end of two others. Pixels of 8 and 12 bits carry random
   bits above ``B``, which the engine must ignore. One image pauses for 50 cycles in its middle. The last image
   has two stripes of width 1 and 1,300 lines stepping by +1,100 and -1,100 modulo 2^16, which drives the bias
   correction to both limits (1,023 and -1,024). Three images are crafted by the model, two for the most code
   bits per pixel and one for carries and 0xFF runs. When these eight images have drained, image 8 (six stripes
   of 8 columns and 4 lines, 16 bits) drives the packer's pass of eight bytes under an output stall (op 9), and
   image 9, a gradient of the same configuration, follows without a gap.

binary
   A two-valued 8-bit text image and a flat image in three stripes. Every pixel is in binary mode. Escapes occur
   where a glyph starts in a flat neighbourhood, and the ternary symbol 1 where both values meet.

noise
   A 16-bit noise image and a model-crafted 16-bit image in six stripes. The noise image uses the magnitude
   symbols up to 15 with 16 raw bits. The crafted image chooses each pixel from the coder's state, in four
   stripes to fill the pending bits with ones and to make carries, and in two stripes to keep the ternary escape
   improbable and then code it with 16 raw bits, which gives passes of four bytes.

core_reset
   An image with one wrong end-of-line marker, then an image cut by a core reset of 20 cycles after 170 of its 456
   pixels while the DMA keeps sending the rest, which the engine drops silently after its clear. The next image
   has the first four stripes of the first image, so that any context left from before the reset would change its
   bytes. The reads check that ``ERRORS`` keeps ``LINE``, that ``IMAGES`` counts from the reset, and that
   ``BYTES4`` and ``BYTES5`` are 0. A 16-bit noise image, whose pixels send several bytes each, is then cut by a
   second core reset of 12 cycles after 101 of its 288 pixels. The first image follows once more, and the same
   registers are read again. Of the five images, the two that the resets cut send no checked words. The second
   run holds ``scan_mode`` high, so that both reset pins act without their synchronizers.

apb_reset
   An APB reset of 10 cycles in the middle of the second image while pixels flow, followed by a read of ``CTRL``
   that meets or follows the end of the reset. The core finishes the image. The reads then show the registers'
   reset values, ``ERRORS`` at 0 and ``IMAGES`` at 2. The configuration is written again and a third image
   completes.

errors
   A configuration whose ``STRIPES`` write carries set bits above the field. The first image has a marker set on a
   pixel that is not the last of its line and a marker missing on one that is (``LINE``). The second image is
   closed after 27 pixels by the start-of-image marker of the third (``SHORT``), in slot 0 and after every stripe
   coded at least one pixel. Three pixels without a marker then arrive after a complete image (``DROP``), and a
   fourth image with two stripes follows. The reads check each error bit, its clearing by a write of 1, ``STATUS``,
   ``IMAGES``, ``BYTESn`` (``BYTES2`` keeps the third image's count), a write to a read-only register, an unmapped
   address and a misaligned one. Eight images of six stripes one pixel wide and two lines high follow. Each carries
   a burst of 4 or 8 ``LINE`` events in consecutive cycles, and ``ERRORS`` is read and cleared after each, so that
   every burst meets a clear ``LINE`` bit. Last, with no pixel offered, ``STATUS.VALID`` is read at the limits of
   the configuration: a line of 4,096 columns and one of 4,097, a zero width in each stripe, zero widths beyond the
   stripe count, stripe counts of 0 and 7, depths of 7 and 17, and a height of 0.

tagwrap
   300 images of two stripes (widths 2 and 3) and two lines, so that the tag wraps and a clear runs before image
   255. Images 0 to 19 are noise, images 128 to 131 repeat images 0 to 3, images 255 to 274 repeat images 0 to 19,
   and images 275 to 299 are crafted for the flush corners. The others are flat. A context written by image 0
   (tag 1) would be read by image 255 (tag 1 again) if the clear were missing, and by image 128 (tag 129) if only
   seven tag bits were compared.

stall
   Three 12-bit images in six unequal stripes with input gaps and output back-pressure. Pixels carry random bits
   above ``B``.

holds
   52 images under heavy output back-pressure, so that the pipeline holds often and for long stretches. The first
   six are 16-bit images in six stripes, with noise in the even stripes and text in the odd ones. Each is closed
   early by the next image's start-of-image marker, after 97, 3, 215, 44, 232 and 130 pixels, so that the marker
   arrives in each of the slots 1 to 5. Eight images follow, six of them with stripes of width 1 in every
   position, at depths of 8, 12 and 16 that change from image to image. Six images of depths 9, 10, 11, 13, 14
   and 15 with clipped bright and dark areas come next. The next configuration is written in the middle of each
   of these fourteen images, except the last. Last come 32 small 16-bit images of five stripes and two lines back
   to back, so that holds meet the flush rounds. Pixels of the images below 16 bits carry random bits above ``B``.

Coverage of the coder
^^^^^^^^^^^^^^^^^^^^^

Every case except ``binary`` hits all seven GAP branches and all eight energy levels, and every case except
``binary`` and ``tagwrap`` uses the magnitude symbols 0 to 8. Symbols 13 to 15 occur in ``stripes``, ``noise``,
``core_reset`` and ``holds``. The bias halving (``N`` at 64) occurs in seven cases and the bias limits in
``stripes``. The coder corners, counted by the model:

================================  ========  ====  =======  ======  =====  =======  =====  =====
event                             workload  wide  stripes  binary  noise  tagwrap  stall  holds
================================  ========  ====  =======  ======  =====  =======  =====  =====
carry into the held byte          2,897     701   151      24      631    150      261    501
carry that makes the held 0xFF    9         2     9        0       17     75       0      0
cut of 7 bits after 0xFF          79        48    182      1       632    50       6      66
carry after 0xFF                  9         3     43       0       25     0        0      2
pixel pass of four bytes          0         0     0        0       2      0        0      0
flush with a final cut of 7 bits  0         0     1        0       3      17       0      0
flush of four bytes               17        3     30       6       10     136      17     232
flush of five bytes               0         0     1        0       0      0        0      0
================================  ========  ====  =======  ======  =====  =======  =====  =====

Round trip
----------

``make model-test`` runs two checks, two at a time, and reports each as it finishes.

The test images are a gradient, noise and blocks with edges at 8, 12 and 16 bits, the text image, two flat images
and six crafted images (8 and 16 bits, each for carries and 0xFF runs, for four-byte passes and for the most code
bits), 48 by 14 pixels each. Each is coded as one stripe, as three unequal stripes and as six stripes, and every
stripe is decoded and compared with the image, 54 round trips in all.

For each case the model runs ``stim.hex`` again and its words must equal the committed ``expect.hex``, every read
expectation in ``stim.hex`` must agree with the model, and every stream of ``expect.hex`` is decoded and compared
with the pixels that the stimulus codes. The streams are taken from the words as the testbench sees them, so the
check also covers ``tkeep`` and ``tlast``.

The decoder shares the modeling functions with the encoder and has its own bit reader and range decoder. To
show that the check can fail, a copy of the decoder in ``build/model`` was changed in one line so that every
byte advances the bit offset by 8, also after 0xFF, and run in place of the real one:

.. code-block:: text

   sed 's/position += 7 if byte == 0xFF else 8/position += 8/' model/lic_decoder.py \
       > build/model/wrong_decoder.py
   python3 model/round_trip.py --decoder build/model/wrong_decoder.py

It gave ``16 passed, 49 failed`` and exit status 1. Every case failed. The 16 that passed are test images whose
streams have no 0xFF byte before their last byte, where the offset rule makes no difference. With the real
decoder the same run gives ``65 passed, 0 failed``.

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic, and counts
a mutant as caught when one of the twelve runs fails or hangs. It requires 26 of 30 and 14 of 20. Two draws were
run:

====  ===========  =============
seed  all modules  control logic
====  ===========  =============
1     27 of 30     19 of 20
2     28 of 30     20 of 20
====  ===========  =============

No test that keeps to the specifications can catch the six survivors. The runs were made before one front stage
was removed, so ``s11_depth`` and ``fc_s09_depth`` are now ``s10_depth`` and ``fc_s08_depth``:

====  ==========================================  ===============================================================
seed  mutant                                      reason
====  ==========================================  ===============================================================
1     clock gate of the status holding register   The snapshot only becomes fresher, within the 16 ``apb_clk``
      held open (``scan_en`` at 1 on              cycles that the interface specification allows (Status).
      ``u_status_hold_gate``)
2     enable of the configuration copy gate       The copy only becomes fresher, within the 16 ``apb_clk``
      inverted (``u_config_gate``)                cycles that the interface specification allows
                                                  (Configuration).
1     gating of ``snap_events`` inverted          It shows only when a write of 1 to ``ERRORS`` meets a one- or
                                                  two-cycle window after a snapshot, which the interface
                                                  specification leaves open.
1     ``s11_depth`` of the CDF unit loads         During a hold it takes the depth of the next token. That token
      during holds                                always belongs to the same image, because a flush round
                                                  separates images, and flush and bubble tokens do not use the
                                                  depth.
1     ``fc_s09_depth`` of the context unit loads  The same as for ``s11_depth``. This is the survivor in control
      during holds                                logic.
2     one bit of ``snap_counts`` inverted at its  The copy in ``seen_counts`` takes the inverted bit too, so the
      output                                      comparison behind ``snap_events`` is unchanged once two
                                                  snapshots have been taken since the APB reset, which
                                                  ``snap_events`` requires.
====  ==========================================  ===============================================================

Planted faults
--------------

The sign-off configuration plants two faults of the packer in a copy of the design, each a patch in
``tests/faults``, and the bench must fail on each. ``signoff run signoff/lic_engine.toml --only faults`` caught
both:

==========================  ==============================================  ==========================================
patch                       fault                                           caught by
==========================  ==============================================  ==========================================
``advance_one_word_short``  ``advance`` set while three FIFO words are      ``stripes``: the pipeline held after 17
                            free                                            pixels of image 9, not 16, and the FIFO
                                                                            overflowed. ``holds`` also fails.
``eighth_byte_lost``        the packer joins only seven bytes of a pass     ``stripes`` alone: the last word of stripe
                                                                            1 of image 8 reads 0x0001ff31, not
                                                                            0x8001ff31
==========================  ==============================================  ==========================================

``holds`` also catches the first fault on its own, in the flush round of its third image, which is closed
early. No run but ``stripes`` catches the second.

The bench's check of op 9 and the model's check of the stalled pass were each seen to fail on a bad input. A
copy of ``stripes`` whose op 9 entry ``9000000805310140`` was changed to ``9000000805310064``, a stall of 100
cycles that ends before image 9 starts, failed its run with ``the output stall ended before image 9 started``
and ``0 of 1 output stalls drove their pass of eight bytes``. A copy that names 4 new bytes
(``9000000804310140``) stopped ``python3 model/lic_model.py --check`` with ``image 8 stripe 1: the stalled pass
has 3 bytes waiting and 5 new, the stimulus gives 3 and 4`` and exit status 1. Both planted faults also end
their run with ``0 of 1 output stalls drove their pass of eight bytes``.

Limits
------

A pixel pass of five bytes cannot occur, although the specification allows it. Five cuts need at least 37 pending
bits, because a cut of 7 bits is followed by one of 8 unless it carried. A pixel adds at most 28 bits (a middle
magnitude symbol whose interval has shrunk to one count, with 13 raw bits) or 25 (symbol 15 or the escape, whose
interval never falls below 64 counts, with 16 raw bits) to at most 7 pending bits. A flush of five bytes occurs
only after a pixel that leaves ``Bh`` at 0xFE, seven pending bits and a carry, and only image 8 of ``stripes``
reaches it. That one flush is the bench's only pass of eight bytes, and the bench sees the FIFO around it only
through the point at which the pipeline held. The other side of the advance test, a pass taken when the FIFO
held 12 words one cycle earlier, is met there too, by the flush of stripe 0 and by the held flush when the stall
ends.

The pipeline is held only when the words come faster than the sink takes them. The table gives the highest and
the mean output rate of the cases' images in words per pixel cycle. With ``+ready_pct=60`` in ``stripes`` and
``+ready_pct=50`` in ``stall`` the rate stays below what the sink takes on average, so the output holds the
pipeline only during runs of cycles without ``m_axis_tready``. In ``stall`` the input gaps lower the rate
further, because a pixel that misses its stripe's slot waits six cycles.

==========  =======  ====
case        highest  mean
==========  =======  ====
stripes     0.46     0.17
noise       0.50     0.42
stall       0.38     0.31
==========  =======  ====

The figures for ``stripes`` cover its images 0 to 7. Image 8 runs under its own output stall (op 9), and image 9
sends 91 words in 192 pixel cycles (0.47), by the model's words in ``expect.hex``.

Long holds come from ``holds``. With ``+ready_pct=15`` and bursts of up to 64 cycles the sink takes far fewer
words than the images send, and in its run a word waited for ``m_axis_tready`` in 23,938 of the 30,270 cycles.

The project's own equivalence job (``make equivalence``) proves the synthesized netlist and the placed netlist, whose
chains are stitched, against the RTL. On the routed netlist it gives no answer, because the registers cloned after
placement have no partner in the RTL, so the routed netlist rests on the sign-off command's ``equiv`` and ``rtl``
checks, which passed in ``signoff_1``.

In release 1.0 no run drives an error event into a window of the interface specification around a reset, where
either value of its bit is allowed, so its runs check only outcomes that the specification makes exact. Release
1.1's error window run sweeps those windows (section Release 1.1).

Own checks
----------

Seven short checks cover the targets that the sign-off command does not measure. ``make own-checks`` runs them in
``build/checks`` and closes with ``N passed, N failed``, and ``make check-NAME`` runs one of them. They check the
placed layout and its chain file (``build/layout/lic_engine_placed.def``, ``scan_chains.txt``) unless you set
``CHECK_LAYOUT=routed``, which takes the routed layout and the chain file written after register cloning. The
views check always reads the hand-off views in ``build/handoff`` and the routed layout. The
simulator's command lines come from the tools' make include (``sim_four_state``, ``sim_zero_start`` and
``sim_gates``), and a check whose tool hook or input is missing fails.

=============  ============================================================================================
check          what it measures and the target
=============  ============================================================================================
latency        cycles from a pixel's acceptance on ``s_axis`` to the range coder's interval registers of
               cycle 17 (``s17_range``, ``s17_window``, ``s17_chunk``), at most 19 and the same for
               every pixel, reported by pixel kind and mode
stage-balance  worst path into the registers of each stage ``sNN`` at the slow corner, at least 80% of the
               slowest stage's
fanout         sinks of every ``advance_q`` copy, the slot counter and the stripe registers that select the
               packer's per-stripe banks, at most 32
vt             SLVT cells among the logic cells of the synthesized netlist and of the layout, at most 32%
xprop          control outputs from an unknown start, through reset and a whole case, never unknown
scan-shift     a random pattern shifted through all eight chains of the layout's netlist, arriving at
               ``scan_out`` after exactly the chain's length and in the chain's polarity
views          the hand-off views as a parent reads them: the abstract's L outline, free notch, pins, pin
               access, obstructions and supply pins, every port and the port budgets in both timing views,
               the scan chain definition against the netlist, and the netlist's link
=============  ============================================================================================

Latency
^^^^^^^

``scripts/engine_harness.sv`` replays a case's stimulus without checking words and reaches into the design. It
stamps each pixel in the cycle of its transfer and notes the pixel's kinds from the ingest's line and column
counters when the ingest codes it. A pixel that closes an image early is coded only at its release, and keeps the
stamp of its transfer. The harness times the pixel when the range
coder's ``advance_q`` loads ``s17_*`` from a live token of cycle 16 that is not a flush, pairs the two in order,
and takes the pixel's mode from the CDF store's ``s12_binary`` and the image's bit depth. Latency is counted in
core cycles and in cycles that advance the pipeline (``u_ingest.advance_q``), and the check judges the second.
With the output always ready both counts must agree. Registers start at 0, because the check times pixels and
does not judge unknown states.

The harness takes APB writes, pixels, waits for images, APB reads, which it makes without comparing, and idle
cycles, so it runs every case without resets or dropped pixels. ``+scan_mode`` holds ``scan_mode`` high with
``scan_en`` low. The runs:

==============================================  =================================================================
run                                             what it adds
==============================================  =================================================================
``workload``                                    8-bit images, the output always ready
``binary``                                      every pixel in binary mode
``noise +ready_pct=30 +seed=2``                 16-bit images, the pipeline held in about a fifth of its cycles
``wide``                                        12-bit, 4,096 columns in six unequal stripes
``stripes +ready_pct=60 +seed=3``               8, 12 and 16 bits, stripes one column wide, images back to back
``stall +valid_pct=70 +ready_pct=50 +seed=10``  input gaps and back-pressure
``holds +ready_pct=15 +seed=5``                 early closes in every slot, and long holds
``early_close``                                 one-stripe images closed after one pixel by the next image's
                                                marker in the next slot 0, the output always ready
``tagwrap``                                     a store clear between images
``stripes +scan_mode``                          ``scan_mode`` high
==============================================  =================================================================

The ``early_close`` case is written into the checks folder by ``scripts/latency_cases.py`` with the release's
own model, since the bench cases hold none like it. At the end of a run the harness prints the pixel count and the
latency range for each kind and mode that it saw, then the range of the held pixels and of the others, and names
each miss. A pixel counts under each of its kinds:

=================  ==========================================================================================
kind               pixels
=================  ==========================================================================================
``stream-start``   line 0, column 0 of a stripe, where the coder starts from its initial state
``first-line``     line 0
``second-line``    line 1
``first-column``   column 0, which the line buffer keeps in registers
``second-column``  column 1
``last-column``    the last column of the stripe, which reads no line-buffer column
``released``       a pixel that closed an image early, held and released as the next image's first pixel
``regular``        none of the above
=================  ==========================================================================================

The modes are ``8-bit``, ``9-to-15-bit`` and ``16-bit`` for continuous-tone pixels by the image's bit depth, and
``binary``. The first line, with each stream's first pixel and every released pixel, is always in binary mode,
because its neighbours hold at most the two values ``W`` and ``WW``.

Every release misses the target in its held pixels. A held pixel waits for the closed image's flush round, for
the clear before the 256th image when that runs first, and in releases 1.3 to 1.6 for a usable configuration,
before it is coded. Its interval update so comes 24 to 29 cycles after its acceptance, 1,770 to 1,775 cycles when
the clear runs first, and in releases 1.3 to 1.6 later by the wait for a usable configuration, against 17 for
every other pixel (block specification, Image sequencing and recovery). The runs above measure the held pixels at
24 to 29 cycles in releases 1.0 to 1.2 and at 24 to 515 cycles in releases 1.3 to 1.6 (release run
``signoff_19``). None of them holds a pixel across the clear: the ``tagwrap`` run clears between images that end
normally, so the figure of 1,770 to 1,775 is derived from the timing of the flush round and the clear and is not
measured by a run of the project. ``scripts/latency_verdict.py`` judges the runs. It fails on a run that
crashed or printed no verdict, on any miss of the other pixels, and on a miss of the held pixels that
``signoff/pending`` does not list under ``latency-held-pixel``. A listed miss passes the check as a listed miss,
which ``make own-checks`` counts apart from the passes, and a listed row under which nothing misses fails.

Stage balance
^^^^^^^^^^^^^

``scripts/stage_balance.tcl`` reads the layout with the slow Liberty files and the functional constraints. It
estimates the parasitics of a placed layout and extracts those of a routed one. The extraction is written to
``build/checks/stage-balance.spef`` and read back, because the timer does not see an extraction before that.
Clocks are ideal, so each figure is the data path from the launching edge to a register input, clock-to-output
included. Registers are grouped by the ``sNN_`` in their names. The layout reading and the grouping are in
``scripts/stage_timing.tcl``, which the stage report shares. Three stages are printed but not judged:

=====  ==========================================================================
stage  reason
=====  ==========================================================================
s00    port stage, which takes the pixel pins 355 ps after the edge
s02    line-buffer read data of cycle 1
s10    bias and CDF read data of cycle 9
=====  ==========================================================================

Before the SPEF was read back, the routed figures held no wire parasitics, although the log said that they were
extracted, so the routed stage-balance figures of the run records up to ``signoff_4`` are without wires. The run
record of the stage balance (section Wire parasitics) gives that layout's figures both ways. With the wires it
still passes, the lightest judged stage at 0.90 of the slowest.

Fanout
^^^^^^

``scripts/fanout.tcl`` counts the sinks on each output of the registers that match these patterns, cloned copies
included:

=============================  ========================================================
pattern                        registers
=============================  ========================================================
``*.advance_q*``               the registered ``advance`` of every unit and its copies
``u_ingest.slot_q*``           the slot counter
``u_range_coder.s16_stripe*``  reads the stripe's emission state
``u_range_coder.s19_stripe*``  writes the stripe's emission state
``u_range_coder.s20_stripe*``  selects the packer's waiting bytes and byte count of the stripe
=============================  ========================================================

A pattern that matches no register fails the check.

Vt, unknown states and scan shift
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``scripts/vt_share.tcl`` counts kit cells by their flavour suffix (``_R``, ``_L``, ``_SL``). Taps, fillers,
decaps and macros are left out.

The unknown-state run starts every register and memory word unknown, with the macro models of ``tb/models``,
which read unknown after an edge without a read. Both resets are low for 16 ``apb_clk`` cycles, and the outputs
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tkeep``, ``m_axis_tid``, ``apb_pready`` and
``apb_pslverr`` are judged at every falling edge of their clock from the eighth edge of the reset on. The run
replays ``stall`` with input gaps and back-pressure and reads four registers, one unmapped, every 97
``apb_clk`` cycles. The design's assertions are left out of this run, because they are judged by the testbench.

The scan shift runs the layout's netlist, written from the DEF without taps and fillers, with the kit's cell
models. The kit models only its RVT cells, so the LVT and SLVT models are renamed copies in ``build/checks``.
``scan_mode`` and ``scan_en`` are 1, both clocks run at 10 ns, and the resets stay released. Each chain's length
comes from the chain file. A random pattern of the longest chain's length plus 256 bits goes into every chain,
and every bit that has passed a chain is compared at ``scan_out``, inverted when the chain's length is odd.

Latency and stage-balance report
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make stage-report`` writes ``build/checks/stage_report.txt``, the latency and stage-balance report of the
hand-off. It is a report, not one of the seven own checks. It runs the latency check, then
``scripts/stage_report.tcl`` in the layout tool on the routed layout ``build/layout/lic_engine.final.def``
(``REPORT_DEF``, whatever ``CHECK_LAYOUT`` says), and ``scripts/stage_report.py`` joins the two parts. The report
holds no date, host or folder, so two runs on one layout give the same bytes. Its first line is its title. It has
three sections.

The first gives each latency run, and the pixels and latency of each kind in each mode over all runs. Every kind
must occur in every mode, except the stream start, the first line and the released pixels, which must occur in
binary mode and nowhere else. Both settings of ``scan_mode`` must be run.

The second gives the stage table as the stage-balance check judges it, then the stages that the check sets aside,
each against its budget from the block specification (section Budgets):

=====================  ===================================================  ================================
stages                 timed                                                budget
=====================  ===================================================  ================================
after a macro read     worst path from each store's macros, less the        520 ps
                       arrival at the macro's output (the read)
into a macro input     worst path to each store's macro inputs, less the    600 ps
                       launching register's clock-to-output
ports                  worst path from each group of inputs, or to each     the period less the interface
                       group of outputs, inside the block                   specification's outside delay,
                                                                            the uncertainty and, at a
                                                                            register, its setup
=====================  ===================================================  ================================

The third gives the six-cycle loops of the block specification (section Pipeline). ``scripts/stage_report.tcl``
names their registers in one table, by the cycle that loads them and with the registers that launch each step:

========  ========  ==============================================================================================
loop      cycles    registers loaded
========  ========  ==============================================================================================
bias      9 to 14   the bias macros' read address (9), ``s10_*`` state and error (10), ``s11_word`` and
                    ``s11_last_error`` (11), the write-back and ``s12_last_error`` (12), the next pixel's
                    ``s07_activity`` (13), its ``s08_bias_address`` and ``fc_s08_energy`` (14)
CDF       9 to 14   the register files' read address (9), ``s10_cum`` (10), ``s11_cum`` (11), the adaptation with
                    the pixel's symbol into ``s12_cum`` (12), the write-back (13), the next pixel's
                    ``fc_s08_energy`` (14)
range     13 to 18  the products ``s13_*`` (13), the offsets ``s14_*`` (14), ``s15_range1``, ``s15_zeros`` and
                    ``s15_low_sum`` (15), ``s16_range`` and the raw-bit products (16), ``s17_range`` and
                    ``s17_window`` (17), ``s18_range`` and ``s18_window`` (18)
emission  17 to 22  the stripe's bank into ``s17_*`` (17), ``s18_pending`` (18), ``s19_pending`` (19), the bank
                    (20). The state waits in the bank in cycles 21 and 22.
========  ========  ==============================================================================================

A step's worst path runs from its launching registers to the data inputs of its loaded registers, scan pins left
out. The loop's slack is the sum of its six steps' slacks, that is six periods less the steps' arrivals, setups
and uncertainty, and a cycle in which the state waits adds a whole period. The clocks are ideal. Around a loop
the skews of its steps largely cancel, so the sum needs little correction for them. The report also sets the sum
of the steps' logic (arrivals less clock-to-output or read) against the loop budget of 3.9 ns.

The first section ends with the latency of the pixels that no early close held and, when they miss the limit,
of the held pixels. The target fails, and leaves no report, when a latency run fails other than in its held
pixels, a kind or mode is missing, the latency of the pixels that no early close held is not the same for every
pixel or passes 19 cycles, the layout has no routing, a macro belongs to no store, a store,
port group or loop register matches nothing, or a step, store or port group has no constrained path. Note these
limits:

* The budgets are compared at ideal clocks. The specification's budgets already allow about 30 ps of skew.
* Paths at the macros rest on the macros' typical-only timing views, derated by 10%, so they are estimates.
* A loop step is timed only from its launching registers. A path that enters the loop's registers from elsewhere,
  such as the gradient into ``s07_activity``, shows in the stage table and not in the loop.
* Into a macro input, the worst path of both CDF stores starts at the ingest's state register, which selects the
  store clear's write data.
* The latency runs take only cases without resets, so no pixel that meets a reset is timed.

Hand-off views
^^^^^^^^^^^^^^

``scripts/check_views.py`` reads the views in ``build/handoff``, or in the folder that ``VIEWS_DIR`` names, and
prints one line for each item with its figure. ``scripts/check_views_link.tcl`` links the netlist in the layout
tool against the kit's cell LEF and Liberty files and the macros' views, and then reads the abstract and both
timing views. A missing view fails the check, so you must run ``make handoff`` first. The outline (``DIE_AREA``),
the pin layers and the top signal layer come from the layout settings, and the supply straps from the routed DEF.

============  ===============================================================================================
item          passes when
============  ===============================================================================================
outline       the abstract's size is the bounding box of ``DIE_AREA``, an L with its notch in the northeast
notch         no pin or obstruction lies in the notch or outside the die
pins          every port of the netlist is a pin with its direction, the pixel pins on the west edge on
              ``IO_PLACER_H``, the stream pins on the notch's west edge (``IO_PLACER_H``) and south edge
              (``IO_PLACER_V``), using both, and the APB, clock, reset and scan pins on the south edge on
              ``IO_PLACER_V``
access        no obstruction on a notch pin's layer lies between the pin and the notch edge that it faces
obstruction   the obstructions of every signal layer up to ``MAX_ROUTING_LAYER`` cover the L, open only
              beside the notch pins, and no layer above it has one
supply        the ``VDD`` and ``VSS`` pins are exactly the routed layout's straps above the signal layers
ports         each timing view has every port of the netlist with its direction
budgets       each timing view leaves the parent at least the outside time of the interface specification
              (pixel 355 ps, stream 315 ps, APB 2.5 ns) at every budgeted port, against the right clock
scan          the definition has the eight chains of the block specification, the shift, capture and
              functional levels, a 10 ns shift period, and every scan flop once, and each chain's order,
              parity and clock equal a new trace of the netlist
============  ===============================================================================================

A timing view gives each input a setup arc and each output a clock-to-output arc, both counted from the clock
edge at the block's clock pin and both including the routed clock tree, whose latency the view gives as an early
and a late clock tree path. The interface specification counts each port's outside time from the mean clock
arrival at the block's registers, which lies between the two tree paths. The check therefore reads:

========  =========================================================================================
port      outside time
========  =========================================================================================
input     period less the largest setup arc less the late clock tree path
output    period plus the early clock tree path less the largest clock-to-output arc at 4 fF
========  =========================================================================================

The arcs are read at clock and data transitions up to 80 ps, and the tree paths at the rising clock edge. The
reading is pessimistic by up to the spread of the tree paths (48.6 ps for ``core_clk`` at the slow corner). The
setup arcs include the block's setup uncertainty and derates. An input without an arc (``apb_pwdata[31:16]``,
which no register reads) leaves the parent its whole period. A view whose clock tree paths are 0 fails, because
it leaves out the routed tree. In ``signoff_5`` (commit ``228dfa5``), ``make check-views`` passed all
eleven items and the link:

====================  ==========  ==========
least outside time    slow view   fast view
====================  ==========  ==========
pixel (355 ps)        454.9 ps    641.7 ps
stream (315 ps)       414.4 ps    632.5 ps
APB (2,500 ps)        4,036.2 ps  4,524.7 ps
====================  ==========  ==========

Seen to fail
^^^^^^^^^^^^

Each check, and the stage report, was run once on a bad input, and each failed with a non-zero exit:

=============  ================================================================  ===================================
check          bad input                                                         result
=============  ================================================================  ===================================
latency        a copy of the RTL in which the range coder's ``advance_q`` drops  18 to 43 cycles, 20 pixels never
               for one cycle after a first pixel reaches cycle 16                reach cycle 17
latency        release 1.6's latency runs, judged with a ``signoff/pending``     the held pixels miss the target
               that lists no ``latency-held-pixel``                              and the row is missing
latency        release 1.6's latency log with one run's other pixels set to      pixels not held take 17 to 20
               17 to 20 cycles                                                   advancing cycles
stage-balance  the placed layout of commit ``079777d``                           ``s20`` and ``s22`` below 80% of
                                                                                 ``s14``
fanout         the floorplan DEF, before placement buffers the nets              51 sinks on ``u_binary.advance_q``,
                                                                                 4 registers over 32
vt             the synthesized netlist with every RVT cell renamed to SLVT       85.7% SLVT
xprop          the RTL before commit ``b83478e``                                 ``m_axis_tvalid`` unknown from
                                                                                 99.5 ns on
scan-shift     the chain file without the last flop of chain 3                   147 of 259 bits wrong on chain 3
stage-report   a copy of ``scripts/stage_report.tcl`` whose loop table names     no register matches
               ``u_bias.s11_bias_word*`` in place of ``u_bias.s11_word*``        ``u_bias.s11_bias_word*``
stage-report   ``REPORT_DEF=build/layout/lic_engine_placed.def``                 the layout has no routing
stage-report   ``LATENCY_RUNS`` of ``workload``, ``binary``, ``noise`` and       no run drives a released pixel
               ``stripes +scan_mode`` only                                       in binary mode
views          a copy of the views with four faults, made as shown below         pins, slow budgets and scan fail,
                                                                                 and the netlist does not link
views          the views that ``make handoff`` wrote at commit ``1be2887``       access, obstruction, supply and
                                                                                 both budgets fail
=============  ================================================================  ===================================

No report was left by the three failed runs of the stage report. Its copy was made with::

   mkdir -p build/checks/bad
   cp scripts/stage_timing.tcl build/checks/bad/
   sed 's/u_bias.s11_word\* u_bias.s11_last_error\*}$/u_bias.s11_bias_word* u_bias.s11_last_error*}/' \
       scripts/stage_report.tcl > build/checks/bad/stage_report.tcl
   make stage-report REPORT_SCRIPT=build/checks/bad/stage_report.tcl

The latency copy was made with::

   sed 's/advance_q <= advance_next;/advance_q <= advance_next \& ~(advance_q \& s15_live \& s15_first);/' \
       rtl/lic_range_coder.sv

and run with ``CHECK_RTL_DIR`` pointing to the copy. The unknown ``m_axis_tvalid`` comes from the packer. A
bubble token leaves reset with an unknown stripe, so the waiting count that it selects is unknown, and so are
the pass's word count and the FIFO fill. With the word count forced to 0 for a pass without bytes, in a copy of
the RTL, the same run passes with all 953 words.

The faulty views were copies in ``build/views_bad`` of the views in ``build/handoff``, the others linked. One pin
was moved to the south edge, the setup arc of ``s_axis_tvalid`` was raised by 300 ps, one flop's parity was
flipped, and one cell was given a name that the kit lacks::

   sed '/PIN s_axis_tdata\[3\]$/,/END s_axis_tdata\[3\]/s/RECT .*;/RECT  40.008 0 40.032 0.25 ;/' \
       build/handoff/lic_engine.lef > build/views_bad/lic_engine.lef
   perl -0pe 's/(pin\("s_axis_tvalid"\).*?setup_rising;.*?values\()([^;]*)/my ($head, $table) = ($1, $2);
       $head . ($table =~ s{-?\d+(?:\.\d+)?}{$& + 300}ger)/se' \
       build/handoff/lic_engine_slow.lib > build/views_bad/lic_engine_slow.lib
   sed '0,/, 1\],$/s//, 0],/' build/handoff/lic_engine.scan.toml > build/views_bad/lic_engine.scan.toml
   sed 's/^ NAND2x1_ASAP7_75t_R _32019_ / NAND2x1_ASAP7_75t_X _32019_ /' \
       build/handoff/lic_engine.v > build/views_bad/lic_engine.v
   make check-views VIEWS_DIR=build/views_bad

It printed ``s_axis_tdata[3] on south M4, wanted west M4``, ``s_axis_tvalid leaves 190.1 ps, under 355``,
``chain 0 departs from the netlist's order or parity at flop 1`` and that the netlist does not link, and closed
with ``8 passed, 3 failed``. The views of commit ``1be2887`` were written again from the same routed layout
with that commit's scripts. Their abstract kept its obstructions on M8, M9 and the pad layer and 0.096 um of
obstruction between every notch pin and the notch, and had only the M9 straps as supply pins. Their timing views
had been written with ideal clocks, so their clock tree paths were 0.

The view check and the scan definition read the clocks and case values of each mode's constraints with the Tcl
shell ``tclsh``, in which only the clock and case commands record anything. From commit ``88aa516`` on, the shell
is run as its own process; before, the reader used Python's Tk binding, which a machine without that module lacks
(the first release try of 1.3, in `signoff_12 <../runs/signoff_12.rst>`_). The new reader gave the same clocks and
case values as the old one for all twelve constraint files of the project. It stopped with an error on a constraint
file with a missing close bracket, and on a search path without the shell.

Checks of the layout flow
-------------------------

Three scripts of the flow hold the layout to its settings. They run with the flow, not with ``make own-checks``.

=================  ===========================================================================================
check              what it holds
=================  ===========================================================================================
floorplan          ``scripts/check_floorplan.tcl`` on the placed DEF, in CI: the die is the L of the settings,
                   the core box about 1.5 times taller than wide with its notch at 30% x 20%, the macro area
                   equal to the frozen netlist's, the frozen netlist's cells and macros at 53% of the L within
                   0.1 points (rounding the box and the notch to sites and rows moves the L by at most 36 um2,
                   0.1%), the placed design at most 12 points above that, and the keep-outs, pin sides, macro
                   orientations, scan chains and routing layers. Releases 1.5 and 1.6 run patched copies
                   (``compact/layout`` and ``sram/layout``), which hold the frozen share to the same 53% and
                   bound the placed share from the frozen one. Neither outline starts at 53%, so each copy
                   reports the miss that the release's settings list (``FLOORPLAN_LISTED_MISSES``) and fails on
                   any other miss, on a listed item that passes and on a listed item that it does not judge
global routing     the stage report after global routing fails on any gcell that the router's congestion report
                   lists. The router writes that report only when gcells stay over capacity
bump sources       ``make bump-sources``, before a whole sign-off: the ``[power]`` feed points of the sign-off
                   configuration equal those that ``scripts/bump_sources.py`` finds on the routed grid
=================  ===========================================================================================

Each failed once on a bad input:

=============  ================================================================  ===================================
check          bad input                                                         result
=============  ================================================================  ===================================
floorplan      ``FROZEN_CELL_AREA=4535``, the first synthesis's cell area        frozen outline at 53.45%
floorplan      ``CORE_AREA`` of the outline before the freeze (160.704 x         frozen outline at 52.43%, no bias
               242.19 um)                                                        macro flush with the core edge
floorplan      release 1.5's copy on its placed layout, with no listed miss      frozen outline at 63.07% against
                                                                                 53%
floorplan      release 1.6's copy on its placed layout, with no listed miss      frozen outline at 59.03% against
                                                                                 53%
floorplan      release 1.5's copy with ``TARGET_UTILIZATION=63`` and the miss    the outline passes, yet the
               listed                                                            settings list it as missed
floorplan      release 1.5's copy listing ``frozen_utilisation``                 the settings list an item that
                                                                                 the check does not judge
global         the stage report of the routed layout's global route with a       1 gcell over capacity
routing        congestion report that lists one gcell
bump sources   the configuration's feed points of the outline before the         the configuration differs from
               freeze, against the routed grid of the frozen outline             the routed grid
=============  ================================================================  ===================================


Release 1.1
-----------

Release 1.1 changes the APB side of the crossing unit so that every error event that an APB reset meets is
reported (interface specification, Error events and resets). Its RTL, testbench and model are release 1.0's with
the patch ``eco/release_1.1.patch``, which ``make release-1.1`` applies to a copy in ``build/release_1.1``. Its
sign-off configuration is ``signoff/lic_engine_eco1.toml``, and ``make function-1.1`` runs its lock, design,
bench, coverage and mutant checks, in CI too.

Error window run
^^^^^^^^^^^^^^^^

The ``apb_reset`` run takes ``+error_window`` in release 1.1. After its case, the bench sends images of six
stripes one column wide, so that a pixel enters in every cycle, and raises each error kind against every case of
the specification: an APB reset with the event before its window, inside it, while the port is held in reset and
after the release; a write of 1 to the bit; a write of 1 that completes at edges 6 to 13 after an APB reset; a
core reset alone or meeting an APB reset; and an image after both resets. Event edges and bounds are those of the
interface specification (Snapshot timing). Each window is swept one cycle at a time, with trials on both sides,
at APB periods of 5.0, 4.1, 6.3 and 3.7 ns, each at two phases against ``core_clk``. After each APB reset
``ERRORS`` is read back to back, and every read is held to the bounds on the snapshot's age. The run needs the
output always ready, because a held pipeline delays the ``LINE`` event edge, and refuses to start otherwise.

======================================  ====  =====  ====
trials                                  LINE  SHORT  DROP
======================================  ====  =====  ====
APB reset                               152   152    152
write of 1                              120   120    120
write of 1 after an APB reset           32    32     32
core reset                              16    16     16
image after both resets                 8     8      0
snapshot age                            16    16     16
======================================  ====  =====  ====

Inside the windows both outcomes were read for every kind (``LINE`` 84 clear and 48 set, ``SHORT`` 94 and 34,
``DROP`` 95 and 29), except for a write of 1 at edge 9 or 10 after an APB reset, which read only clear. The
soonest bit was set 3.38 periods after its event edge, against a bound of more than 3. The run takes 1.4 s of
Verilator, and all twelve runs together 2.1 to 2.5 s.

On the release 1.0 RTL the run fails with 71 errors, which is review row C4's failing case. 69 are APB reset
trials whose event came while the port was held in reset, for example::

   ERROR (8128.663 ns, core cycle 9144): APB reset trial, LINE event edge 1.24 periods of 5.00 ns from the
   fall of apb_rst_n, held low 3.30 periods: ERRORS.LINE reads 0, the specification gives 1
   ERROR (12448.663 ns, core cycle 14003): write of 1 after an APB reset trial, LINE event edge 3.06 periods
   of 5.00 ns after the fall of apb_rst_n, write of 1 done at edge 8 after the rise: ERRORS.LINE reads 0, the
   specification gives 1

Release 1.0 keeps C4 as its known limit, stated in its interface specification.

Mutants and coverage of release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sign-off's draw on release 1.1 catches 30 of 30 mutants over all modules and 20 of 20 in control logic, with
99.8% of lines and 99.4% of branches covered (the same range coder lines as in 1.0 stay unreached). Of 1.0's two
survivors, the clock gate of the status holding register held open is now caught by the error window run, whose
reads show the bit 1.6 to 2.9 periods after the event edge against the bound of more than 3. The gating of
``snap_events`` by ``status_loads[1]`` is gone from the RTL, so that mutant is no longer drawn. A draw with
``--seed 2`` catches 27 of 30 and 20 of 20. Its survivors:

==========================================  =================================================================
mutant                                      reason
==========================================  =================================================================
one bit of ``snap_counts`` inverted         ``seen_counts`` copies the inverted bit too, so the comparison
                                            never changes
enable of the configuration copy gate       the core's copy only gets fresher, and the interface
inverted (``u_config_gate``)                specification gives no lower bound on that copy's age
depth bit inverted in the sign selection    needs an image whose corrected prediction passes the top of the
of ``reduce`` (``lic_bias.sv``)             range on a pixel in the upper half below the maximum, which no
                                            case holds yet
==========================================  =================================================================

The assertions behind the synthesis warnings (``a_slot_in_range``, ``a_live_stripe`` twice and
``a_early_count``) hold in every run. Each was seen to fire in a scratch copy of the RTL: a slot counter that
wraps at 6, stripe 6 forced onto flush tokens at cycle 13 and at cycle 17, and an early byte count of 3.

Checks of release 1.1
^^^^^^^^^^^^^^^^^^^^^

===================  =============================================================  ===================================
check                bad input                                                      result
===================  =============================================================  ===================================
error window run     the release 1.0 RTL                                            71 errors, see above
error window run     the status holding register loading every cycle                bits set 1.6 to 2.9 periods after
                                                                                    the event edge
error window run     an APB side that copies at the first handshake after a reset   a bit set before edge 8 after the
                                                                                    release
error window run     a core that answers one status request in three                a bit clear 10.46 periods after
                                                                                    the event edge
error window run     the restart mark carried to no later copy                      a bit set with no event of its
                                                                                    kind
cone patch           the 1.1 netlist given as the old release                       the layout differs from the old
                                                                                    release at 5 sinks
cone patch           a 1.1 netlist without ``status_loaded``                        a lost sink, exit 1
cone patch           an edit list that leaves a patched net without a driver        ``Net _27681_ of the patch has 0
                                                                                    drivers``
release-1.1          the patch with one context line of ``rtl/lic_cdc.sv`` changed  ``1 out of 6 hunks FAILED``, make
                                                                                    stops
lef-1.1              the 1.1 abstract with ``apb_paddr[0]`` moved by 0.144 um       the abstracts differ in 2 lines
scan definition      a ``core_clk`` flop moved mid-chain into chain 3, in the       ``chain 3 on core_clk holds 1 flops
                     netlist and the chain file                                     of apb_clk``, with its name
scan definition      a chain-7 flop hung on a ``core_clk`` leaf                     ``chain 7 on apb_clk holds 1
                                                                                    flops of core_clk``
views                the 1.1 scan definition with a spare count of 40               ``41 spare flops listed against a
                                                                                    count of 40``
synthesis warnings   a log with one added, one removed or one changed warning, one  exit 1, naming the warning
                     that ends early
===================  =============================================================  ===================================

The view check now traces the clock of every flop of a chain. Before release 1.1 it traced only the first and
the last, so a flop of the other clock in mid-chain passed it, and only the scan definition caught one.

Limits of the release 1.1 tests
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The trial images of the error window run are not compared word for word, because they have no model vectors.
  The store-clear monitor is off during the trials, and the snapshot bounds of ``STATUS.IDLE``, ``IMAGES`` and
  ``BYTESn`` are not checked.
* ``DROP`` cannot be raised in the first cycles after an APB reset, because the configuration copy is disabled
  then, and has no trials of an image after both resets. The case of a core reset that falls less than 5 periods
  after the APB reset rises has one to three trials a kind.
* When a start-of-image marker closes an image while the configuration copy is disabled, the held pixel is
  dropped and the pixels after it set ``DROP`` (release 1.1 interface specification, Pixel stream). The error
  window run avoids it.
* The windows allow one extra cycle for each synchronizer, and the torn-copy limit (an ``apb_clk`` period above
  four ``core_clk`` periods) is derived, not simulated. No run checks the power-up order that the interface
  specification asks of the resets from a random start of the whole design.
* From random register starts, the bias unit's assertion ``a_clear_alone`` fails at time 0 in 5 of 100 RTL runs
  of release 1.0 and 1.1 alike. Netlists have no assertions, and the sign-off's bench starts from all ones.
* The ECO's cone patch compares functions by 8,192 random patterns, which is no proof. The sign-off's equivalence
  check proves the ECO netlist equal to the synthesized 1.1 netlist. The patch adds or removes no register, and
  stops if a release does.

Release 1.2
-----------

Release 1.2 is the 1.25 GHz grade of release 1.1. Its RTL, testbench, model and cases are release 1.1's, copied by
``make release-1.2`` into ``build/release_1.2``, and its design description (``build/release_1.2.json``) states
``core_clk`` at 0.8 ns, so the bench, the gate simulation and the power run at 800 ps. The grade changes no
function, so every test of release 1.1 applies unchanged, and no RTL patch of its own was needed. ``make
function-1.2`` runs the lock, design, bench, coverage and mutant checks of ``signoff/lic_engine_1g25.toml``, and CI
runs its lock and design checks.

At 800 ps all twelve bench runs pass, the workload gives 0.99953 pixels per cycle as at 888.8 ps, and the draw
catches 30 of 30 mutants over all modules and 20 of 20 in control logic, with 99.8% of lines and 99.4% of
branches covered. The sign-off's gate simulation of the grade's netlists passes every run.

Checks of release 1.2
^^^^^^^^^^^^^^^^^^^^^

===================  =============================================================  ===================================
check                bad input                                                      result
===================  =============================================================  ===================================
check-grade-sdc      the grade's constraints with 20 ps of setup uncertainty        the constraints differ in more
                                                                                    than the period, exit 1
drop at placement    the macros' power tripled                                      ``FAIL VDD: worst static drop
                                                                                    47.33 mV, 7.51%``, exit 1
route gate           a least setup slack of +80 ps against +70.9 ps                 ``FAIL worst setup slack``,
                                                                                    exit 1
route gate           an empty report                                                no slack found, exit 1
spare cells          a pitch of 90 um, four groups near each unit                   ``No spare group lies in the
                                                                                    region east arm``, the stage stops
spare cells          no group among the units, or no pitch                          the stage stops, naming the
                                                                                    region or the setting
lef-1.2              the 1.2 abstract with ``apb_clk`` moved by 0.048 um            the abstracts differ in 2 lines
check-reproduced     the release run's build with one line of the 1.0 netlist       ``handoff/lic_engine.v: FAILED``
                     indented and the 1.1 SPEF missing                              and ``FAILED open or read``,
                                                                                    exit 1
signoff verdict      a release 1.0 run that ended SIGNOFF PARTIAL                   ``FAIL lic_engine SIGNOFF
                                                                                    PARTIAL, must be PASS``, exit 1
signoff verdict      a pending row of release 1.1                                   ``holds lic_engine_eco1:slack``,
                                                                                    exit 1
stage report         its reference period set to 888.0 ps                           the 1.1 report differs from its
                                                                                    view in 14 lines
timing probe         copies that keep five endpoints, take the period as 888.8 ps   the probe stops on each
                     or look for a port in place of the clock pin
===================  =============================================================  ===================================

The stage report's budgets follow the period. Rebuilt at 888.8 ps, the reports of releases 1.0 and 1.1 equal
their committed views below the header, and at 800 ps they give 435, 515 and 3,393 ps, as the grade document
derives.

Limits of the release 1.2 tests
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Every limit of release 1.1's tests holds for 1.2, since the function and the bench are the same.
* The drop at placement prices the cells at the timer's activity at 800 ps, not at the workload's. Its total of
  112 mW lies above the 88.9 mW that the sign-off's workload gives on the routed layout, so the check errs on the
  safe side, but its map is not the workload's map.
* The route gate's thresholds (-10 ps of setup, +5 ps of hold at global routing) rest on two layouts of the grade.
* The timing probe reads about 9 ps worse than the sign-off on release 1.1's layout, so its figures at 800 ps
  point at paths and do not judge them.
* The spare flops are plain ``DFFHQNx1`` cells, so a metal fix that needs a scan flop can't take one from the
  spares. Each tie cell drives the 21 inputs of its group, beyond what repair allows a net, and repair leaves it
  because the spares are not to be touched.
* The grade's spare stage repeats the group building of release 1.1's ECO spare stage, which stays as 1.1 was
  released and reads and saves its own database, so it can't serve as a hook of the flow.

Release 1.3
-----------

Release 1.3 changes the ingest only: the pixel held by an early close waits for a usable configuration (interface
specification, Held pixel). Its tests sit in the ``holds`` run, after that run's older part, because the
sign-off command takes at most 12 bench runs and the design description already has 12. The run's plusargs stay
as they were (``+case=holds +ready_pct=15 +ready_burst=64 +seed=5``), and every word is compared with the model.

Held-pixel cases
^^^^^^^^^^^^^^^^

==================================================  ===========================================================
part                                                what it checks
==================================================  ===========================================================
``CTRL.ENABLE`` cleared before an early close       the pixel waits; ``STATUS`` reads ``IDLE`` 1 and ``VALID``
                                                    1, ``ERRORS`` has ``SHORT`` and no ``DROP``; setting
                                                    ``ENABLE`` releases the pixel, and ``IDLE`` then reads 0
``DEPTH`` and ``WIDTH0`` written while it waits     8 bits and width 5 become 16 bits and width 9; the held
                                                    pixel 0xBEEF shows a stale 8-bit setting in the words
                                                    (review row J1)
an invalid set, then a valid one                    ``DEPTH`` 17, then widths above 4,096: ``VALID`` 0,
                                                    ``IDLE`` 1, the pixel waits; a valid ``WIDTH1`` releases it
releases under output back-pressure                 eight closes of 16-bit images with ``DEPTH`` alternating 13
                                                    and 16, each followed by a hold of the output of 300 to 560
                                                    cycles in which the enabling write lands (review row J5)
core reset while the pixel waits                    the pixel is lost, the rest of its image is dropped without
                                                    ``DROP`` or ``SHORT``, and ``IMAGES`` counts on
APB resets against the enabling write               18 trials with ``apb_rst_n`` falling 0.4 to 24 ``apb_clk``
                                                    periods after the write, at varied phases, six of them after
                                                    a plain APB reset while the pixel waits; at 16 periods or
                                                    more the pixel must be released, closer either outcome
==================================================  ===========================================================

On release 1.3 the run passes in about half a second of simulation. On the 1.2 RTL, with the same bench and
cases, it fails with two errors::

   ERROR (27747.213 ns, core cycle 31212): APB read mismatch at 0x040: got 0x00000003, expected 0x00000001 under byte mask 0xf (stimulus entry 6614)
   ERROR (46027.415 ns, core cycle 51775): timeout: nothing moved for 20000 core_clk cycles at stimulus entry 6689 of 9135
   BENCH FAIL: 2 errors

The first is ``IDLE`` still 1 after the enabling write, because 1.2 discarded the pixel, and the second follows
because the released image never comes.

Mutants and coverage of release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sign-off's draw on release 1.3 catches 29 of 30 mutants over all modules by the bench and 20 of 20 in
control logic (``make function-1.3``), with 99.78% of lines and 99.41% of branches covered; the misses are the
range coder's lines 64 to 75, as in 1.1. The 30th, mutant 29 of 1.1's draw (``u_cdf.advance_q`` stuck at 1 in
the logic of ``s11_depth``), survives the bench, and the release run ``signoff_12`` proved it equivalent, so its
report counts 30 of 30. No input can show it, for the reason given for release 1.0's survivors: the token behind
a valid token in a stall carries the same depth. An earlier version of this section said that the mutant shows
when a stall begins at an image boundary with a depth change. That was wrong, and release 1.4 checks the reason
with an assertion in every run (section Mutants of release 1.4, and design review, row K1).

The draw puts no mutant on the changed lines, so each was changed by hand in a copy of release 1.3's RTL and run
in the ``holds`` run. Every one failed:

====================================================================  ========================================
change                                                                first error
====================================================================  ========================================
the release term without ``advance_q`` (review row J5)                words of image 57 differ
the reload's hold term ``hold_q`` alone, as in 1.2                    ``IDLE`` reads 1 after the release
the ready term on the reload's hold term                              words of image 58 differ
``IDLE`` as in 1.2                                                    ``IDLE`` reads 0 while the pixel waits
``hold_q`` cleared for want of a configuration, as in 1.2             ``IDLE`` reads 1 after the release
====================================================================  ========================================

Checks of release 1.3
^^^^^^^^^^^^^^^^^^^^^

================  =============================================================  ===================================
check             bad input                                                      result
================  =============================================================  ===================================
eco13-check       the edits without the spare NAND2 and its two pin moves        ``wrong u_ingest.tready_q/D``,
                                                                                 exit 1
eco13-connect     a spare input moved onto ``net2310``, which is wired on M5     ``net2310 gains a pin but has
                  and M6                                                         wiring on M5, M6``, exit 1
eco13-route       the start DEF given as the routed DEF to splice                ``net _26909_ has other pins in
                                                                                 the routed DEF``, exit 1
eco13-timing      the ECO layout timed with ``core_clk`` at 700 ps               ``The layout misses setup at slow
                                                                                 -25.8 ps.``, exit 1
lef-1.3           the abstract written before the supply pins were put after     the abstracts differ in 230 lines
                  the signal pins
latency           release 1.3's ``holds`` case on the 1.2 RTL                    ``pixel 6528 not taken after
                                                                                 100000 cycles``, exit 1
================  =============================================================  ===================================

The latency harness now stops at a case's first reset and times every pixel coded before it, counting a pixel
that the ingest still holds then. In release 1.3's ``holds`` case that stop comes at the core reset of the
held-pixel part, after the releases under back-pressure. The latency output of releases 1.0 to 1.2 is unchanged,
and so are their stage reports.

Limits of the release 1.3 tests
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Every limit of release 1.2's tests holds for 1.3.
* The held-pixel cases are part of the ``holds`` run, not a run of their own, because of the sign-off's limit of
  12 runs.
* In all 14 APB-reset trials inside the window the pixel was released with the written set: in simulation the
  handshake always brings the set before the registers reset, so the other outcome, a pixel that waits for the
  write after the reset, is never seen. Outside the window only 4 trials fall. A write 16 or more periods before
  the fall while the closing image's flushes are still held up by the output or by a clear is not tried.
* The check of the edits compares random patterns; the routed netlist's equivalence rests on the sign-off's proof.
* The latency of pixels after the first reset of a case is not measured, so neither the core-reset nor the
  APB-reset trials of ``holds`` are timed.
* At seed 5 only the held-pixel part of ``holds`` catches a release without ``advance_q``; the older part does not.
* A read of ``IDLE`` while the pixel waits reads 1 on 1.2 as well, since 1.2 is idle after the discard; only the
  read after the release tells the releases apart.
* The trimming of nets that lose pins reads each net's wiring as a tree on its pins, and stops when a net does not
  read so; it was used on the four nets of this ECO.

Release 1.4
-----------

Release 1.4 has release 1.3's function with gated clocks, so every bench run of 1.3 must pass unchanged on it, and
the model and cases are 1.3's apart from the two trials below. The release 1.4 patch adds the gates through the
wrapper ``lic_clock_gate``, an assertion beside each gate, and the trials, which join existing runs because the
sign-off takes at most 12 runs.

Gates and their assertions
^^^^^^^^^^^^^^^^^^^^^^^^^^

Every assertion runs in every bench run, from the first edge after the core reset ends.

===========================================  =====================================================================
assertion                                    what it holds
===========================================  =====================================================================
``a_read_gate_open``, ``a_write_gate_open``  a CDF quarter file is never read or written while its read or write
``a_ternary_read_gate_open``,                gate is closed, and the binary-mode file likewise
``a_ternary_write_gate_open``
``a_even_gate_open``, ``a_odd_gate_open``    a line-buffer bank is never enabled while its gate is closed
``a_hold_loaded``                            a token that reads a CDF hold copy finds the copy loaded in the
                                             cycle after its read
``a_entry_gate_open``                        a packer FIFO entry that takes a word has its gate open
``a_bank_gate_open`` (packer, range coder)   a per-stripe bank that loads has its gate open
``a_bytes_gate_open``                        a stripe's byte count that loads has its gate open
``a_image_gate_open``                        every reload of the ingest's image registers finds the gate open
``a_base_settled``                           while the base gate is closed, every stripe base equals the sum of
                                             the widths before it
``a_bank_reset``, ``a_bytes_reset``,         a gated register with a reset holds its reset value on the edge
``a_image_reset``                            after a core reset
``a_held_depth``                             while stage 11 holds a valid token in a stall, stage 10 has the same
                                             depth (design review, row K1)
===========================================  =====================================================================

Each gate's enable includes the unit's core reset, so a reset loads every gated register whatever the pipeline
does (design review, row L2). Both ``core_reset`` runs now also reset the core while an output hold keeps the
pipeline stalled, and the bench counts those resets in its summary. On an RTL whose stage valids stay set through a
reset while stalled, that trial fails where every earlier run passes. The ``holds`` run adds 33 output holds that
the bench lands so that the pipeline stalls after a planned pixel around a change of depth, and it fails if the
pipeline holds after another pixel.

Mutants of release 1.4
^^^^^^^^^^^^^^^^^^^^^^

The sign-off's draw on release 1.4's RTL (``signoff_13``) catches 28 of 30 mutants over all modules and 19 of 20 in
control logic, with 99.78% of lines and 99.40% of branches covered (the same three lines and branches of the range coder
as in 1.3).
The three survivors change no output of the block, because each only opens a gate more often or closes it in
cycles in which its registers are not used. Release 1.4's assertions check only that a gate is open when it
is needed, so none of its runs fails on them. The gate-closed assertions of release 1.5 catch all three (section
Mutants of release 1.4 in release 1.5).

======  ===============================================  ============================================================
mutant  change                                           why the function is unchanged
======  ===============================================  ============================================================
6       the write gate of a CDF quarter file always      The file writes only when its own write enable is high, so a
        open (``core_rst`` stuck at 1 in its enable)     gate left open costs power and changes no word.
11      the write gate of another quarter file always    The same as mutant 6.
        open (enable stuck at 1 at the gate)
105     the reload term of the base gate's enable        The bases then load from the fourth cycle after the last
        inverted                                         reload. The first base that is read after a start serves
                                                         the first row's line-buffer read, whose data the first row
                                                         does not use, and every base has settled before the second
                                                         row. This rests on reading the RTL, not on a proof.
======  ===============================================  ============================================================

The draw on the first build of 1.4 (before the per-stripe banks became packed arrays) was another draw of 30 and
caught 27. Its survivors were 6 and 11 as above, 105 as above and the K1 mutant (``u_cdf.advance_q`` stuck at 1 in
the logic of ``s11_depth``), which passed every run with the ``holds`` trial of depth changes and with
``a_held_depth``, as its reason says it must. Release 1.3's draw proved it equivalent in ``signoff_12``.

Checks of release 1.4
^^^^^^^^^^^^^^^^^^^^^

=================  ============================================================  ===================================
check              bad input                                                     result
=================  ============================================================  ===================================
synthesis gates    a copy of the synthesis script without the gates'             ``the netlist has 53 clock gates,
                   ``dont_touch``, on an RTL whose base gate is always enabled   but the RTL instantiates 54``,
                                                                                 exit 1
idle power         a pixel offered during the idle window                        ``273 pixels transferred in the
                                                                                 window``, fatal, exit 2
idle power         a settle time of 100 cycles, inside the CDF store's clear     ``STATUS reads 0x00000001,
                                                                                 expected VALID and IDLE``, exit 2
idle power         the activity read at the harness's scope, not the block's     ``the dump annotates 0.00% of the
                                                                                 pins, below 95%``, exit 2
=================  ============================================================  ===================================

Limits of the release 1.4 tests
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Every limit of release 1.3's tests holds for 1.4.
* The memory models make read data unknown after an edge without a read. With the read clocks gated, a CDF file
  sees no edge in cycles without a read, so a mutant that breaks a hold copy of read data can hide in the
  four-state runs, and the hold copies are redundant in function wherever the gate already keeps the data.
* Verilator, which runs the sign-off's bench, warns (MULTIDRIVEN) that the per-entry ``always_ff`` blocks of the
  packer's FIFO and of the per-stripe banks drive one packed array on different clocks. Each block drives only
  its own entry, and the sign-off's RTL reader takes them as registers.
* The reason for surviving mutant 105 is an argument from the RTL, not a proof.
* The base gate saves about 0.07 mW on the workload. In idle the image gate opens in 5 of 6 cycles, because the
  configuration reloads in every wait cycle, so its 86 registers keep most of their clock power there.
* The idle-power run is the project's own: it counts no glitches, and the clock pins whose rate comes from the
  constraints (the ungated registers') are left out of its count of annotated pins.

Release 1.5
-----------

Release 1.5 has release 1.4's function and synthesis in a smaller outline. Its patch adds assertions and nothing
else, so the model, the cases and the twelve bench runs are release 1.4's. Synthesis drops assertions, and the
netlist that ``make synth-1.5`` wrote equals release 1.4's byte for byte (29,345 cells, 6,704 of them registers),
which is the comparison that ``make netlist-1.5`` makes.

Gate-closed assertions
^^^^^^^^^^^^^^^^^^^^^^

Release 1.4's assertions hold that a gate is open whenever its macro or bank is used. Release 1.5 adds the
converse: each gate of the CDF store, the ingest, the line buffer, the packer and the range coder must be closed in
every cycle in which its functional term and the core reset are both false. The assertion reads the enable at the
``ENA`` pin of the gate cell inside ``lic_clock_gate``, so a fault between the unit's enable and the cell is seen as
well as a fault in the term. Like release 1.4's assertions, each is disabled while the core reset is asserted. It
is also disabled while ``scan_en`` is high, because scan shift opens every gate through the cell's ``SE`` pin.
The reset is part of each closing term too, because the enable is sampled before the clock edge on which the reset
ends, while the gate is still open for it.

==========================================  ===============================  =================================  ===============================
gate                                        functional term                  closed in every cycle with         assertion
==========================================  ===============================  =================================  ===============================
``u_cdf.g_quarter[0..3].u_read_gate``       ``quarter_read``: an advance     no quarter read                    ``a_read_gate_closed``
                                            with a valid continuous token
                                            in stage 8
``u_cdf.g_quarter[0..3].u_write_gate``      ``quarter_write``: the           no write-back and no clear         ``a_write_gate_closed``
                                            write-back of a continuous       write
                                            token, or a clear of words 0
                                            to 47
``u_cdf.u_ternary_read_gate``               ``ternary_read``: the same for   no ternary read                    ``a_ternary_read_gate_closed``
                                            a binary-mode token
``u_cdf.u_ternary_write_gate``              ``ternary_write``: the same      no write-back and no clear         ``a_ternary_write_gate_closed``
                                            for a binary-mode token, or a    write
                                            clear of words 0 to 95
``u_cdf.u_hold_gate``                       fresh read data meets a stall    any cycle but the first of a       ``a_hold_gate_closed``
                                            (an advance in the last cycle    stall
                                            and none in this one)
``u_ingest.u_image_gate``                   a reload of the image            no reload                          ``a_image_gate_closed``
                                            configuration: a start marker
                                            in an image or, with no live
                                            held pixel, a wait cycle
                                            without ``s_axis_tready``, the
                                            last flush cycle or the end of
                                            the clear
``u_ingest.u_base_gate``                    a reload or reset in any of the  no reload or reset in the last     ``a_base_gate_closed``
                                            last four cycles, while the      four cycles
                                            stripe bases settle
``u_line_buffer.u_even_clock_gate``         a read or write of an even       no access to the bank              ``a_even_gate_closed``
                                            column
``u_line_buffer.u_odd_clock_gate``          a read or write of an odd        no access to the bank              ``a_odd_gate_closed``
                                            column
``u_packer.g_bank[0..5].u_bank_gate``       an advance with a pass of the    no such pass                       ``a_bank_gate_closed``
                                            stripe that moves bytes
``u_packer.g_entry[0..15].u_entry_gate``    the entry takes one of the       no word for the entry              ``a_entry_gate_closed``
                                            words pushed in the cycle
``u_packer.g_bytes[0..5].u_bytes_gate``     an advance with a pass of the    no such pass                       ``a_bytes_gate_closed``
                                            stripe that moves bytes or
                                            starts its image
``u_range_coder.g_bank[0..5].u_bank_gate``  an advance with a pass of the    no such pass                       ``a_bank_gate_closed``
                                            stripe that codes or flushes
==========================================  ===============================  =================================  ===============================

The 13 assertions stand as 49 instances, one for every gate that release 1.4 added. In the wait for an image the
configuration reloads in five of every six cycles, so the base gate may stay open for the whole wait and the
image gate opens in five of six cycles. Every other gate must stay closed in idle.

Runs of release 1.5
^^^^^^^^^^^^^^^^^^^

``make release-1.5`` builds the copy. The bench and the faults are run by the sign-off command, each into its own
folder, and the idle run by make:

.. code-block:: sh

   signoff run signoff/lic_engine_1g25_compact.toml --only lock,design,bench -j 4 --out build/signoff/bench_1.5
   make idle-assertions-1.5
   signoff run signoff/lic_engine_1g25_compact.toml --only lock,design,bench,faults -j 4 --out build/signoff/faults_1.5

======  =================================================================================
run     result
======  =================================================================================
bench   12 of 12 runs and 16 of 16 bench items pass
idle    ``idle: PASS``, and no assertion fails
faults  3 of 3 faults caught, and the clean copy passes all 12 runs
======  =================================================================================

``make idle-assertions-1.5`` runs the idle harness of the idle power run on the RTL of ``build/release_1.5`` in
the simulator, in four states and with the assertions live, from the reset through the configuration, the
3,000 cycles of settling, which hold the CDF store's clear, and the 5,000 cycles of the idle window. It fails
on an assertion, on an error or failure of the harness, or if the RTL holds no gate-closed assertion. With ``IDLE_ASSERTIONS_FAULT`` set to a
patch of ``compact/faults``, it runs on a copy that the patch damages.

Mutants of release 1.4 in release 1.5
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each survivor of release 1.4's draw is planted by hand as a fault of the sign-off configuration, with a patch in
``compact/faults`` that damages the built copy of release 1.5. Every one of the twelve bench runs fails on each,
and the sign-off reports the first failing line of the workload run:

======  ==================================  =======================================================================
mutant  fault and change                    first failing line
======  ==================================  =======================================================================
6       ``quarter_write_gate_open``:        ``%Error: lic_cdf.sv:180: Assertion failed in
        ``core_rst`` stuck at 1 in the      lic_engine_tb.dut.u_cdf.g_quarter[1].a_write_gate_closed:
        write enable of quarter file 1      u_cdf.g_quarter[1].u_write_gate is open without a write``
11      ``quarter_write_gate_pin_stuck``:   ``%Error: lic_cdf.sv:182: Assertion failed in
        ``ENA`` of the write gate cell of   lic_engine_tb.dut.u_cdf.g_quarter[0].a_write_gate_closed:
        quarter file 0 stuck at 1, while    u_cdf.g_quarter[0].u_write_gate is open without a write``
        the wrapper's ``enable`` port
        follows the write enable
105     ``base_gate_reload_inverted``:      ``%Error: lic_ingest.sv:501: Assertion failed in
        the reload term of the base         lic_engine_tb.dut.u_ingest.a_base_gate_closed:
        gate's enable inverted              u_ingest.u_base_gate is open four cycles after the last reload``
======  ==================================  =======================================================================

The sign-off's own draw on release 1.5 (``signoff_15``) is the draw of release 1.4 and catches 28 of 30 mutants and
19 of 20 in control logic, with the same three survivors. Its mutant runs simulate the bench against a netlist
that it elaborates from the mutated RTL (``build/signoff/lic_engine_1g25_compact/mutants/mutated.v``), and that
netlist holds no assertion, so no assertion of the RTL can catch a mutant of the draw. The faults check runs the
bench on the patched RTL itself, where the assertions are live, and catches all three.

Mutant 11 stands at one instance of the wrapper, so its patch gives ``lic_clock_gate`` a parameter that ties the
cell's ``ENA`` high and sets it for that instance alone. The line of mutant 11 lies two lines lower than that of
mutant 6, because of that parameter.

Checks of release 1.5
^^^^^^^^^^^^^^^^^^^^^

The idle run was seen to fail on each fault, run as ``make idle-assertions-1.5 IDLE_ASSERTIONS_FAULT=PATCH``:

================================  ====================================================================
patch in ``compact/faults``       result
================================  ====================================================================
``quarter_write_gate_open``       ``FAIL, 8313 gate-closed assertion failures``, first
                                  ``u_cdf.g_quarter[1].u_write_gate is open without a write``, exit 2
``quarter_write_gate_pin_stuck``  ``FAIL, 8313 gate-closed assertion failures``, first
                                  ``u_cdf.g_quarter[0].u_write_gate is open without a write``, exit 2
``base_gate_reload_inverted``     ``FAIL, 1741 gate-closed assertion failures``, first
                                  ``u_ingest.u_base_gate is open four cycles after the last reload``,
                                  exit 2
================================  ====================================================================

Mutant 105 fails the idle run during the clear after the reset, the only stretch of idle without a reload.

Limits of the release 1.5 tests
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Every limit of release 1.4's tests holds for 1.5, apart from the claim that no test can catch mutants 6, 11 and
  105.
* No bench run raises ``scan_en``, so the assertions' disable during scan shift has not run. The scan shift
  simulation runs on the netlist, which has no assertions.
* The five gates of the APB registers and the crossing unit, which are older than release 1.4, have no
  gate-closed assertion.
* The sign-off's mutant draw runs without the RTL's assertions, so its figures (28 of 30, 19 of 20) still count
  mutants 6, 11 and 105 as survivors. Only the faults check and the idle run show the assertions catching them.
* The terms of the hold gate and the image gate are written with the unit's own signals, so for those two gates
  the assertion checks the enable's path to the cell and the terms added to it, not the term itself.

Release 1.6
-----------

Release 1.6 has release 1.5's function, bit for bit and cycle for cycle, with the 16-symbol CDF store in two
single-port SRAMs (block specification, Memories of release 1.6). The model, the cases and the twelve bench runs
are release 1.5's and run unchanged, with a bench model of the 64x256 SRAM (``sram/models``) written from the kit's
abstract, timing view and port list. Like the model of the 2048x39, it writes the whole word, reads only when not
writing, and leaves the read data unknown after every edge without a read, so an RTL that used read data a cycle
late would fail in four states.

Read and write in different banks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A bank can take one access per edge, so no advancing cycle may read and write the same bank. This follows from
the RTL, whatever the number of stripes and at image starts and ends:

* Every stage register from ``s00`` to ``s13`` loads only in a cycle with ``advance_q``, the registered copy of the
  packer's ``advance`` that each unit keeps, so a token in stage ``s13`` stood in stage ``s08`` exactly five
  advances earlier.
* The ingest loads ``s00_stripe`` with ``slot_q`` on every advance, and ``slot_q`` steps 0 to 5 and wraps on every
  advance, whether the slot carries a pixel, a flush or a bubble, and whatever ``cfg_stripes`` and the image's
  state. Tokens five advances apart therefore carry stripes ``s`` and ``s - 5``, which is ``s + 1`` modulo 6 and of
  the other parity.
* The read (``bank_read``, from ``s08``) and the write-back (``bank_write``, from ``s13``) both need ``advance_q``,
  so a stall cycle accesses neither bank. Read data that arrives in a stall is kept in ``entry_hold`` until the
  token moves.
* A binary-mode token reads and writes the ternary file and neither bank.
* The clear writes both banks in one cycle, and no token reads or writes in a clear cycle (``a_clear_alone``),
  because the clear starts 16 advancing cycles after the last slot of the previous image's flush round (block
  specification, Image tags and clears), after the last token's write in cycle 14.

``a_bank_single_port`` checks the result in every bench run, and the fault ``write_back_in_13``, which writes back
from the ``s12`` registers in cycle 13 as release 1.5 did, fails 10 of the 12 runs with it. The two runs that pass
use no bank (the binary case) or only two stripes (the tag-wrap case), where the slot four ahead of a pixel
always carries a bubble.

Gates and their assertions
^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.6 has 48 clock gates. The quarter files' eight gates are replaced by one gate for each bank,
``u_cdf.g_bank[0..1].u_gate``, whose enable is the bank's read, its write, a clear word or the core reset. Its
assertions take the place of the quarter files': ``a_bank_gate_open`` holds the gate open on every access, and
``a_bank_gate_closed`` holds it closed in every other cycle, read at the cell's ``ENA`` pin and off while
``scan_en`` is high. The five gates older than release 1.4 get gate-closed assertions too:

=================================  ======================================  =============================
gate                               closed in every cycle without           assertion
=================================  ======================================  =============================
``u_apb_regs.u_config_gate``       a configuration write or the APB reset  ``a_config_gate_closed``
``u_cdc.u_config_gate``            a copy of the configuration             ``a_config_gate_closed``
``u_cdc.u_config_hold_gate``       a configuration request to answer       ``a_config_hold_gate_closed``
``u_cdc.u_status_hold_gate``       a status request to answer              ``a_status_hold_gate_closed``
``u_cdc.u_snap_gate``              a copy of the status                    ``a_snap_gate_closed``
=================================  ======================================  =============================

Every gate of release 1.6 now has a gate-closed assertion: 17 statements as 48 instances. The configuration
request is answered in every ``apb_clk`` cycle while the core runs, so ``u_cdc.u_config_hold_gate`` stays open
then, as its term says.

Scan enable
^^^^^^^^^^^

``make scan-assertions-1.6`` runs the RTL with the assertions live in the simulator. After both resets it holds
``scan_en`` high for 256 core cycles with both clocks running and counts each gate's output edges, then drives
every gate's ``ENA`` pin high for 64 more cycles, which stands in for the scan data that the RTL has no chain
for. It then lowers ``scan_en``, resets both domains, writes the configuration and checks the workload's first
image word by word against the model. In the shift every one of the 48 gates passes every clock edge, 47 of them
with their enable low. The run passes with no assertion firing, and it fails on
``sram/faults/scan_disable_removed.patch``, which takes the ``scan_en`` disable out of every gate-closed assertion
(2,881 failures, first ``u_ingest.u_image_gate is open without a reload``). The first runs showed that the base
checks ``a_base_settled`` of release 1.4 fire in a shift that opens the image and base gates, so release 1.6 turns
them off while ``scan_en`` is high, as the gate-closed assertions are.

Faults and mutants of release 1.6
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each fault of the sign-off configuration is a patch that damages the built copy of release 1.6:

===============================  ======================================================================
fault                            change, and what catches it
===============================  ======================================================================
``write_back_in_13``             the banks written back from ``s12`` in cycle 13; ``a_bank_single_port``
                                 and the bench's comparison with the model
``bank_gate_open``               the odd bank's gate enable takes every advance; ``a_bank_gate_closed``
``config_gate_any_transfer``     the APB registers' gate opens on every completed transfer, reads
                                 included; ``a_config_gate_closed``
``snap_gate_first_handshake``    the status copy's gate opens on every handshake; ``a_snap_gate_closed``
``base_gate_reload_inverted``    mutant 105, the reload term of the base gate inverted;
                                 ``a_base_gate_closed``
===============================  ======================================================================

The sign-off's draw on release 1.6's RTL catches 30 of 30 mutants over all modules and 19 of 20 in control logic.
The draw's mutants in the CDF store, among them the selected bank's read data and a bank's clock pin, are all
caught. The survivor is mutant 105 of release 1.4's draw,
which only the assertions see, and the draw's netlist holds none. The fault ``base_gate_reload_inverted`` catches
it in the bench.

Checks of release 1.6
^^^^^^^^^^^^^^^^^^^^^

The idle run (``make idle-assertions-1.6``) runs release 1.5's idle harness on release 1.6's RTL with every
assertion live, and was seen to fail on ``bank_gate_open`` (``FAIL, 8336 gate-closed assertion failures``, first
``u_cdf.g_bank[1].u_gate is open without an access``). The bench model of the SRAM was run against a short test of
its own before the bench used it, which fails on a model that keeps its read data across an edge without a read.
The release 1.6 synthesis log holds release 1.4's 14 warnings, two with new text, which
``make check-synth-warnings-1.6`` holds to release 1.6's own list; release 1.4's list fails on it with 3 faults.

Limits of the release 1.6 tests
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Every limit of release 1.5's tests holds for 1.6, apart from the five older gates without a gate-closed
  assertion and the scan-off condition that never ran.
* The RTL has no scan chains, so the scan-enable run opens the gates through ``SE`` and then forces every gate's
  ``ENA`` high to stand in for scan data. It also resets the core twice before the shift, so that the image
  registers hold the crossing unit's copy, and it covers one shift of 320 cycles and one image.
* A shift of the RTL from power-up with the resets released fires 15 assertion statements that have only reset
  disables and see unknown values in every cycle. Such a run is not part of any test; the gate-level scan shift
  simulation has no assertions.
* The sign-off's mutant draw runs without the RTL's assertions, so it counts mutant 105 as a survivor. Only the
  faults check, the idle run and the bench show the assertions catching it.
* The bench model of the SRAM is written from the kit's abstract and timing view, which give no behaviour, so
  the function of the real memory in a stall or on an unknown control is an assumption of the model.
* The configuration request of the crossing unit is answered in every ``apb_clk`` cycle while the core runs, so
  ``u_cdc.u_config_hold_gate`` saves nothing in functional mode.
