lic_engine interface specification
==================================

This page specifies what you see at the ports and registers of ``lic_engine``, fully enough to verify the block
from it. The coding itself is in the block specification. It describes release 1.3, the 1.25 GHz part whose
held pixel waits for a usable configuration (see `Held pixel`_), and releases 1.4, 1.5 and 1.6, which have its
function bit for bit. The lic_engine release 1.1 interface specification describes releases 1.1 and 1.2, which
discard that pixel when the configuration is not usable, and differs from this one only there and in
``STATUS.IDLE``. The lic_engine release 1.0 interface specification differs from that one in how ``ERRORS`` and
the status snapshot behave around an APB reset.

Ports
-----

==================  =====  =====  ==========  ============================================================
port                dir    width  clock       description
==================  =====  =====  ==========  ============================================================
``core_clk``        in     1      .           pipeline clock, 800 ps (888.8 ps in release 1.1)
``apb_clk``         in     1      .           register clock, 5 ns, asynchronous to ``core_clk``
``core_rst_n``      in     1      async       core reset, active low
``apb_rst_n``       in     1      async       register reset, active low
``s_axis_tdata``    in     16     core_clk    pixel, right-aligned
``s_axis_tuser``    in     2      core_clk    bit 0 last pixel of a stripe line, bit 1 first pixel of an image
``s_axis_tvalid``   in     1      core_clk    pixel valid
``s_axis_tready``   out    1      core_clk    pixel ready, from a register
``m_axis_tdata``    out    32     core_clk    four bytes of one stripe's stream, first byte in bits 7:0
``m_axis_tkeep``    out    4      core_clk    valid bytes of the word, from bit 0
``m_axis_tid``      out    3      core_clk    stripe number
``m_axis_tlast``    out    1      core_clk    last word of a stripe's stream for the image
``m_axis_tvalid``   out    1      core_clk    word valid, from a register
``m_axis_tready``   in     1      core_clk    word ready
``apb_paddr``       in     12     apb_clk     byte address
``apb_psel``        in     1      apb_clk
``apb_penable``     in     1      apb_clk
``apb_pwrite``      in     1      apb_clk
``apb_pwdata``      in     32     apb_clk
``apb_prdata``      out    32     apb_clk     from a register loaded in the setup phase
``apb_pready``      out    1      apb_clk     from a register
``apb_pslverr``     out    1      apb_clk     from a register loaded in the setup phase
``scan_en``         in     1      .           scan shift enable, 0 in functional use
``scan_mode``       in     1      .           held high for the whole test, 0 in functional use
``scan_in``         in     8      .           one input for each of the eight chains
``scan_out``        out    8      .           one output for each chain
==================  =====  =====  ==========  ============================================================

Every input is taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as driving 4 fF. The pixel inputs and
outputs have 355 ps outside the block, the compressed stream 315 ps and APB 2.5 ns, counted from the mean clock
arrival at the block's registers.

Pixel stream
------------

The port follows AXI4-Stream. A transfer completes at a ``core_clk`` edge with ``s_axis_tvalid`` and
``s_axis_tready`` both high. ``s_axis_tready`` is high only in a cycle in which the engine can take the next pixel
in the order given by the block specification, section "Images, stripes and pixel order": in the slot of the
pixel's stripe while an image runs, and in slot-0 cycles while the engine waits for a start-of-image marker. It is
low during a clear, while the output holds the pipeline, while the engine holds a pixel that closed an image early
(until that pixel is released, see `Held pixel`_), and while the configuration is disabled or invalid between
images. The DMA must keep a pixel stable while it
offers it, as AXI4-Stream requires.

Compressed stream
-----------------

``m_axis_tvalid`` rises only with a word in the output register, and the word stays until
``m_axis_tready`` takes it. Words of one stripe come in stream order, and words of different stripes in the order
in which they are completed. Each stripe stream of an image ends with a word that carries ``m_axis_tlast``. A
stripe that coded no pixel of an image (possible only in an image closed early) sends no word for it.

Registers
---------

The registers sit on ``apb_clk``. Addresses are byte addresses, every register is 32 bits wide, and bits not
listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 8 52

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: the engine may start images
   * - 0x004
     - ``STRIPES``
     - RW
     - 6
     - bits 2:0 stripe count ``S``, 1 to 6
   * - 0x008
     - ``DEPTH``
     - RW
     - 8
     - bits 4:0 bit depth ``B``, 8 to 16
   * - 0x00C
     - ``HEIGHT``
     - RW
     - 1
     - bits 15:0 lines per image ``H``, 1 to 65,535
   * - 0x010
     - ``WIDTH0``
     - RW
     - 1
     - bits 12:0 width of stripe 0, 1 to 4,096
   * - 0x014 to 0x024
     - ``WIDTH1`` to ``WIDTH5``
     - RW
     - 1
     - widths of stripes 1 to 5, one register each at 0x014, 0x018, 0x01C, 0x020 and 0x024
   * - 0x040
     - ``STATUS``
     - RO
     - .
     - bit 0 ``VALID``: the configuration registers hold a valid set. Bit 1 ``IDLE``: 1 while the core waits for a start-of-image marker and holds no pixel, or holds one that waits for a usable configuration, and 0 during an image, its flush round and a store clear (snapshot)
   * - 0x044
     - ``ERRORS``
     - W1C
     - 0
     - sticky bits: bit 0 ``LINE``, bit 1 ``SHORT``, bit 2 ``DROP``
   * - 0x048
     - ``IMAGES``
     - RO
     - .
     - bits 15:0 images closed since the core reset (snapshot)
   * - 0x050 to 0x064
     - ``BYTES0`` to ``BYTES5``
     - RO
     - .
     - bytes of stripe n's stream in its current or last image (snapshot), one register each at 0x050, 0x054, 0x058, 0x05C, 0x060 and 0x064

A configuration is valid when ``1 <= S <= 6``, ``8 <= B <= 16``, ``H >= 1``, and the widths of stripes 0 to
``S-1`` are each at least 1 and add up to at most 4,096. Widths of stripes from ``S`` on are ignored.

An access to an address that is not in the table, or with ``apb_paddr[1:0]`` not zero, completes with
``apb_pslverr`` high. Such a read returns 0 and such a write changes nothing. A write to a read-only register also
completes with ``apb_pslverr`` high and changes nothing.

APB timing
^^^^^^^^^^

``apb_pready`` is 0 out of reset. In any cycle outside reset in which ``apb_psel`` is high and ``apb_pready`` is
low, whatever ``apb_penable`` is, the slave loads ``apb_prdata`` and ``apb_pslverr`` and sets ``apb_pready`` for
the next cycle. An access therefore completes in its first access-phase cycle, without wait states, and one that
begins while the registers or the port are in reset waits and then completes once (see `Resets`_). A write takes effect at the edge that
completes the access (``apb_psel``, ``apb_penable`` and ``apb_pready`` high). ``apb_pready`` then falls.

Configuration
^^^^^^^^^^^^^

The core keeps its own copy of the configuration registers, refreshed continuously by a toggle handshake through
two-flop synchronizers in each direction. Each refresh copies all the registers at one ``apb_clk`` edge, so the
copy is always a set that the registers held together. When the engine accepts the first pixel of an image it
takes the latest copy for that image, and the image keeps it to the end, whatever is written later. A write
applies to every image whose first pixel is accepted 16 ``apb_clk`` cycles or more after the write completes. An
image that starts earlier may take the old or the new value, so change several registers only between images, or
clear ``CTRL.ENABLE`` first.

The configuration is usable when the core's copy has ``CTRL.ENABLE`` set and holds a valid set, and the copy was
taken after the core's second handshake since its last reset.

Held pixel
^^^^^^^^^^

A pixel that carries a start-of-image marker and closes an image early (``SHORT``) stays in the engine's input
register, and ``s_axis_tready`` stays low, until the engine releases it as the first pixel of the new image.

* When the configuration is usable at the edge that takes the pixel, the new image takes that copy. The engine
  releases the pixel once the closing image's flushes have passed (and, after the 256th image of a tag cycle, the
  clear), at the first slot-0 cycle in which the pipeline advances.
* Otherwise the pixel waits. From the last cycle of the flushes (or of the clear) the engine takes the core's
  copy every cycle, as it does at the end of an image and while it waits for a normal image start, and the first
  usable copy is the new image's configuration. It releases the pixel at the first slot-0 cycle after that copy in which the pipeline advances,
  at most 6 ``core_clk`` cycles after it unless the output holds the pipeline. A write that makes the
  configuration usable applies as under `Configuration`_: 16 ``apb_clk`` cycles after it completes the pixel has
  its copy. Registers written while the pixel waits, with ``CTRL.ENABLE`` clear, all reach the new image.
* The pixel is never discarded for want of a configuration, and the pixels after it belong to the new image:
  none of them is dropped and ``DROP`` is not set for them. ``SHORT`` is set by the close, as in every early close.
* While the pixel waits for a usable configuration ``STATUS.IDLE`` reads 1, so that software that clears
  ``CTRL.ENABLE`` and waits for ``IDLE`` before it rewrites the registers does not wait for ever. It reads 0 once
  the engine has taken the first usable copy for the new image.
* A core reset clears the held pixel. It is lost, and no ``DROP`` is set for it or for the pixels after it, which
  the engine drops silently until the next start-of-image marker, as after any core reset.
* An APB reset returns the registers to their reset values, whose ``CTRL.ENABLE`` is clear, but the core keeps
  its last copy until its first copy of an answer taken after the registers reset. That copy comes at most 8
  ``apb_clk`` cycles plus 4 ``core_clk`` cycles after ``apb_rst_n`` falls. A pixel whose image has already taken
  a usable copy is released as usual. A pixel that waits is released by a copy from before the reset only if that
  copy reaches the core within this window, and otherwise waits until a write after the reset makes the
  configuration usable (see `Requests that meet`_).

Status
^^^^^^

``STATUS.IDLE``, ``IMAGES``, ``BYTES0`` to ``BYTES5`` and the events behind ``ERRORS`` come from the core as a
snapshot refreshed continuously the same way. An event in the core shows in the registers within 16 ``apb_clk``
cycles, except across an APB reset (see `Error events and resets`_). ``BYTESn`` counts the bytes of stripe
``n``'s stream that the packer has written into its output FIFO since the stripe's first pixel of its current
image, and after that stream's last word it holds the total. A stripe that codes no pixel of an image keeps the
total of its last stream. ``IMAGES`` counts every image that closes, early closes included, at the end of its
flush round. An error bit is set when the snapshot shows a new event of its kind, and a write of 1 clears it. When
a write of 1 and a new event of the same kind meet in one cycle, the bit stays set.

Error bits:

==========  ==============================================================================================
bit         set when
==========  ==============================================================================================
``LINE``    an end-of-line marker disagrees with the line counters
``SHORT``   a start-of-image marker closes an image before the counters' end
``DROP``    a pixel without a start-of-image marker arrives after an image ended normally, and is dropped
==========  ==============================================================================================

Snapshot timing
^^^^^^^^^^^^^^^

An error event enters the crossing at a ``core_clk`` edge, its event edge. For ``SHORT`` and ``DROP`` this is the
first edge after the ``s_axis`` transfer of the pixel that causes the event. For ``LINE`` it is the second edge,
one edge later for each cycle in which the pipeline holds in between, and for a pixel that an early start-of-image
marker held it counts from the edge that releases the pixel.

A snapshot is never fresher than 3 ``apb_clk`` cycles:

* A read returns in ``STATUS.IDLE``, ``IMAGES`` and ``BYTESn`` what the core held at a ``core_clk`` edge more
  than 3 ``apb_clk`` cycles before the ``apb_clk`` edge that ends the read's setup phase.
* An error event sets its bit at an ``apb_clk`` edge more than 3 ``apb_clk`` cycles after its event edge. Outside
  the cases under `Error events and resets`_, that edge comes at most 9 ``apb_clk`` cycles plus 4 ``core_clk``
  cycles after the event edge. A read whose setup phase ends at a later edge returns the bit set.

These bounds and the windows below hold at any phase of the two clocks when the ``apb_clk`` period is longer than
four ``core_clk`` periods (3.56 ns), and they allow one extra cycle for each synchronizer whose input changes close
to an edge. In simulation no synchronizer takes that extra cycle, and a period longer than three ``core_clk``
periods (2.67 ns) is enough. The block specification derives them in section "Status handshake".

Requests that meet
------------------

=========================================================  ==================================================
case                                                       outcome
=========================================================  ==================================================
APB write of 1 to an ``ERRORS`` bit and a new event of     the bit stays set
that kind in the same cycle
APB write of 1 to an ``ERRORS`` bit that completes at      the bit ends set if the event edge comes 3
``apb_clk`` edge W, and an event of that kind              ``apb_clk`` cycles or less before W, or after W,
                                                           and clear if it comes more than 9 ``apb_clk``
                                                           cycles plus 4 ``core_clk`` cycles before W. Between
                                                           these, either. For an event that an APB reset
                                                           delays (see `Error events and resets`_) the bit
                                                           ends set if W is at or before edge 8 after
                                                           ``apb_rst_n`` rises, and clear if W is after edge 10
APB read of a status register while its snapshot changes   either the old or the new snapshot, order free
Configuration write while an image starts                  the image takes the copy from before or after the
                                                           write, each copy whole
Two stripes' words ready for the output FIFO together      both are written in one cycle, in stripe order of
                                                           their passes; the order across stripes is free
A clear and the next image's first pixel                   the pixel waits (``s_axis_tready`` low) until the
                                                           clear ends
Write that makes the configuration usable, completing at   the pixel is released with the written set when W
``apb_clk`` edge W while a held pixel waits, and an APB    comes 16 ``apb_clk`` cycles or more before the fall
reset whose ``apb_rst_n`` falls after W                    and the closing image's flushes (and any clear)
                                                           ended before the fall. Otherwise the pixel is either
                                                           released with the written set, or waits until a
                                                           write after the reset makes the configuration usable
Core reset while a held pixel waits                        the pixel is lost without ``DROP``, as under
                                                           `Resets`_
=========================================================  ==================================================

Resets
------

Each reset is synchronized in its own domain by two flops, and a third flop drives the domain's logic. The ports
(``s_axis_tready`` and ``m_axis_tvalid`` in the core, ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` in the
registers) are held by a port reset that asserts one cycle before the logic's reset and releases one cycle after
it. Counted in edges of the domain's clock after the reset pin changes, where edge 1 is the first edge whose setup
the change meets:

=============================================  =====
event                                          edge
=============================================  =====
ports driven low after the pin falls           3
logic in reset after the pin falls             4
logic out of reset after the pin rises         3
ports out of reset after the pin rises         4
first possible ``apb_pready`` after the rise   5
=============================================  =====

Hold a reset pin low for at least three cycles of its clock. A shorter pulse may be missed.

=========================================================  ==================================================
case                                                       outcome
=========================================================  ==================================================
``core_rst_n`` falls                                       ``s_axis_tready`` and ``m_axis_tvalid`` are low from
                                                           edge 3 after the fall (see above). A pixel
                                                           or word transferred before then is taken by logic
                                                           that then resets, and is lost. The stream of every
                                                           stripe open on the output ends without
                                                           ``m_axis_tlast``: the output staging buffer must
                                                           discard them when the core resets.
core reset alone, while APB runs                           the registers keep their values. ``IMAGES`` and
                                                           ``BYTESn`` return to 0 in the next snapshot, and
                                                           ``ERRORS`` keeps its bits
``core_rst_n`` rises                                       after the synchronizer the core clears its stores
                                                           (1,728 cycles, ``s_axis_tready`` low), then drops
                                                           pixels in slot-0 cycles until a start-of-image
                                                           marker. A pixel offered in the first cycle after the
                                                           reset ends waits until then
APB reset alone, while the core runs                       the registers return to their reset values. The
                                                           core finishes the image in progress with its own
                                                           copy and then, seeing ``CTRL.ENABLE`` clear, accepts
                                                           no further pixel. An image whose first pixel is
                                                           accepted up to 8 ``apb_clk`` cycles plus 5
                                                           ``core_clk`` cycles after ``apb_rst_n`` falls can
                                                           still take the configuration from before the reset
an APB access that meets the APB reset                     the access waits with ``apb_pready`` low until the
                                                           port leaves reset, then completes once, after the
                                                           registers took their reset values. A write that
                                                           completes then takes effect
an APB access in the first cycle after the APB reset ends  it completes at the first edge after ``apb_pready``
                                                           rises at edge 5, after three wait states
=========================================================  ==================================================

Error events and resets
^^^^^^^^^^^^^^^^^^^^^^^

The outcomes below are the same for ``LINE``, ``SHORT`` and ``DROP``, whose event edges are given under
`Snapshot timing`_. Edges after a pin change are counted as in the table of reset edges above. The outcome is the
bit's value after the resets, until a write of 1 or a later event changes it.

=========================================================  ==================================================
event edge                                                 bit after the resets
=========================================================  ==================================================
more than 6 ``apb_clk`` cycles plus 4 ``core_clk`` cycles  clear. The bit was set before the reset as usual,
before ``apb_rst_n`` falls                                 and the reset clears it
from 6 ``apb_clk`` cycles plus 4 ``core_clk`` cycles       either clear, or set at an ``apb_clk`` edge from
before ``apb_rst_n`` falls to 1 ``apb_clk`` cycle after    the 8th to the 10th after ``apb_rst_n`` rises
it
from 1 ``apb_clk`` cycle after ``apb_rst_n`` falls until   set, at an ``apb_clk`` edge from the 8th to the
it rises, while the APB port is held in reset              10th after ``apb_rst_n`` rises
after ``apb_rst_n`` rises, in the first cycles after the   set, no earlier than edge 8 after the rise, and
reset or later                                             within the bounds of `Snapshot timing`_ or by edge
                                                           10, whichever is later
more than 4 ``apb_clk`` cycles plus 2 ``core_clk`` cycles  set as usual. A core reset alone keeps ``ERRORS``
before ``core_rst_n`` falls
later, up to edge 4 after ``core_rst_n`` falls             either, because the core reset clears the event
                                                           counts that no status answer has carried yet
before a core reset whose pin falls before ``apb_rst_n``   clear after both resets. The core reset clears the
rises                                                      counts of the events that the APB reset would
                                                           report
before a core reset whose pin falls 5 ``apb_clk`` cycles   as for each reset alone, in the rows above
plus 2 ``core_clk`` cycles or more after ``apb_rst_n``
rises
before a core reset whose pin falls less than 5            either
``apb_clk`` cycles plus 2 ``core_clk`` cycles after
``apb_rst_n`` rises
in an image that starts after a core reset and an APB      set as usual when the event edge comes more than 4
reset, when the core reset ended first                     ``core_clk`` cycles after edge 9 after ``apb_rst_n``
                                                           rises, and either if it comes earlier
=========================================================  ==================================================

Unless a core reset meets it, every event that the last status copy before an APB reset did not carry is
reported after the reset, because the snapshot registers keep that copy through the reset and the first copy
after it is compared with it. The first three rows only place the pin edges against that last copy. Until the
first copy after the reset, taken at an ``apb_clk`` edge from the 7th to the 9th after ``apb_rst_n`` rises,
``STATUS.IDLE``, ``IMAGES`` and ``BYTESn`` show the last snapshot before the reset, and after power-up they are
undefined until then.

The rows hold when ``apb_rst_n`` stays high for at least 7 ``apb_clk`` cycles between two APB resets. After a
shorter pause an event that enters before the second reset may leave its bit clear. No bit is ever set without an
event of its kind, provided that at power-up you keep ``core_rst_n`` low until ``apb_rst_n`` has been low for four
``apb_clk`` edges. A core that leaves reset earlier can answer requests that the APB side makes before its reset
synchronizer has filled, and ``ERRORS`` may then show a bit after the APB reset that no event set.
