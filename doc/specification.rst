lic_engine specification
========================

The engine compresses continuous-tone images without loss at one pixel per cycle of ``core_clk`` (888.8 ps,
just faster than 1.125 GHz). Each pixel is predicted from its causal neighbours with the gradient-adjusted
predictor (GAP), the prediction is corrected by a per-context bias, and the remapped error is coded by an adaptive
multi-symbol range coder with fixed-total 15-bit cumulative distribution functions (CDFs). Up to six vertical
stripes of one image arrive interleaved from the ingest DMA. Each stripe is an independent stream with its own line
buffer columns, contexts and coder state, and its edges count as image edges.

Prediction, context formation and bias cancellation follow "Recent Developments in Context-Based Predictive
Techniques for Lossless Image Compression" (Memon and Wu), sections "The GAP predictor", "Context formation and
quantization in CALIC" and "Coding contexts in CALIC". The arithmetic coder of that scheme is replaced by the
division-free range coder described here. Every rule below is exact: the reference model in ``model/`` implements
it, and the RTL must produce the same bytes.

This document is the plan of record for the block. Ports, registers and what is seen at them are specified in
the interface specification. The review of the plan is kept in the design
review record.

Notation
--------

``B`` is the bit depth (8 to 16) and ``M = 2**(B-1)``. ``>>`` is an arithmetic shift, which rounds towards minus
infinity. ``clamp(v, lo, hi)`` limits ``v`` to the closed range. All arithmetic is on unbounded signed integers
unless a width is given, and the RTL must size its signals so that no result wraps.

Images, stripes and pixel order
-------------------------------

An image has ``S`` stripes (1 to 6) of widths ``w[0]`` to ``w[S-1]`` (each at least 1, sum at most 4,096), and
``H`` lines (1 to 65,535). Stripe ``s`` starts at global column ``base[s] = w[0] + ... + w[s-1]``. Pixel ``(i, j)``
of stripe ``s`` is line ``i`` and stripe column ``j``.

The DMA sends one image line after another. Within line ``i`` it sends column ``c = 0, 1, ...`` up to the widest
stripe's last column, and for each column the stripes ``s = 0 .. S-1`` that have ``w[s] > c``, in that order.
``s_axis_tuser[0]`` marks the last pixel of each stripe line (``j = w[s] - 1``), and ``s_axis_tuser[1]`` marks the
first pixel of an image (stripe 0, line 0, column 0). A pixel's value is ``s_axis_tdata[B-1:0]``. Higher bits are
ignored.

Slots and throughput
^^^^^^^^^^^^^^^^^^^^

A slot counter runs 0 to 5 in every cycle in which the pipeline advances. Stripe ``s`` enters the pipeline only
in slot ``s``, so each stage works on a different stripe and a stripe returns to any stage exactly six cycles
later. In a slot whose stripe has no pixel to take, a bubble passes, and the stripe's state passes unchanged.

A line therefore takes six cycles for each column of its widest stripe. With ``S = 6`` stripes of equal width the
engine takes one pixel per cycle. Otherwise it takes ``(w[0] + ... + w[S-1]) / (6 * max(w))`` pixels per cycle, for
example 4,096 / 4,098 for a 4,096-wide line in six stripes and ``S / 6`` for ``S`` stripes of equal width.
Between two images the engine spends one extra round of six cycles, in which each stripe's closing flush passes
(see `Flush`_). The sustained workload of the testbench, six stripes of equal width and several images,
must reach 0.999 pixels per cycle from the first to the last accepted pixel.

Image sequencing and recovery
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ingest keeps the image's line, column and next-stripe counters. They are authoritative.

* The engine starts an image only on a pixel that carries the start-of-image marker, accepted in slot 0. While it
  waits for one it accepts a pixel in every slot-0 cycle and drops each pixel without the marker. After a core
  reset it drops such pixels silently. After an image that ended normally each dropped pixel sets the error bit
  ``DROP``.
* The configuration that a pixel uses is the one that the core held when the image's first pixel was accepted
  (see the interface specification, "Configuration"). With ``CTRL.ENABLE`` clear, or an invalid configuration,
  the engine accepts nothing while it waits for an image. An image already started always completes.
* An end-of-line marker that disagrees with the counters (set on a pixel that is not the last of its stripe line,
  or clear on one that is) sets the sticky error bit ``LINE``. The pixel is coded normally.
* A start-of-image marker on a pixel that the counters place inside the current image closes the image early. The
  engine sets ``SHORT``, holds that pixel in its input register, sends a flush through every stripe that has coded
  at least one pixel of the closing image, and then starts the new image with the held pixel as its first pixel.
  The held pixel's interval update comes 17 cycles after its release, so it comes later than 19 cycles after its
  acceptance and misses the latency target (section Pipeline). While the output does not hold the pipeline it
  comes 24 to 29 cycles after acceptance, by the slot of the close, and 1,770 to 1,775 cycles after acceptance
  when the clear before the 256th image runs first (that image takes tag 1 again, as does every 255th image after
  it; section Image tags and clears): the pixel then waits for the rest of the round, the flush round, 16 cycles,
  the clear of 1,728 cycles and the next slot 0. In releases 1.3 to 1.6 it comes later still by the time that the
  pixel waits for a usable configuration, a wait that ends only after software writes one (interface
  specification, Held pixel).
* The close loads the image configuration and its usable flag as a normal image start does. If the configuration
  is usable then, the pixel is released at the first slot-0 advance after the flushes (and after the clear, when
  the tag wraps). In release 1.3, if it is not, the pixel waits in its register with ``s_axis_tready`` low. The
  reload then treats the pixel as not held: from the last flush cycle (or the last clear cycle) on, the
  configuration, the usable flag and the line, column and next-stripe counters reload from the core's copy in
  every cycle, exactly as at the end of an image and while the engine waits for a normal start, and the pixel is
  released at the first slot-0 advance with the flag set. The image so takes the first usable copy from the last
  flush cycle on, and the pixels after the held one are its own and none is dropped. ``STATUS.IDLE`` reads 1 while the pixel waits. Only a core
  reset clears the held pixel. Releases 1.1 and 1.2 instead discard the pixel when the configuration is not usable
  at the close, and then drop the rest of that image with ``DROP`` set (design review row F2).
* After the last pixel of an image (line ``H-1``, the last column of every stripe) one round of six slots
  follows in which each stripe's flush passes in the stripe's slot, and the engine then waits for the next
  start-of-image marker.

Neighbours and edge rules
-------------------------

``x`` is the current pixel, ``cur[j']`` the current line of the stripe, ``r1[j']`` line ``i-1`` and ``r2[j']``
line ``i-2``, all in stripe columns. The neighbours are formed in this order, each rule using the values above it:

==========  ==================================================================================================
neighbour   value
==========  ==================================================================================================
``W``       ``cur[j-1]`` if ``j >= 1``, else ``r1[0]`` if ``i >= 1``, else ``M``
``WW``      ``cur[j-2]`` if ``j >= 2``, else ``W``
``N``       ``r1[j]`` if ``i >= 1``, else ``W``
``NW``      ``r1[j-1]`` if ``i >= 1`` and ``j >= 1``, else ``N``
``NE``      ``r1[j+1]`` if ``i >= 1`` and ``j + 1 < w[s]``, else ``N``
``NN``      ``r2[j]`` if ``i >= 2``, else ``N``
``NNE``     ``r2[j+1]`` if ``i >= 2`` and ``j + 1 < w[s]``, else ``NE``
==========  ==================================================================================================

Prediction
----------

The gradients and the GAP prediction ``P`` (thresholds scaled to the bit depth, ``T(t) = t << (B - 8)``):

.. code-block:: text

   dh = |W - WW| + |N - NW| + |N - NE|
   dv = |W - NW| + |N - NN| + |NE - NNE|
   d  = dv - dh
   t4 = 2*W + 2*N + NE - NW                  four times (W+N)/2 + (NE-NW)/4
   if    d >  T(80):  p4 = 4*W
   elif  d < -T(80):  p4 = 4*N
   elif  d >  T(32):  p4 = (t4 + 4*W) >> 1
   elif  d >  T(8):   p4 = (3*t4 + 4*W) >> 2
   elif  d < -T(32):  p4 = (t4 + 4*N) >> 1
   elif  d < -T(8):   p4 = (3*t4 + 4*N) >> 2
   else:              p4 = t4
   P = clamp((p4 + 2) >> 2, 0, 2**B - 1)

Contexts
--------

Texture
^^^^^^^

Eight bits compare neighbours with ``P``: ``b(v) = 1`` if ``v < P``, else 0, for ``v`` in ``N``, ``NN``,
``2N - NN``, ``W``, ``WW``, ``2W - WW``, ``NW`` and ``NE``. In each triple ``(N, NN, 2N - NN)`` and
``(W, WW, 2W - WW)`` the patterns 100 and 011 cannot occur, so each triple has six codes:
``u = 4*b(N) + 2*b(NN) + b(2N-NN)`` and ``code_N = u if u < 3 else u - 2`` (0 to 5), and ``code_W`` alike. The
texture index is

.. code-block:: text

   texture = ((code_N * 6 + code_W) * 2 + b(NW)) * 2 + b(NE)          0 .. 143

Error energy
^^^^^^^^^^^^

``e_prev`` is the reduced error (see `Error and remapping`_) of the stripe's previous pixel in the same image, and
0 for the stripe's first pixel of an image. ``D = dh + dv + 2*|e_prev|``, and the energy is the number of
thresholds that ``D`` reaches:

.. code-block:: text

   q = 5, 15, 25, 42, 60, 85, 140            each scaled as T(q)
   energy = count of k in 0..6 with D >= T(q[k])     0 .. 7

Bias and coding contexts
^^^^^^^^^^^^^^^^^^^^^^^^

The bias context is ``4*texture + (energy >> 1)`` (576 per stripe). The coding context is ``energy`` (8 per
stripe).

Bias correction
---------------

Each bias context holds a correction ``C`` (-1,024 to 1,023), an accumulator ``A`` (-63 to 0) and a count ``N``
(1 to 64). The initial state is ``C = 0``, ``A = 0``, ``N = 1``. The corrected prediction is
``Pc = clamp(P + C, 0, 2**B - 1)``. After the pixel's reduced error ``e`` is known, the context is updated without
division:

.. code-block:: text

   A = A + e
   if N == 64:  A = A >> 1;  N = 32
   N = N + 1
   if A <= -N:
       A = A + N;  C = max(C - 1, -1024)
       if A <= -N:  A = -N + 1
   elif A > 0:
       A = A - N;  C = min(C + 1, 1023)
       if A > 0:  A = 0

Every pixel updates its bias context, in binary mode too.

Error and remapping
-------------------

.. code-block:: text

   e_full = x - Pc
   e      = ((e_full + M) mod 2**B) - M          reduced error, -M .. M-1
   r      = 2*e if e >= 0 else -2*e - 1          remapped error, 0 .. 2**B - 1

Binary mode
-----------

Let ``s1 = W`` and ``s2`` the first of ``N``, ``NW``, ``NE``, ``NN``, ``WW`` that differs from ``W`` (``s2 = s1``
if none does). The pixel is in binary mode when each of ``W``, ``N``, ``NW``, ``NE``, ``NN`` and ``WW`` equals
``s1`` or ``s2``. Its ternary symbol is 0 if ``x == s1``, 1 if ``x == s2`` and ``s2 != s1``, and 2 (escape)
otherwise. Its binary context is ``8*(N == W) + 4*(NW == W) + 2*(NE == W) + (NN == W)`` (16 per stripe).

Symbols and raw bits
--------------------

Every pixel codes one modeled symbol followed by ``n`` raw bits of value ``v`` (``0 <= v < 2**n``).

.. list-table::
   :header-rows: 1

   * - case
     - symbol
     - ``n``
     - ``v``
   * - continuous, ``r = 0``
     - 0
     - 0
     - 0
   * - continuous, ``1 <= r < 2**14``
     - ``k``, the bit length of ``r`` (1 to 14)
     - ``k - 1``
     - ``r - 2**(k-1)``
   * - continuous, ``r >= 2**14``
     - 15
     - ``B``
     - ``r``
   * - binary, ternary symbol 0 or 1
     - 0 or 1
     - 0
     - 0
   * - binary, escape
     - 2
     - ``B``
     - ``r``

CDFs and their adaptation
-------------------------

A CDF over ``n`` symbols (16 in continuous mode, 3 in binary mode) has ``cum[0] = 0``, ``cum[n] = 32768`` and
stored entries ``cum[1]`` to ``cum[n-1]`` of 15 bits, with ``cum[i+1] - cum[i] >= 1``. Symbol ``k`` has the
interval ``[cum[k], cum[k+1])``. Each CDF also holds an adaptation count (0 to 31). The initial state is
``cum[i] = 2048*i`` for the 16-symbol CDFs, ``cum[1] = 16384`` and ``cum[2] = 30720`` for the ternary ones, and
a count of 0.

After coding symbol ``k`` with the CDF, every entry moves towards its target without division:

.. code-block:: text

   rate = 4 + (count >= 8) + (count >= 24)
   for i in 1 .. n-1:
       if i <= k:  cum[i] = cum[i] - ((cum[i] - i) >> rate)
       else:       cum[i] = cum[i] + ((32768 - n + i - cum[i]) >> rate)
   count = min(count + 1, 31)

Each stripe has eight 16-symbol CDFs, one for each coding context, and sixteen ternary CDFs, one for each binary
context. A pixel in continuous mode uses and adapts the 16-symbol CDF of its coding context, and a pixel in binary
mode the ternary CDF of its binary context.

Range coder
-----------

Each stripe has its own coder. Its state is the range ``R`` (``2**15 <= R < 2**16``), the unemitted low ``U`` with
``ct`` pending bits (``U`` holds a 16-bit window, ``ct`` pending bits above it and one carry bit above those), and
the held byte ``Bh`` with its valid flag. A stripe's first pixel of an image starts from ``R = 0xFFFF``,
``U = 0``, ``ct = 0`` and no held byte.

Interval update
^^^^^^^^^^^^^^^

For a symbol with interval ``[lo, hi)`` and raw bits ``(v, n)``:

.. code-block:: text

   a  = (R * lo) >> 15
   b  = (R * hi) >> 15
   R1 = b - a                                 at least 1
   z  = leading zeros of R1 in 16 bits        0 .. 15
   R  = R1 << z
   s  = z + n
   U  = ((U + a) << s) + v * R
   ct = ct + s

Byte emission
^^^^^^^^^^^^^

After each update the coder cuts bytes from the top of ``U`` while ``ct`` reaches the cut size, which is 7 after a
held byte of 0xFF and 8 otherwise. The top bit of a cut is the carry bit, which adds to the held byte or, after
0xFF, becomes the new byte's most significant bit. A byte that follows 0xFF therefore carries 7 code bits, and a
carry never reaches beyond the held byte.

.. code-block:: text

   while ct >= (7 if held and Bh == 0xFF else 8):
       if held and Bh == 0xFF:
           t  = U >> (16 + ct - 7)             8 bits: carry and 7 code bits
           emit Bh;  Bh = t
           U  = U mod 2**(16 + ct - 7);  ct = ct - 7
       else:
           t  = U >> (16 + ct - 8)             9 bits: carry and 8 code bits
           if held:  Bh = Bh + (t >> 8)        never passes 0xFF
           if held and Bh == 0xFF:             the carry made it 0xFF
               emit Bh;  Bh = (t & 0xFF) >> 1
               U  = U mod 2**(16 + ct - 7);  ct = ct - 7
           else:
               if held:  emit Bh
               Bh = t & 0xFF;  held = true
               U  = U mod 2**(16 + ct - 8);  ct = ct - 8

A pixel leaves at most 7 pending bits and at most 38 after its update, so it emits at most five bytes. The
carry bit of the first cut of a stream is always 0.

Flush
^^^^^

A stripe's stream ends with a flush, which passes in the stripe's slot in the round after the image's last pixel. The flush makes the
code value exactly ``U`` followed by zeros:

.. code-block:: text

   U = U << 16;  ct = ct + 16
   cut bytes as above
   if ct > 0:  U = U << (c - ct);  ct = c;  cut once more     c is the current cut size
   if held:  emit Bh

A flush emits at most five bytes. A stripe that coded no pixel of the image has no flush and no stream.

Decoding
^^^^^^^^

A decoder places byte ``m`` of a stream at bit offset ``p[m]`` from the start, with ``p[0] = 0`` and
``p[m+1] = p[m] + 7`` after a byte of 0xFF and ``p[m] + 8`` otherwise, and adds the bytes at those offsets to
form the code value. Missing bytes after the end are zeros. It then repeats the encoder's steps: the symbol is the
``k`` whose interval contains the code value at the current scale.

Stream packing
--------------

The bytes of one stripe's stream are packed four to a 32-bit word of ``m_axis_tdata``, the first byte in bits 7:0.
``m_axis_tid`` gives the stripe. The last word of a stripe's stream carries ``m_axis_tlast``, and only that word
can be partial. ``m_axis_tkeep`` then marks its bytes, from bit 0. Words of different stripes interleave in the
order in which they are completed. Within one stripe the order is fixed.

Image tags and clears
---------------------

Context state of one image must not reach the next. Each word of the bias store, the 16-symbol CDF store and the
ternary CDF store carries the 8-bit tag of the image that wrote it. Images get tags 1 to 255 in turn, and a word
whose tag differs from the pixel's image tag reads as the initial state. A clear writes every word of the three
stores with tag 0 and the initial state. A clear runs after each core reset, and before an image that would take
tag 1 again after tag 255. It starts 16 advancing cycles after the last slot of the previous image's flush round
(after a core reset, 16 cycles after the reset ends), when that image has passed its last store write, takes
1,728 cycles (the bias store, both banks together), and holds ``s_axis_tready`` low meanwhile.

Memories
--------

========================  =====  ====================================================  =========================
macro                     count  contents                                              banks and ports
========================  =====  ====================================================  =========================
``fakeram7_2048x39``      2      line buffer: per global column, line ``i-1`` in       even and odd global
                                 bits 15:0 and line ``i-2`` in bits 31:16              column, address
                                                                                       ``column >> 1``
``fakeram7_2048x39``      2      bias state: ``C`` bits 10:0, ``A`` bits 17:11, ``N``  stripe parity, address
                                 bits 24:18, tag bits 32:25                            ``(s >> 1)*576 + context``
``fakeregfile_64x64``     4      16-symbol CDFs: macro ``q`` holds ``cum[4q+1]`` to     address ``8*s + energy``,
                                 ``cum[4q+4]`` at 15 bits each from bit 0 (macro 3:     one word in each macro
                                 ``cum[13..15]``, count bits 49:45, tag bits 57:50)
``fakeregfile_128x64``    1      ternary CDFs: ``cum[1]`` bits 14:0, ``cum[2]`` bits    address ``16*s + context``
                                 29:15, count bits 34:30, tag bits 42:35
========================  =====  ====================================================  =========================

Unused bits are written as 0. Column 0 of each stripe is kept in registers, so the first pixel of a line needs
no extra read. Releases 1.0 to 1.5 keep this memory set.

Memories of release 1.6
^^^^^^^^^^^^^^^^^^^^^^^

Release 1.6 keeps the function of release 1.5 bit for bit and cycle for cycle, and stores the 16-symbol CDFs in two
single-port SRAMs instead of the four quarter files. The other five macros are unchanged.

========================  =====  ====================================================  =========================
macro                     count  contents                                              banks and ports
========================  =====  ====================================================  =========================
``fakeram7_2048x39``      2      line buffer, as above                                 as above
``fakeram7_2048x39``      2      bias state, as above                                  as above
``fakeram7_64x256``       2      16-symbol CDFs: ``cum[i]`` at bits ``15i-1:15i-15``   stripe parity, address
                                 for ``i`` = 1 to 15, count bits 229:225, tag bits     ``8*(s >> 1) + energy``,
                                 237:230, bits 255:238 written as 0                    words 0 to 23
``fakeregfile_128x64``    1      ternary CDFs, as above                                as above
========================  =====  ====================================================  =========================

One word holds a whole entry. Stripes 0, 2 and 4 use the even SRAM (``u_cdf.g_bank[0]``) and stripes 1, 3 and 5
the odd one (``u_cdf.g_bank[1]``). A pixel reads its entry in cycle 9, the adapted entry is copied into the
``s13`` registers at the end of cycle 13, and it is written back in cycle 14, five slots after the read, so the
read and the write of an advancing cycle belong to stripes of opposite parity and fall in different SRAMs. The
stripe's next read stays in cycle 15. The ternary file is written back from the ``s13`` registers too. A clear
writes words 0 to 23 of both SRAMs together in its first 24 cycles, inside the bias store's 1,728, so the clear
length, ``s_axis_tready`` and the latency are those of release 1.5. Each SRAM has one clock gate, open in a cycle
with a read, a write or a clear word of its bank, and during the core reset. Read data that an SRAM returns in a
held cycle is kept in the hold register, as for the quarter files.

The kit's views give the SRAM no power of its own beyond its clock pin, and this specification gives none, so
release 1.6 assumes 2.5 mW for each 64x256 SRAM at 1.125 GHz (2.78 mW at 800 ps) in its IR analysis and its
workload power. The figure is the single-port 2048x39's. It is close to the 2.4 mW per SRAM that the quarter
files' 4.8 mW gives for the same 256-bit read and write in each cycle, and it is this part's own assumption.

Line buffer
^^^^^^^^^^^

In its cycle 1, pixel ``(i, j)`` reads global column ``base[s] + j + 1`` (its ``NE`` and ``NNE``) and writes
global column ``base[s] + j`` with ``x`` as line ``i-1`` and its ``N`` as line ``i-2`` of the next line. The two
columns differ in parity, so they fall in different macros, and no other pixel accesses the line buffer in that
cycle. The read is left out when ``j + 1 = w[s]``.

Bias store
^^^^^^^^^^

Stripes 0, 2 and 4 use the even macro and stripes 1, 3 and 5 the odd one. A pixel reads its bias context in cycle
9 and writes it back in cycle 12. The write meets the read of the pixel three slots behind, whose stripe has the
other parity, so each macro takes one access per cycle.

Pipeline
--------

Cycle 0 is the cycle in which the pixel is accepted, and a register named ``sNN_...`` is loaded at the end of cycle
``NN``. A memory access of cycle ``N`` is sampled by the macro at the end of cycle ``N`` and its read data is used
in cycle ``N + 1``. The schedule:

=========  ======================================================================================================
cycle      work
=========  ======================================================================================================
0          input register, slot and counters
1          line-buffer read of column ``j+1`` and write of column ``j``. Edge rules for ``W``, ``WW``, ``N``,
           ``NW`` and ``NN`` and their four gradient terms
2          edge rules for ``NE`` and ``NNE`` from the line-buffer data
3 to 5     the other gradient terms, thresholds and prediction. Two-valued test in parallel
6          texture comparisons and their codes. Binary context and ternary symbol, formed from cycle 3 on
7          texture index, and ``dh + dv + 2*|e_prev|`` with the stripe's previous error
8          error energy, bias address and CDF address
9          bias read and CDF read
10         corrected prediction, error and reduced error. The error goes to the stripe's next pixel
11 to 12   bias update and write-back in cycle 12. Remapping, bucket or ternary symbol, raw bits
12 to 13   CDF adaptation in 12 and write-back in 13. Release 1.6 copies the adapted entry in 13 (``s13``) and
           writes it back in 14
13 to 17   range coder. The interval update of the pixel is complete at the end of cycle 17
17 to 20   byte emission. The stripe's emission state is read in 17, the new bits are added in 18, two cuts
           are made in 19 and three in 20, and the state is written back in 20
21 onward  packing into the output FIFO, output register
=========  ======================================================================================================

Four loops close in six cycles: the bias loop (read in 9, write in 12, the next pixel's activity in 13 and its
read in 15), the CDF loop (read in 9, write in 13, or in 14 in release 1.6, next read in 15), the range loop (range used in 13, next
use in 19) and the emission loop (state read in 17, written in 20, next read in 23). The range circulates with
its stripe through the range coder's stage registers, and the emission state waits in a six-entry bank addressed
by the stripe. The interval update comes 17 cycles after acceptance in every mode, which meets the limit of 19,
for every pixel but one that an early close holds. That pixel's update comes later, by the wait that section
Image sequencing and recovery gives, so every release misses the target of at most 19 cycles, fixed, for the
held pixel.
Apart from the memory-read and port stages, each stage carries enough logic that its routed worst path is within
20% of the slowest stage's.

Stall
^^^^^

The whole pipeline holds when the output cannot take more data. The packer computes ``advance`` one cycle ahead
from the room in its output FIFO, and registered copies of it enable every stage register, the slot counter and
every memory access. Read data that a macro returns in a held cycle is kept in a register beside the macro. The
FIFO holds 16 words. ``advance`` for the next cycle is set while at least four words are free, because one
packer pass writes at most two words.

Packer limits
^^^^^^^^^^^^^

A stripe's pass (a pixel or its flush) gives the packer at most five bytes, and at most three bytes of the stripe
wait in the packer between passes, so one pass writes at most two words. A flush never shares a pass with a pixel.

Clocks, resets and test
-----------------------

``core_clk`` runs the pipeline at 888.8 ps. ``apb_clk`` runs the registers at 5 ns. The two are asynchronous,
and only the crossing unit passes between them: the configuration goes to the core and the status and byte counts
come back, each as a snapshot by a toggle handshake (see the interface specification).

Each reset input is synchronized in its own domain and used as a synchronous reset, because the kit's scan flops
have no asynchronous reset. ``s_axis_tready`` and ``m_axis_tvalid`` are cleared from the synchronized core reset
one cycle before the pipeline, the stores and the packer enter reset, and are released one cycle after them, so
the ports change only after ``core_clk`` edges and no port accepts a transfer while the logic behind it is in
reset. A core reset alone leaves the APB registers as they were. An APB reset alone returns the registers to their
defaults, and the core finishes the image in progress with its own copy of the configuration and then stops,
because the default configuration is disabled.

Scan shifts at 100 MHz on eight chains. Chains 0 to 6 hold ``core_clk`` registers and chain 7 the ``apb_clk``
registers, so no chain crosses domains. ``scan_mode`` bypasses the reset synchronizers, and ``scan_en`` holds the
clock gates open. With ``scan_mode`` high and ``scan_en`` low the block works as in functional use, except that
each reset pin is both the port reset and the logic's reset of its domain, so ports and logic are in reset together
from the first edge after the pin falls to the first edge after it rises, without the synchronizer's delay or the
port reset's one-cycle lead.

Status handshake
^^^^^^^^^^^^^^^^

The APB side toggles its status request at an ``apb_clk`` edge A. The core answers at the ``core_clk`` edge S at
which the request has passed its two-flop synchronizer. There it loads the holding register with its state, the
byte counts, a 2-bit count of each error kind and a restart mark, and toggles its acknowledge. The APB side copies
the holding register at the edge A' at which the acknowledge has passed its own synchronizer, toggles the request
at the same edge, and sets the error bits whose counts moved at the next edge, B = A' + T. A synchronizer passes
a change after the second edge of its clock that follows it, or after the third when the change comes close to
the first. With T the ``apb_clk`` period and Tc the ``core_clk`` period, and T > 4 Tc:

===================================  ===================================================
step                                 bound
===================================  ===================================================
answer after the request             A + 2 Tc < S <= A + 4 Tc
copy after the answer                S + 2 T < A' <= S + 4 T
handshake                            3 or 4 ``apb_clk`` cycles, because S - A < T
gap between two answers              at most 4 T + 4 Tc
===================================  ===================================================

An event whose event edge is E is counted by the first answer at or after E, so E <= S <= E + 4 T + 4 Tc, and
E + 3 T < B <= E + 9 T + 4 Tc. A read whose setup phase ends at edge R returns a copy taken at some A' < R, whose
state was sampled at S < A' - 2 T <= R - 3 T. A stale answer is only older. In simulation S - A <= 3 Tc and the
synchronizers never take the third edge, so the handshake takes exactly 3 cycles whenever T > 3 Tc.

The APB logic runs its last edge before a reset at edge 3 after ``apb_rst_n`` falls (F3) and its first after it
at edge 4 after the pin rises (R4), and the request is reset to 0. While the APB side is in reset the core answers
at most twice, once for the last request before the reset and once for the reset's change of the request, and
neither answer is copied. The first handshake after the reset completes at R4, or at R5 when the last acknowledge
is still in its synchronizer. It copies no snapshot, because its acknowledge may answer no request, and it toggles
the request. The core answers within 4 Tc, and the second handshake copies that answer at R7 to R9 and compares
its counts with the last copy before the reset, which the snapshot registers keep. Error bits are therefore set at
R8 to R10.

An answer's copy comes before the reset, and the reset clears the bit that it sets, when S comes more than 2 T
before F1, because the reset synchronizer can also act one edge early. Its copy is lost, and its events are
reported after the reset, when S comes at or after F1. F1 lies within one ``apb_clk`` cycle after the pin falls,
and S lies within 4 T + 4 Tc after E. The bit is therefore clear after the reset when E comes more than 6 T + 4 Tc
before the fall, and set when E comes at least T after it. A write of 1 that completes at edge W leaves the bit
set when B >= W, so it does when E >= W - 3 T, and it clears the bit when E < W - 9 T - 4 Tc.

The configuration direction has no reset on the APB side: the APB side answers every request, loading the
holding register from the registers at the answering edge, whatever its reset. The registers take their reset
values at edge 4 after ``apb_rst_n`` falls, or at edge 3 when the synchronizer acts one edge early, so an answer at
that edge or before carries the set from before the reset, and every later answer the reset values. The APB side
answers the core's requests 3 or 4 ``apb_clk`` cycles apart, and the first answer with the reset values comes by
edge 8. The core copies an answer once the acknowledge has passed its synchronizer, at the third or fourth
``core_clk`` edge after the answering edge. A copy taken more than 8 T + 4 Tc after the fall therefore holds the
reset values, with ``CTRL.ENABLE`` clear. A pixel held by an early close that waits for a usable configuration
(release 1.3) is released by a copy from before the reset only if that copy reaches the core before then. Because
``s_axis_tready`` is registered, an image start takes the copy from the cycle before, and no image starts with
the set from before the reset later than 8 T + 5 Tc after the fall.

A core reset clears the counts and the pending events from edge 4 after ``core_rst_n`` falls, and an answer at
that edge still carries the old counts. That edge comes more than 2 Tc after the fall even when the synchronizer
acts one edge early, so an event is reported when E is more than 4 T + 2 Tc before the fall.

The first two answers after a core reset carry the restart mark, and the APB side does not compare the copies
that carry it, because the counts restart at 0. When an APB reset leaves such answers uncopied, the APB side
keeps the mark that it sees at its first handshake until the second copy after that reset, so a core reset that
meets an APB reset never compares new counts with old ones. The events that the core reset cleared are then
lost. The core logic resets at most 5 Tc after its pin falls, and the first answer after the APB reset comes
after R4 + 2 Tc, more than 2 T + 2 Tc after ``apb_rst_n`` rises. A core reset whose pin falls before
``apb_rst_n`` rises therefore always acts before that answer. The answer comes at most at R5 + 4 Tc, no later
than 5 T + 4 Tc after the rise, so a core reset whose pin falls 5 T + 2 Tc or more after the rise acts after it.
When the core reset ends first, the first two answers after R4 can carry the mark. The second comes at most 4 Tc
after the copy at R9, and a later event is reported.

Two compared copies are at most three answers apart: the two that an APB reset leaves uncopied and the answer
to the first request after it. A count moves by at most one for each answer, so a 2-bit count cannot wrap back
to the compared value. A second APB reset before the second copy after the first one, at R9 at the latest, adds
two answers more. A pause of 7 ``apb_clk`` cycles puts F1 of the second reset at R8 or later, so that its last
normal edge comes at R9 or later even when its synchronizer acts one edge early.

Before the APB reset synchronizer has filled at power-up, the APB side may toggle its request at each of its
first three edges. A core that is already out of reset answers them, which uses up its restart mark, and the
snapshot registers hold no copy yet. When ``core_rst_n`` stays low until ``apb_rst_n`` has been low for four
``apb_clk`` edges, at most the answer to the reset's change of the request follows the core reset before the
first handshake, and that handshake keeps its mark.

Floorplan
---------

The outline is an L: a bounding box about 1.5 times taller than wide, with a notch in the northeast corner of 30%
of the width and 20% of the height, in which nothing is placed or routed. The output staging buffer sits in the
notch. Data flows from the west edge to the notch. The line-buffer pair stands on the west edge in the southern
part, mirrored so that its pins face east, with the ingest and the pixel pins above it. The window, predictor and
context former fill the centre. The bias pair stands on the east edge below the notch, pins facing west, with the
context loop packed against those pins. The CDF register files, range coder and packer sit under and beside the
notch, and the compressed-stream pins are on the notch's two inner edges. APB, clocks, resets and scan pins are on
the south edge. Signals use M1 to M7. The block's grid runs rails on M1 and M2 and straps on M5, M6 and M7, and the chip grid
uses M8 and M9, which are the block's supply pins. The chip feeds each rail from bumps on a 50 um grid, 16 um wide,
with the two rails' bumps offset by half a pitch, and three M9 straps of the rail run under every column of its
bumps. Static IR drop stays within 3% on each rail, with 2.5 mW for
each 2048x39 macro and 1.2 mW for each register file.

The outline was frozen with the RTL, from the frozen netlist's area at a starting utilization of 53% over the L,
and is handed to integration as it is. Later netlists, with scan, the clock tree and repair, fill it further but
never move it. A box of width ``W`` and height ``1.5 W`` less a notch of ``0.3 W`` by ``0.2 H`` covers
``0.94 W H``, so the L of 36,117 um2 gives ``W = sqrt(36,117 / 1.41) = 160.05 um``. The width and the notch width are
rounded to whole sites (0.054 um), the height and the notch height to whole rows (0.27 um), and the die adds a
margin of 2.16 um on every edge.

=====================================  =========================================
figure                                 value
=====================================  =========================================
frozen netlist, standard cells         30,498 cells, 4,376.9 um2 (synthesized)
macros (LEF outlines)                  14,765.1 um2
L at 53%                               36,117 um2
core box, rounded                      160.056 x 240.030 um (2,964 sites, 889 rows)
notch, rounded                         48.006 x 48.060 um (889 sites, 178 rows)
L, rounded                             36,111 um2, 53.01% filled by the frozen netlist
die box                                164.376 x 244.350 um, 40,165 um2 (at most 40,250)
die polygon (um)                       (0, 0) (164.376, 0) (164.376, 196.290) (116.370, 196.290)
                                       (116.370, 244.350) (0, 244.350)
=====================================  =========================================

The planned size is about 32,000 synthesized cells, corrected from the plan's first estimate by the first
synthesis at six stripes in flight (31,514 cells), which is the top of the accepted range. The sign-off's cell
setting is twice that, 64,000, and its size limit is 1.5 times the setting (96,000). Nothing is added to reach a
size or cut to stay under it.

Floorplan of release 1.5
^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.5 keeps the L's proportions, release 1.0's tall pairs in their places and orientations, and release
1.4's ports on their edges in their order, in an outline sized from what must fit in it rather than from a
utilization. Three things bound it:

* The bias pair stands on the core's south edge under the notch, whose lower edge lies 0.8 H above the core's, so
  ``0.8 H >= 166.6 um`` and ``H >= 208.3 um``.
* The chip's bump grid keeps its phase against the core's corner (section Bumps of release 1.5 below). The only
  VDD bump row in the north arm lies 212.5 um above that corner, so the core must reach past it:
  ``H >= 212.5 um``, ``W >= 141.7 um``.
* The die box, the core plus 2.16 um on every edge, stays within 34,000 um2, so ``W <= 146.96 um``.

Between these, release 1.5 takes the widest outline, because every micron of width goes to the centre column that
holds the window, predictor and context loop between the tall pairs. The CDF files no longer fit beside the notch:
release 1.0's stack of two quarter pairs is 60.3 um tall and would hang beside the bias pair inside its halo. They
stand in one row just above the tall pairs' halos instead. From west to east the row holds the two back-to-back
quarter pairs and then the ternary file with its pins west, so that three channels serve the five pin sides. Each
channel is 16.69 um, nine sites wider than the tall pairs', because the ternary file's track phase rounds its
origin west. The row needs 92.0 um of the north arm's 102.7 um, and the rest lies between the ternary file and
the notch, where the packer meets the compressed port.

=====================================  =========================================
figure                                 value
=====================================  =========================================
core box                               146.718 x 220.050 um (2,717 sites, 815 rows)
notch                                  44.010 x 44.010 um (815 sites, 163 rows)
L                                      30,348 um2, 63.07% filled by release 1.0's frozen netlist, against
                                       the starting utilization of 53%
die box                                151.038 x 224.370 um, 33,888 um2 (at most 34,000)
die polygon (um)                       (0, 0) (151.038, 0) (151.038, 180.360) (107.028, 180.360)
                                       (107.028, 224.370) (0, 224.370)
centre column                          33.02 um between the tall pairs (46.34 um in release 1.4)
rows under the notch                   9.44 um above the bias pair (25.37 um in release 1.4)
CDF row                                y 174.96 to 208.56 um, x 18.85 to 93.68 um
fill outside the macros                35.0% of the L less the macros' outlines by the routed cells
                                       (5,455 um2, ``signoff_15``), against 25.7% in release 1.4
=====================================  =========================================

The pins keep release 1.4's edges and order, placed by the pin script at positions scaled from release 1.4's. The
pixel pins keep their height on the west edge above the line buffers. The south pins keep their share of the
window between the tall pairs, which narrows from 46.3 um to 32.8 um. The compressed-stream pins keep their share
of each of the notch's inner edges, and every pin stands on a 48 nm track at least two tracks from the next.

Bumps of release 1.5
^^^^^^^^^^^^^^^^^^^^

The chip's bumps keep release 1.0's phase against the core's lower-left corner: VDD bump centres at
``(12.5 + 50 i, 12.5 + 50 j)`` um from that corner, which is ``(14.66 + 50 i, 14.66 + 50 j)`` um from the die's,
and VSS bumps 25 um further in both directions. Over release 1.5's L this gives 14 VDD and 11 VSS bumps (15 and 14
in releases 1.0 to 1.4). The north arm, where the CDF files draw most of the current, keeps two bumps of each
rail: VDD at (14.66, 214.66) and (64.66, 214.66), and VSS at (39.66, 189.66) and (89.66, 189.66). The VSS row runs
through the middle of the CDF row, and VDD rows lie 40 um below it and 6 um above it. The block's straps are
release 1.0's.

Floorplan of release 1.6
^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.6 keeps release 1.4's outline, pins, pin order and bump phase, release 1.0's tall pairs and release 1.4's
place of the ternary file. The two 64x256 SRAMs of the CDF store (33.25 x 46.8 um each) take the top of the north
arm, west of the notch, in place of the quarter files. Each has its 521 pins on one edge on M4, so only MY and R0
keep them on the M4 tracks. The even bank stands MY against the west edge and the odd bank R0 against the notch,
and their pin edges face one channel of 45.54 um, 16.2 um for each edge and 13.1 um between. Facing pins at one
height belong to one write-data net, which goes to both banks, or to the two inputs of one read multiplexer, so
the channel's tracks serve both edges. Placed cells are kept out of the first 4 um before each pin edge.

=====================================  =========================================
figure                                 value
=====================================  =========================================
even bank ``u_cdf.g_bank[0]``          MY at (2.160, 194.400) um, pins east at x 35.41
odd bank ``u_cdf.g_bank[1]``           R0 at (80.946, 194.400) um, pins west at x 80.946
ternary file                           R0 at (80.568, 142.560) um, as in release 1.4
macros (LEF outlines)                  16,941.0 um2 against the nine macros' 14,765.1 um2
L                                      36,111 um2, 59.0% filled by release 1.0's frozen netlist
                                       with these macros, against the starting utilization of 53%
=====================================  =========================================

Neither release 1.5 nor release 1.6 starts at the utilization of 53%. Release 1.5's L is sized for its area goal,
and release 1.6 keeps release 1.4's L for release 1.0's slot while its macros take 2,175.9 um2 more than the nine
that the L was sized for. The floorplan check reports both misses.

Budgets
-------

At the slow corner (SS, 0.63 V, 100 C) a stage has 888.8 ps less 27 ps of uncertainty, about 30 ps of skew,
15 ps of clock derate and the flop's setup (32 ps for the RVT scan flop), with the data path derated by 5%.
After the scan flop's clock-to-output (97 ps RVT, 69 ps LVT) that leaves about 650 ps of logic with RVT flops and
690 ps with LVT. A stage that ends at a macro input has about 600 ps, because the macros' 50 ps hold needs a
delay cell on most of those nets at the fast corner. A stage that starts at a macro output has about 520 ps,
because the read costs 218 ps plus 10% for the macros' typical-only view. A six-cycle loop has about 3.9 ns. The
pixel inputs have 355 ps outside the block, and the compressed outputs have 315 ps outside and come straight
from registers. Of the pixel inputs, ``s_axis_tdata``, ``s_axis_tvalid`` and ``s_axis_tuser[0]`` go straight into
registers. ``s_axis_tuser[1]``, the start-of-image marker, passes through the ingest's reload logic (a marker in a
running image closes it early and reloads the configuration) to the 86 image registers, and from release 1.4 also
to the enable of those registers' clock gate. The sign-off measured that path at +76.3 ps of setup at SS in
release 1.3 (``signoff_12``). From release 1.4 on, the sign-off's clock-gating check of that enable gives the
marker's margin. Each current part's margin inside the 355 ps budget:

=======  =======================================================  ==============
release  margin of the start-of-image marker at SS                run
=======  =======================================================  ==============
1.1      more than +90.0 ps: no path from it among the 15 worst   ``signoff_16``
1.4      +97.7 ps at the image gate's enable                      ``signoff_14``
1.5      +77.0 ps at the image gate's enable                      ``signoff_16``
1.6      +108.7 ps at the image gate's enable                     ``signoff_17``
=======  =======================================================  ==============

APB has 2.5 ns each way of a 5 ns period, so no path runs from an APB input to an APB output without a register.
SLVT cells are at most 32% of all cells.
