Bukoba-DRW interface
====================

``drw`` takes reconstructed 8x8 blocks from the decoder on its block input, decimates them and writes the result as
32-bit words to the frame-store write queue on its write port. Software configures it through an APB3 port on its own
clock. This page gives what you can see at these ports and in the registers, and the outcome wherever two events meet.
Together with the section *Filtering* of *Bukoba-DRW specification*, which defines the samples, it is enough to verify
the block. The statements here are read from the RTL, and the figures in cycles are derived from it.

Ports
-----

Inputs are sampled at the rising edge of the clock given in the table. Every output is driven by a register or by an
AND of two registers of its own clock domain, so it changes only just after a rising edge of that clock.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, at most 137.5 MHz (7.2727 ns)
   * - ``rst_n``
     - in
     - none
     - core reset, active low, may change at any time
   * - ``in_valid``
     - in
     - ``clk``
     - a beat is offered on ``in_data`` and ``in_hdr``
   * - ``in_ready``
     - out
     - ``clk``
     - the offered beat is taken at the rising edge that ends this cycle
   * - ``in_data[63:0]``
     - in
     - ``clk``
     - one row of a block, sample ``c`` (0 is the leftmost) in bits ``8c+7:8c``
   * - ``in_hdr[19:0]``
     - in
     - ``clk``
     - block header, see `Block header`_
   * - ``wr_valid``
     - out
     - ``clk``
     - a write request is presented on ``wr_addr`` and ``wr_data``
   * - ``wr_ready``
     - in
     - ``clk``
     - the queue can take requests, see `Write port`_
   * - ``wr_addr[31:0]``
     - out
     - ``clk``
     - byte address of a frame-store word, bits 1:0 always 0
   * - ``wr_data[31:0]``
     - out
     - ``clk``
     - four decimated samples, the leftmost in bits 7:0
   * - ``apb_pclk``
     - in
     -
     - APB clock, at most 50 MHz (20 ns), asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - none
     - APB reset, active low, may change at any time
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     - ``apb_pclk``
     - APB3 requester signals
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``apb_pclk``
     - APB3 completer signals
   * - ``test_mode``
     - in
     - static
     - 0 in functional use, 1 for scan test
   * - ``scan_en``
     - in
     - ``clk``
     - scan shift enable, 0 in functional use
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - see `Scan`_
     - scan chains, chain ``n`` from ``scan_in[n]`` to ``scan_out[n]``

Either clock may run at any frequency up to its rated one, in any ratio to the other. Figures in ns hold at the rated
frequencies. In this page cycle ``n`` is the ``clk`` cycle that ends at rising edge ``n``, and a value "in cycle ``n``"
is the value sampled at that edge.

Block input
-----------

A beat is transferred at a rising edge of ``clk`` where ``in_valid`` and ``in_ready`` are both high. Once the decoder
raises ``in_valid``, it must keep it high, with the same data and header, until the beat is transferred. The only
exception is a core reset (see `Resets`_). ``in_ready`` depends only on registers, never on ``in_valid`` or ``in_hdr``
in the same cycle.

Block header
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 15 73

   * - bits
     - field
     - meaning
   * - 2:0
     - block
     - 0 to 3 are the luma blocks Y0 to Y3 in Z order (Y0 top left, Y1 top right, Y2 bottom left, Y3 bottom right), 4 is
       Cb and 5 is Cr. 6 and 7 are not used.
   * - 9:3
     - mb_col
     - macroblock column
   * - 16:10
     - mb_row
     - macroblock row
   * - 18:17
     - structure
     - 0 frame picture, 1 top field picture, 2 bottom field picture. 3 is taken as a frame picture.
   * - 19
     - first
     - 1 on row 0 of every block, 0 on rows 1 to 7

A picture's first beat is a beat with ``first`` = 1, block 0, ``mb_col`` = 0 and ``mb_row`` = 0. Its structure field
applies to the whole picture. Within a picture the block keeps its own count of rows, blocks and macroblocks and reads
no header field, so a beat that looks like a first beat in the middle of a picture is taken as the next beat of that
picture.

Arrival order
~~~~~~~~~~~~~

A picture of ``W`` x ``H`` macroblocks (``W`` and ``H`` from ``PIC_SIZE``) arrives as ``6 W H`` blocks of eight beats.
Macroblocks come in raster order. Within a macroblock the blocks come as Y0, Y1, Y2, Y3, Cb, Cr, and within a block
the rows come from top to bottom. This is the only legal order. Any number of idle cycles may separate two beats. A
field picture is a complete picture of one field, with ``H`` counted in field macroblock rows.

When beats are taken
~~~~~~~~~~~~~~~~~~~~

A picture starts when its first beat is offered. The block holds that beat with ``in_ready`` low until the previous
picture's last write request has been presented, ``wr_ready`` has been high, and the configuration transfer of
`Configuration transfer`_ has completed. That transfer waits for ``CTRL.COMMIT``, so a picture never starts without a
commit. The block leaves the drain, and asks for the next picture's transfer, only in a cycle after one with
``wr_ready`` high, so a stall between pictures delays both.

From then on, with ``LANES`` = 4, ``in_ready`` in cycle ``n`` equals ``wr_ready`` in cycle ``n-1``, until the
picture's last beat (row 7 of Cr of macroblock ``W-1``, ``H-1`` by the block's own count) is taken. With ``wr_ready``
high the block takes one beat every cycle, so a block of eight beats takes 8 cycles, at the picture's edges too. After
the last beat ``in_ready`` stays low while the block finishes the picture's right-edge columns (32 cycles), drains its
pipeline and presents the last requests.

At ``LANES`` = 2, ``in_ready`` in cycle ``n`` is ``wr_ready`` in cycle ``n-1`` ANDed with a phase that changes after
every cycle that follows one with ``wr_ready`` high, so a block takes 16 cycles with ``wr_ready`` high. The number of
cycles after the last beat is not specified at ``LANES`` = 2.

Between pictures a beat that is not a picture's first beat is taken and discarded. It is taken in the first of the
second, fourth, sixth and later idle cycles of its offer that follows a cycle with ``wr_ready`` high, so these beats
are discarded at most every other cycle. This is how the rest of a picture that a core reset abandoned is drained.
Because the block decides ``in_ready`` from the beat offered in the cycle before, the offered beat must not change
before it is transferred.

Write port
----------

A request is transferred at every rising edge where ``wr_valid`` is high. There is no handshake on a single request,
and the queue must take every request that it is offered. ``wr_ready`` is flow control for the queue as a whole.

The block presents a request in cycle ``n`` only if ``wr_ready`` was high in cycle ``n-2``. A queue that drops
``wr_ready`` in cycle ``n`` therefore receives requests in cycles ``n`` and ``n+1`` at most, and none after, until
``wr_ready`` is high again. Requests can come in both of these cycles, so the block uses the allowance in full. A stall
never loses or repeats a request, and ``wr_addr`` and ``wr_data`` carry no meaning while ``wr_valid`` is low.

A picture of ``W`` x ``H`` macroblocks gives ``24 W H`` requests. Each 32-bit word of the decimated picture is written
exactly once, so within one picture no two requests meet on one address as long as the layout below keeps the planes
and lines apart. The order of the requests within a picture is free and not part of this specification. Every request
of a picture is presented before the first beat of the next picture is taken.

Frame-store layout
~~~~~~~~~~~~~~~~~~

A decimated luma plane has ``8 W`` samples per line and ``8 H`` lines, and each decimated chroma plane has ``4 W``
samples and ``4 H`` lines. Word ``k`` (samples ``4k`` to ``4k+3``) of line ``i`` (from 0) of plane ``p`` is written to
the address below. Sample ``4k`` is in bits 7:0 of the word and sample ``4k+3`` in bits 31:24.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - picture structure
     - address
   * - frame
     - ``BASE_p + i * PITCH_p + 4 k``
   * - top field
     - ``BASE_p + 2 i * PITCH_p + 4 k``
   * - bottom field
     - ``BASE_p + (2 i + 1) * PITCH_p + 4 k``

``BASE_p`` is ``LUMA_BASE``, ``CB_BASE`` or ``CR_BASE``, and ``PITCH_p`` is ``LUMA_PITCH`` for luma and
``CHROMA_PITCH`` for both chroma planes. Addresses wrap modulo 2^32. The block does not check the layout. If you give
a pitch smaller than a line or planes that overlap, two requests of a picture meet on one word, and which of them
arrives last is not specified.

Configuration registers
-----------------------

The APB port is APB3 with a 12-bit byte address. Only word accesses are defined, and ``apb_paddr[1:0]`` is ignored. An
access completes in its first access cycle, with no wait state, unless a configuration transfer holds the registers or
the APB side is in reset. ``apb_pslverr`` is valid in the cycle in which ``apb_pready`` is high. ``apb_prdata`` changes
only for reads and at the APB reset.

.. list-table::
   :header-rows: 1
   :widths: 11 15 9 15 9 7 34

   * - offset
     - register
     - bits
     - field
     - access
     - reset
     - meaning
   * - 0x000
     - ``CTRL``
     - 0
     - ``COMMIT``
     - R, write 1 sets
     - 0
     - hands the registers to the core for the next picture. Writing 0 has no effect. Cleared by a completed
       configuration transfer and by either reset, and held at 0 while the APB side sees ``CORE_READY`` = 0, see
       `Resets`_.
   * -
     -
     - 1
     - ``CLEAR_REFUSED``
     - W, reads 0
     - 0
     - new in release 1.4. Writing 1 clears ``STATUS.REFUSED``, and writing 0 has no effect.
   * - 0x004
     - ``STATUS``
     - 0
     - ``CORE_READY``
     - RO
     - 0
     - 1 while the core is out of reset, seen through a synchronizer
   * -
     -
     - 1
     - ``COMMIT``
     - RO
     - 0
     - the value of ``CTRL.COMMIT``
   * -
     -
     - 2
     - ``REFUSED``
     - RO
     - 0
     - new in release 1.4. 1 once an access has completed with ``apb_pslverr`` high, until it is cleared, see
       `Refused accesses (release 1.4)`_
   * -
     -
     - 15:8
     - ``LOADS``
     - RO
     - 0
     - completed configuration transfers since ``CORE_READY`` last rose, modulo 256. Held at 0 like ``COMMIT``.
   * - 0x008
     - ``PIC_SIZE``
     - 6:0
     - ``WIDTH_MB_M1``
     - RW
     - 0
     - picture width in macroblocks, minus 1 (``W`` = 1 to 128)
   * -
     -
     - 22:16
     - ``HEIGHT_MB_M1``
     - RW
     - 0
     - picture height in macroblock rows, minus 1 (``H`` = 1 to 128)
   * - 0x00C
     - ``LUMA_BASE``
     - 31:2
     - ``BASE``
     - RW
     - 0
     - byte address of word 0 of line 0 of the decimated luma plane
   * - 0x010
     - ``CB_BASE``
     - 31:2
     - ``BASE``
     - RW
     - 0
     - as ``LUMA_BASE``, for Cb
   * - 0x014
     - ``CR_BASE``
     - 31:2
     - ``BASE``
     - RW
     - 0
     - as ``LUMA_BASE``, for Cr
   * - 0x018
     - ``LUMA_PITCH``
     - 15:2
     - ``PITCH``
     - RW
     - 0
     - bytes from one decimated luma frame line to the next
   * - 0x01C
     - ``CHROMA_PITCH``
     - 15:2
     - ``PITCH``
     - RW
     - 0
     - as ``LUMA_PITCH``, for Cb and Cr
   * - 0x040 + 8 ``s``
     - ``COEF_H[s]``
     - 7:0, 15:8, 23:16
     - ``OUTER``, ``MIDDLE``, ``INNER``
     - RW
     - 0
     - horizontal coefficients of set ``s`` (0 to 5), each signed
   * - 0x044 + 8 ``s``
     - ``COEF_V[s]``
     - 7:0, 15:8, 23:16
     - ``OUTER``, ``MIDDLE``, ``INNER``
     - RW
     - 0
     - vertical coefficients of set ``s``, as ``COEF_H``

Bits that the table does not list read as 0. The reset values hold after the APB reset. Before the first APB reset
the registers are undefined. A block uses the coefficient set of its plane and of the picture's structure:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - plane
     - frame
     - top field
     - bottom field
   * - luma
     - 0
     - 1
     - 2
   * - Cb and Cr
     - 3
     - 4
     - 5

The coefficients are not checked. The filter formula in *Bukoba-DRW specification* holds for any values.

Access rules
~~~~~~~~~~~~

* A write to ``PIC_SIZE``, a base, a pitch or a coefficient register completes with ``apb_pslverr`` high and changes
  no register other than ``REFUSED`` if ``COMMIT`` is 1 in the cycle in which the write completes.
* A write to ``STATUS``, and any access to an offset that the table does not list (0x020 to 0x03C and 0x070 upwards
  included), completes with ``apb_pslverr`` high and changes no register other than ``REFUSED``. A refused read
  returns 0.
* A write to ``CTRL`` always succeeds. ``COMMIT`` can be cleared only by a configuration transfer or a reset, and
  writing 1 to it has no effect while it is held at 0 (see `Resets`_).
* A read that is not refused has no side effects. A read returns the values that hold in the cycle in which it
  completes.

Refused accesses (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SoC's APB bridge does not return ``apb_pslverr`` to the processor, so the block records refused accesses in
``STATUS.REFUSED``. To check a sequence of accesses, write ``CTRL`` = 0x2 before it and read ``STATUS`` after it.
Edges are counted as in `Resets`_.

* ``REFUSED`` is set at the rising edge of ``apb_pclk`` at which an access completes with ``apb_pslverr`` high, and
  it holds until it is cleared.
* A write to ``CTRL`` that completes with bit 1 = 1 clears ``REFUSED`` at the edge at which it completes. A write to
  ``CTRL`` is never refused, so a clear and a set never meet at one edge. Writing 0 to bit 1 has no effect, and bit 1
  reads as 0. Bit 0 (``COMMIT``) acts as before in the same write.
* A read returns ``REFUSED`` as it holds in the cycle in which the read completes. A read of ``STATUS`` right after a
  refused access completes two edges after it at the earliest, after its setup cycle, and returns 1. A read right
  after a clear returns 0.
* While a configuration transfer holds the registers, a clear waits with ``apb_pready`` low like every other access,
  and ``REFUSED`` keeps its value until the write completes.
* The APB reset clears ``REFUSED`` together with ``apb_prdata`` after the third edge after ``apb_presetn`` falls, and
  it does not wait for a transfer. An access that completes refused at the first or second edge of the reset is
  therefore forgotten. The first access after the reset completes at the fifth edge after ``apb_presetn`` rises at
  the earliest, and it sets ``REFUSED`` if it is refused. So does a refused access that waited through the reset.
* A core reset alone leaves ``REFUSED`` as it is.

``apb_pslverr`` is high only together with ``apb_pready``, so an access that waits is never counted before it
completes, and a write that is refused when it starts but completes after a transfer has cleared ``COMMIT`` leaves
``REFUSED`` alone. Every write to ``CTRL`` with bit 1 = 1 clears the flag, so commit with ``CTRL`` = 0x1 inside a
sequence that you check, and never clear the flag by writing ``STATUS``, which is itself refused and sets it.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The core keeps its own copy of the registers and uses only that copy during a picture. When a picture's first beat is
offered and the previous picture has been written out, the core holds the beat and requests a transfer. The APB side
answers only while ``COMMIT`` is 1. It then holds its registers, the core loads its copy, the APB side clears
``COMMIT`` and increments ``LOADS``, and the core takes the first beat. The exchange crosses four two-flop
synchronizers. Counted from the start of the cycle in which the first beat is first offered, with the core idle,
``COMMIT`` set and ``wr_ready`` high, ``COMMIT`` reads 0 in a read that completes 4 ``clk`` plus 5 ``apb_pclk`` cycles
later at the earliest and 5 ``clk`` plus 8 ``apb_pclk`` cycles later at the latest (129 to 196 ns). The beat is taken
7 ``clk`` plus 4 ``apb_pclk`` cycles to 9 ``clk`` plus 7 ``apb_pclk`` cycles after that start (131 to 206 ns). The
latest figures include an edge missed at each synchronizer and an access that completes at the edge where the
acknowledge would rise.

You program a picture by writing every register that changes and then writing ``CTRL.COMMIT`` = 1. Every picture needs
its own commit, even when no register changes. You can program the next picture as soon as ``COMMIT`` reads 0, which
means that the core has taken the previous values, and normally that happens at the start of the picture. If
``COMMIT`` is 0 when a picture's first beat arrives, the picture waits with ``in_ready`` low until you commit.

While a transfer holds the registers, every APB access waits with ``apb_pready`` low. No access completes during that
time, so software never sees a transfer in progress.

Resets
------

Each reset pin is sampled by three flops in its own clock domain, so both its assertion and its release take effect at
clock edges. Edges below are counted from the first rising edge after the pin changes. A pin change close to an edge
can be seen one edge later. Both clocks must run while a reset is asserted, and a reset must span at least two edges of
its clock to take effect. Outside a reset either clock may stop between edges. The other domain goes on, and a
configuration transfer, with any APB access that meets it, completes once both clocks run. With ``test_mode`` = 1 both
pins act on the registers directly, for scan test only.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - event
     - core reset (``rst_n``)
     - APB reset (``apb_presetn``)
   * - pin falls
     - ``in_ready`` and ``wr_valid`` are low after the second ``clk`` edge. A request presented in the cycle that ends
       at that edge is complete and correct, and a beat taken at that edge is lost with its picture. ``wr_addr`` and
       ``wr_data`` are 0 after the third edge.
     - ``apb_pready`` and ``apb_pslverr`` are low after the second ``apb_pclk`` edge, so no access completes in reset.
       ``apb_prdata`` is 0 after the third edge.
   * - state
     - From the third edge the picture in progress is abandoned. Beats taken but not yet written out are lost, and
       the core's copy of the configuration is cleared. Nothing of the abandoned picture affects a later one.
     - Every register except ``REFUSED`` clears at the fourth edge, ``COMMIT`` and ``LOADS`` included. If a transfer
       holds the registers, it completes first with the values that software committed, and the configuration
       registers clear after it. ``REFUSED`` clears after the third edge together with ``apb_prdata`` and does not wait
       for a transfer.
   * - the other domain
     - The configuration registers keep their values, and accesses complete as usual. ``CORE_READY`` reads 0 in every
       read that completes at least four ``clk`` cycles plus four ``apb_pclk`` cycles after ``rst_n`` falls, while it
       stays low. Every read that returns ``CORE_READY`` = 0 returns ``COMMIT`` and ``LOADS`` as 0, and a write of
       ``CTRL.COMMIT`` = 1 that completes in that time has no effect.
     - The core finishes the current picture with the copy that it loaded. The next picture waits for a commit.
   * - pin rises
     - The core leaves reset at the third ``clk`` edge, and no beat is taken before the fifth edge. ``CORE_READY``
       reads 1 in every read that completes at least four ``clk`` cycles plus four ``apb_pclk`` cycles after ``rst_n``
       rises. A write of ``CTRL.COMMIT`` = 1 takes effect if it completes no earlier than one edge before the first
       read that can return 1.
     - The APB side leaves reset at the third ``apb_pclk`` edge. An access may start in any cycle, and it completes at
       the fifth edge at the earliest. Reads that complete before the seventh edge return ``CORE_READY`` = 0, and later
       ones the core's state. A write of ``CTRL.COMMIT`` = 1 that completes at the fifth edge has no effect.

At power-up, assert both resets together with both clocks running, and hold them for at least eight ``apb_pclk``
cycles. The transfer handshake has no reset of its own on the APB side and is cleared through the core reset.

During a core reset, and up to the second ``clk`` edge after ``rst_n`` rises, the decoder may withdraw or change the
beat that it offers. After a core reset the block discards offered beats until a picture's first beat arrives, so the
decoder may either finish the abandoned picture or start a new one.

A core reset clears the core's copy of the configuration, and the APB side clears ``COMMIT`` and ``LOADS`` when it
sees the reset. A commit still pending when a core reset comes, or written during it, is therefore never used, a
transfer that the reset interrupts is not counted, and every picture after the reset waits for a new commit. After a
core reset, wait until ``CORE_READY`` reads 1, then commit the picture that the decoder offers next. The registers
keep their values, so if that is the picture that you programmed last, write ``CTRL.COMMIT`` = 1 alone. After the APB
reset, also wait until ``CORE_READY`` reads 1 before you commit. Hold ``rst_n`` low for at least four ``clk`` cycles
plus four ``apb_pclk`` cycles (109 ns at the rated clocks), so that the APB side sees the core reset before it ends.
After a shorter reset the APB side can see the reset only after ``rst_n`` has risen: a read before then returns the
``CORE_READY`` = 1 from before the reset, and a commit written after that read is cancelled when the APB side sees the
reset.

Where events meet
-----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a configuration register is written between the commit and the transfer
     - refused with ``apb_pslverr``, see `Access rules`_
   * - an APB access meets a transfer
     - The access waits and completes after the transfer. A configuration write then finds ``COMMIT`` cleared,
       succeeds and applies to the next picture. A read returns the values after the transfer.
   * - ``CTRL.COMMIT`` = 1 is written while ``COMMIT`` is 1
     - no change, and only one transfer follows
   * - ``CTRL.COMMIT`` = 1 is written during a core reset
     - The write completes. Once the APB side sees the reset, ``COMMIT`` is 0 whether the write came before or after.
       Commit again after the reset as `Resets`_ describes.
   * - an APB access, ``CTRL.COMMIT`` = 1 included, is in progress when the APB reset takes effect
     - The access is not aborted. It waits with ``apb_pready`` low and completes after the reset, against the cleared
       registers. A write then takes effect, except that a ``CTRL.COMMIT`` = 1 that completes at the fifth edge has
       none (see `Resets`_). End every access before you assert ``apb_presetn``.
   * - the APB reset meets a transfer that holds the registers
     - The transfer completes, and the picture uses the committed values. The registers clear after it.
   * - the APB reset comes after the commit but before the transfer
     - The commit is lost. The next picture waits for a new commit.
   * - the APB reset comes during a picture
     - The picture finishes with the values that it loaded.
   * - the core reset comes while a picture's first beat waits for its transfer
     - The transfer is abandoned and not counted in ``LOADS``, and ``COMMIT`` reads 0. If the decoder offers the beat
       again, it waits for the commit that software writes once ``CORE_READY`` reads 1, see `Resets`_.
   * - the core reset comes in the middle of a picture
     - The picture is abandoned, see `Resets`_. The last request comes in the cycle that ends at the second ``clk``
       edge after ``rst_n`` falls.
   * - an APB access comes during a core reset
     - It completes as usual, and ``CORE_READY``, ``COMMIT`` and ``LOADS`` read as `Resets`_ gives. Configuration
       writes succeed unless ``COMMIT`` is 1.
   * - a beat is offered in the cycle in which a core reset ends
     - It waits, since no beat is taken before the fifth ``clk`` edge after ``rst_n`` rises. A first beat is then held
       for the transfer, and any other beat is discarded.
   * - an APB access starts in the cycle in which the APB reset ends
     - It waits and completes at the fifth ``apb_pclk`` edge after ``apb_presetn`` rises at the earliest.
   * - ``wr_ready`` falls in the cycle in which a picture's last request is presented
     - The queue takes that request, which completes the picture. The block leaves the drain, and asks for the next
       picture's transfer, only in a cycle after one with ``wr_ready`` high, so neither the discards nor the transfer
       begin until ``wr_ready`` is high again.
   * - ``wr_ready`` falls in the cycle in which a picture's last beat is offered
     - ``in_ready`` is low in the next cycle, and the beat is taken after ``wr_ready`` rises. The result is the same.
   * - ``wr_ready`` is low during a transfer
     - The transfer completes. ``in_ready`` then follows ``wr_ready`` of the cycle before.
   * - two requests meet on one frame-store word
     - Within a picture only if the layout overlaps, and the order is then not specified. Between pictures the request
       of the later picture comes later.
   * - a picture's first beat is offered while the previous picture is still being written out
     - The beat waits with ``in_ready`` low, see `When beats are taken`_.
   * - a picture's first beat is offered while ``COMMIT`` is 0
     - The beat waits until software commits.
   * - ``COMMIT`` is set and no picture follows
     - ``COMMIT`` stays 1 and configuration writes are refused until a picture takes the values or the APB reset
       clears them.

Scan
----

In ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) the twelve chains shift from ``scan_in[n]`` to
``scan_out[n]`` on every rising edge of their clock. Chains 0 to 10 hold only ``clk`` registers and chain 11 only
``apb_pclk`` registers. With ``test_mode`` = 1 the reset pins reach the registers directly, so hold ``rst_n`` and
``apb_presetn`` high while you shift. In functional use ``test_mode`` and ``scan_en`` must be 0, and ``scan_out``
carries no information. The chain lengths and the shift clock are given in *Integrating Bukoba-DRW*, section *Test*.
