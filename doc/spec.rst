Bukoba-DRW specification
========================

Bukoba-DRW is the reference writer of a low-cost HD set-top decoder. It takes each reconstructed 8x8 block of a 4:2:0
MPEG-2 picture, decimates it 2:1 in both directions with a separable 6-tap filter, and writes the result to the frame
store, where it is the decoder's only reference picture. Motion compensation later upsamples it. The decimation must
equal the reference model bit for bit, or the prediction drifts over a group of pictures. The block is one flat level,
``drw``, in IHP SG13G2 at 137.5 MHz, with eight 256x32 single-port SRAMs.

The ports, registers, resets and the write-port rule are in *Bukoba-DRW interface*. The floorplan, power grid and
clock tree are derived in *Bukoba-DRW floorplan*.

Filtering
---------

Each plane of a picture (luma ``16 W`` x ``16 H`` samples, Cb and Cr ``8 W`` x ``8 H`` each) is filtered on its own,
first horizontally and then vertically, and the result is exactly what whole-picture filtering gives.

For a line ``x[0..N-1]`` of a plane, the decimated line ``y[0..N/2-1]`` is

.. code-block:: text

   y[j] = clip( ( a*(x[2j-2] + x[2j+3]) + b*(x[2j-1] + x[2j+2]) + c*(x[2j] + x[2j+1]) + 64 ) >> 7 )

where ``a``, ``b`` and ``c`` are the outer, middle and inner coefficients of the selected set (signed 8-bit), ``>>`` is
an arithmetic shift (a floor), and ``clip`` limits to 0 to 255. Samples outside the line repeat the nearest edge sample
(``x[-2] = x[-1] = x[0]`` and ``x[N] = x[N+1] = x[N-1]``). Every intermediate is exact: the pair sums are 9 bits, the
products 17 bits and the total 19 bits signed.

The horizontal pass filters every line of the plane and clips. The vertical pass then filters every column of that
result, with the same rule and the vertical coefficients. A field picture is a picture of one field, so both passes
stay within the field. Its decimated lines go to alternate lines of the frame store (see *Bukoba-DRW interface*,
section *Frame-store layout*).

The coefficients are not checked. A set normally sums to 128 (``2(a + b + c) = 128``), and the hardware computes the
formula above for any values.

The Python reference model (``model/drw_model.py``) implements this section and the frame-store layout, and produces
the test vectors in ``tests/cases``.

Data flow
---------

A block passes through five stages. The numbers below are for ``LANES`` = 4, where one beat enters per cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stage
     - work
   * - input
     - registers the beat at the west edge and attaches a row token from the boundary tracker
   * - horizontal
     - forms a 12-sample window from the row and the left neighbour's four rightmost samples, and computes four
       decimated columns in four lanes
   * - vertical
     - collects the block's eight horizontal rows and the four held rows of the block above, and computes up to five
       decimated rows of four columns
   * - output
     - completes whole frame-store words, forms the address and presents the write request
   * - boundary tracker
     - counts rows, blocks and macroblocks, marks edges, selects coefficient sets and schedules the right-edge columns

Window alignment
~~~~~~~~~~~~~~~~

Block column ``b`` of a plane holds samples ``8b`` to ``8b+7``. Decimated column ``4b+3`` needs samples ``8b+8`` and
``8b+9`` from the right neighbour, which has not arrived. Each block therefore computes the four decimated columns
``4b-1`` to ``4b+2``: lane 0 finishes the left neighbour's last column, and lanes 1 to 3 compute the block's first
three. This set of four columns is the block's window, and everything downstream of the horizontal lanes works in
window alignment. The vertical pass does the same with rows: a block in block row ``R`` gives decimated rows ``4R-1`` to
``4R+2``, and rows ``4R+3`` is finished by the block below.

Edges
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - rule
   * - left edge (``b`` = 0)
     - the left samples are ``x[0]`` repeated. Column ``-1`` does not exist, so lane 0 is free, and it computes the deferred
       right-edge column (below).
   * - right edge
     - column ``4b+3`` of the last block of a plane line is computed in lane 0 of the left-edge block of the same plane
       and half in the next macroblock row, from the four samples that the column store still holds, with ``x[N]`` and
       ``x[N+1]`` repeated. After the last block of a picture, four flush blocks do the same for the last macroblock row.
   * - top edge (``R`` = 0)
     - the held rows are row 0 repeated, and row ``4R-1`` is not produced.
   * - bottom edge
     - a fifth row ``4R+3`` is produced, with rows 8 and 9 repeating row 7.

Deferring the right-edge column keeps every block at eight cycles, so a macroblock row takes exactly ``8 * 6 W`` cycles.
Computing it at once would cost the four right-edge blocks of each macroblock row a second horizontal pass per row
(32 cycles per macroblock row, 0.6% at 1,920 samples, which would break the throughput target).

Row token
~~~~~~~~~

The tracker attaches to every row that enters the horizontal stage:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - meaning
   * - ``plane``, ``half``
     - luma, Cb or Cr; for luma, whether the block is in the upper (Y0, Y1) or lower (Y2, Y3) half of the macroblock
   * - ``row``
     - 0 to 7
   * - ``block_col``, ``block_row``
     - ``b`` and ``R`` within the plane
   * - ``left``, ``top``, ``bottom``
     - edge flags of the block
   * - ``extra``
     - lane 0 computes the deferred right-edge column, of block row ``R'`` (``R-2`` for luma, ``R-1`` for chroma) and
       column ``b'`` (the plane's last), with its own ``top'`` and ``bottom'``
   * - ``flush``
     - a flush block: only lane 0 is valid, and no SRAM is accessed
   * - ``set``
     - coefficient set ``3 q + t``

The token is formed in the cycle in which its beat is taken, from the tracker's counters. The counters themselves step
one cycle later, on the input stage's registered copy of the take, and the token logic adds that pending step. This
keeps the ``in_valid`` port out of the counters' carry logic, and the token, ``in_ready`` and the picture sequence
behave exactly as if the counters stepped at once.

Horizontal stage
~~~~~~~~~~~~~~~~

The edge-column store holds, for each of 32 rows (16 luma rows of the macroblock row, 8 Cb, 8 Cr), the four rightmost
samples of the last block that passed in that row. A row reads its store row and writes its own four rightmost
samples back in the same cycle. Lane ``l`` takes window samples ``2l-4`` to ``2l+1``, where -4 to -1 are the store's
samples. At the left edge they are ``x[0]`` repeated, and in an ``extra`` row lane 0 takes the store's four samples
followed by the last one twice.

Each lane is ``drw_filter_lane``: pair sums, then products, then the sum with rounding and clipping, in three register
stages. Every lane keeps its own coefficient copy, loaded when a block's first row enters its multiply stage, so
horizontal and vertical lanes change sets at different cycles and no row is filtered with another block's set.

Edge-row banks
~~~~~~~~~~~~~~

The eight banks hold the horizontally decimated rows 4 to 7 of the block row above. Bank ``k`` (0 to 3) holds luma row
``4+k`` and bank ``4+k`` the same row for Cb and Cr. Word ``b`` holds window columns ``4b-1`` to ``4b+2`` of block column
``b`` (byte ``l`` is window column ``l``), so a block reads exactly one word from each of its four banks and later
writes one whole word back at the same address. Luma uses addresses 0 to 255, Cb 0 to 127 and Cr 128 to 255. No bit mask
is used.

Every bank has its own write data, address and enable registers, loaded in parallel from the last horizontal stage,
so that each set can be placed in the channel beside its macro. The write data registers of banks ``k`` and ``4+k``
take row ``4+k`` when it leaves the lanes, whatever the plane. When a block's row 0 leaves the lanes, the enable and
address registers of its four banks take a read, and when row 7 leaves, they take a write of rows 4 to 7. The macro
performs the access at the next edge. Like every other stage, a registered access waits while the registered
``wr_ready`` is 0, because the macro's enable is the enable register ANDed with the banks' copy of ``wr_ready``.

Reads and writes come from different rows of one pipeline, so a read and a write never meet in one cycle, and each
block reads before it writes. A word written by one block is read next by the block below it, which comes at least
one block later. Read data is captured by flops at the macro's pins with nothing else on that path, because the
macro's clock-to-output is 5.19 ns at the slow corner. The capture comes at least two cycles after row 0 leaves the
lanes and always before row 4 reaches the vertical window.

The deferred column (window column 0 of a left-edge block in ``extra`` mode) has no bank word. Its rows 4 to 7 are
held in flops, four rows of 8 bits for each plane (96 flops). They are written when row 7 leaves the lanes, from the
bank write data registers and the lanes' row 7, and read when row 4 enters the vertical window.

Vertical stage
~~~~~~~~~~~~~~

The vertical window holds, for each of the four window columns, the four held rows and the block's eight horizontal
rows. It has a fill buffer, which the horizontal rows shift into, and a read buffer, which takes the whole block when
row 7 arrives, so one block is filtered while the next one's rows arrive and the lanes see no buffer-select
multiplexer. The held rows and the block token enter with row 4, after the bank read of row 0 has been captured. A
block's vertical pass takes five cycles (``k`` = 0 to 4), one output row of four columns per cycle. Output ``k`` is
decimated row ``4R-1+k`` and uses window rows ``2k-4`` to ``2k+1``. Each lane has its own block row and edge flags,
because in an ``extra`` block lane 0 works on another block row than lanes 1 to 3. Output ``k`` = 0 is invalid at the
top edge, and ``k`` = 4 is valid only at the bottom edge.

Output stage
~~~~~~~~~~~~

A window's columns 1 to 3 are the first three samples of frame-store word ``b``, and column 0 is the last sample of
word ``b-1`` (or word ``b'`` for the deferred column). The writer keeps the first three samples of each pending word in
four slots (luma upper half, luma lower half, Cb, Cr), five rows each. Lane 0's output completes the slot's word,
which is written at once, and lanes 1 to 3 fill the slot again in the same cycle. So each vertical cycle gives at most
one request.

The address is ``BASE + line * PITCH + 4 * word``, with the line doubled plus the parity for field pictures. No
multiplier forms it. Each slot has a row base register, which holds the address of word 0 on the picture line above
the slot's current block row ``R'`` (line ``4R'-1``). Output ``k`` of that block row lies ``k`` line steps below the row
base, where a line step is ``PITCH`` in a frame picture and ``2 PITCH`` in a field picture. Three times each pitch is
held in a register, and the other multiples are shifts. The address then takes these pipeline stages, and no path
through a stage holds more than one addition.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - stage
     - work
   * - request
     - registers the data, the word, the slot, ``k`` line steps, and an addend for the row base: the offset of the
       slot's first row for its first request in the picture, one macroblock row of line steps (8 for luma, 4 for
       chroma) when the prior macroblock row has changed since the slot's previous request, or else 0
   * - line
     - adds the addend to the slot's row base and writes the sum back to the slot, and adds the word to the ``k``
       line steps
   * - address
     - adds the two in the low 18 bits
   * - port
     - adds that carry to the upper 12 bits, in the request register behind ``wr_valid``

When a slot's first request in a picture enters the request stage, the slot's row base register takes the plane's
base. The addend of that request then moves it to line ``-1`` of the picture, or to line 3 for the lower luma half.
The row base of block row 0 can lie below the plane's base and wrap below address 0. Its output ``k`` = 0 is never
written, and every sum is taken modulo 2^32, so the wrap does no harm.

One bit per slot tells a change of row: the lowest bit of the prior macroblock row of the slot's last request. This is
enough because the prior macroblock rows of a slot's successive requests start at 0, never decrease and never skip a
row. The blocks of a slot arrive in raster order. In macroblock row ``m`` the slot's left-edge block comes first, and
below row 0 it writes the deferred column of row ``m-1``. Every other block of row ``m`` writes its left neighbour's
column in row ``m``, and the four flush blocks write row ``H-1`` after all others. Each of the rows 0 to ``H-1`` reaches
every slot, because the outputs ``k`` = 1 to 3 of a deferred column are always written. The two luma slots each see
one block row per macroblock row.

The slot flags are cleared while the boundary tracker is idle. It is idle between pictures, when the pipeline is empty,
and throughout a core reset. The bases, pitches and structure do not change within a picture. The registers with three
times each pitch and the lower half's first offset follow the pitches and the structure one cycle late. The core takes
the structure when a picture's first beat is offered and loads the pitches before it takes that beat. A slot's first
request is always output ``k`` = 1, which reads the lower half's first offset in the lower luma slot, and three times a
pitch is first read by a request of output ``k`` = 3. Neither comes before the picture's second block, because the first
block makes no request, and the second block's first request enters the request stage 9 cycles after its last beat is
taken. A stall holds the request, line and address stages and the slot registers together, so each request updates its
slot exactly once. With ``LANES`` = 4 and ``wr_ready`` high, a block whose last beat is taken in cycle ``n`` presents its
requests in cycles ``n+13`` to ``n+17``, where cycle ``n`` ends at clock edge ``n`` as in *Bukoba-DRW interface*. Only
the fifth row of a bottom block is presented in cycle ``n+17``.

Picture sequence
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - state
     - behaviour
   * - idle
     - A beat that is not a picture's first beat is taken and discarded in the first of the second, fourth, sixth and
       later idle cycles of its offer that follows a cycle with ``wr_ready`` high. A first beat is held, and the core
       requests a configuration transfer.
   * - load
     - waits for the transfer to complete, then loads the copy and takes the first beat
   * - run
     - takes ``6 W H`` blocks, then stops taking beats
   * - flush
     - sends the four flush blocks of eight rows each
   * - drain
     - waits until the pipeline is empty and the last request has been presented, then goes to idle

Stall
-----

``wr_ready`` is registered by several flops that all sample the port directly at the same edge (``wr_ready_west_q``
beside the input stage, ``wr_ready_east_q`` beside the writer, and copies beside the lanes and banks). While the
registered value is 0, every pipeline stage, both edge stores, the vertical window and every SRAM enable hold at the
next edge, ``in_ready`` is low in the same cycle, and the request register drops ``wr_valid`` instead of holding it.
The requests presented in the two cycles after ``wr_ready`` falls at the port are therefore the last ones. No register
may be added between the port and any of these flops, because the queue's allowance of two requests is used in full.
The stall, ``in_ready`` and the coefficient nets carry no timing exception.

Clocks, resets and crossings
----------------------------

``clk`` runs everything except the register file and its half of the transfer handshake, which run on ``apb_pclk``. The
clocks are asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - crossing
     - scheme
   * - transfer request, core to APB
     - level, ``drw_sync2``
   * - transfer acknowledge, APB to core
     - level, ``drw_sync2``; its synchronized rising edge enables the load of the core's copy
   * - configuration registers, APB to core
     - held steady by the APB side from the acknowledge until the request falls; loaded by the enable above
   * - core out of reset, core to APB
     - level, ``drw_sync2``, read as ``STATUS.CORE_READY``

The handshake is four-phase: the core raises the request, the APB side raises the acknowledge and holds its registers,
the core loads its copy and drops the request, and the APB side drops the acknowledge and clears ``COMMIT``. No other
signal crosses.

Each reset pin goes through ``drw_reset_sync`` in its own domain: three flops that sample the pin, so both assertion and
release are synchronous. The second flop resets the registers that drive ``in_ready``, ``wr_valid``, ``apb_pready`` and
``apb_pslverr``, and the third resets everything else, one edge later, so a port never shows a request whose data has
already been cleared. In ``test_mode`` the pin reset goes to both outputs directly. The APB register file clears
synchronously while its reset is active and no transfer is in progress. ``COMMIT`` and ``LOADS`` are also held at 0
while the core-ready synchronizer reads 0, so a core reset cancels a pending commit and a transfer that it cuts short
is never counted.

Scan and clock gating
---------------------

Clock gates are instantiated in the RTL through ``drw_clock_gate`` (``sg13g2_slgcp_1``), with their test enable on
``scan_en``: one for each lane's pipeline stage, each store row and each vertical buffer, two for each writer slot
(its word slot and its row base), and one for the core's configuration copy. Their enables include the stall, except
the configuration copy's, which is the load of the transfer handshake (``drw_cfg_sync``) and loads once a transfer. The flow replaces every flop with a scan flop and
stitches twelve chains by location, eleven in the ``clk`` domain and one in the ``apb_pclk`` domain, each within 5% of
the longest, with no lock-up latches. No chain ends on a synchronizer's first stage. The flop counts set the number: the
RTL has 5,194 ``clk`` flops and 472 ``apb_pclk`` flops after synthesis (``make synth``), which gives core chains of 472
or 473 flops and an APB chain of 472 (99.8%). Ten core chains of 520 would leave the APB chain at 90.8%, and nine of 578
at 81.7%.

Transition limits
-----------------

Both modes' constraints, and the hand-off constraints written from them, hold every pin to these transitions at
every corner.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - pins
     - limit
     - reason
   * - data
     - 1.0 ns
     - Under a seventh of the 7.27 ns ``clk`` period, where the kit's default of 2.507 ns would spend a third of
       the cycle in one edge. It also keeps every input transition below the kit's last but one table index
       (1.263 ns), so delays are interpolated inside the tables and never read at their edge.
   * - clock network
     - 0.22 ns
     - Keeps every flop and SRAM clock pin under the plan's 150 ps at the typical corner, which is where the
       clock check of sign-off reads it. The kit's slow edges are about 1.5 times its typical ones
       (``sg13g2_buf_8`` at 65 fF: 0.419 ns slow, 0.272 ns typical).

The resizer works to these limits at placement and global route with a fifth of the slew limit in hand, and builds
fanout trees, the scan enable's and the resets' among them, from ``sg13g2_buf_2`` up. ``sg13g2_buf_1`` is kept out of
every repair, global placement's included (the clock step's balance buffers, which delay early leaves, are the only
``sg13g2_buf_1`` in the block). The ECO round works on the extracted parasitics: it sizes up the driver of any pin
that still breaks a limit, and before its repair rounds it brings every clock network pin to 0.20 ns at slow, by
sizing up a clock buffer or moving an over-limit clock buffer half-way to its driver.

Note that OpenSTA applies a clock's ``-clock_path`` limit only while the clock is ideal. With the tree propagated,
sign-off's electrical check holds the clock network to the data limit, so ``make clock-check`` holds every input pin of
both clock networks to the clock limit that the constraints set. The clock step repairs the tree to 0.13 ns on
placement parasitics, since those read long leaves up to 1.6 times faster than the routed wires. It leaves the nets
between the tree's own buffers in their shape, and one such branch of 320 um reached 0.239 ns once routed (run 28),
which is why the ECO round checks the clock network again.

Spare cells
-----------

The block carries 336 spare cells for metal-only changes, about 1% of the placed cells, in 28 clusters of twelve.
They are counted apart from the planned size.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - cell
     - per cluster
     - use
   * - ``sg13g2_inv_2``
     - 2
     - inversion, small delay
   * - ``sg13g2_nand2_1``
     - 2
     - gating, decoding
   * - ``sg13g2_nor2_1``
     - 2
     - gating, decoding
   * - ``sg13g2_a21oi_1``
     - 1
     - AND-OR terms
   * - ``sg13g2_o21ai_1``
     - 1
     - OR-AND terms
   * - ``sg13g2_mux2_1``
     - 1
     - selection
   * - ``sg13g2_buf_2``
     - 1
     - repeating a changed net
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a new register, scan flop with reset

The clusters are placed after global placement. The standard cells outside the channel fences are halved along the
wider side of their spread until there are 28 groups of equal count, and each cluster sits at the median of its
group, so the clusters follow the cell density of every unit and none sits in a channel between banks. The
legalizer of the placement stage places them, and they are fixed (``FIRM``) from then on.

Every input of a spare, the clock and reset of the flops included, is tied low by a ``sg13g2_tielo`` of its own
cluster, with at most eight inputs on each tie cell. A spare flop therefore stays in reset with its output at 0.
The outputs are left unconnected. A spare is named ``spare_<cluster>_<type>_<n>``, its tie cells
``spare_<cluster>_tielo_<n>`` and their nets ``spare_<cluster>_low_<n>``. Every spare cell and tie net is
``dont_touch``, the flops from the clock step on, since the tree builder stops on a ``dont_touch`` flop. So no repair
sizes, moves or buffers them. No spare is on a scan chain.

``make spare-report`` lists every spare with its type, location and nearest unit, and for each cluster the nearest
``clk`` leaf net that has room for one more clock pin under the fanout limit of 8. It fails when a spare is missing,
connected, loose or not fixed.

A metal-only change uses them as follows:

#. Clear ``dont_touch`` on the spare and on its tie net, since the database refuses any connection to either
   (ODB-0369, ODB-0372).
#. Move the spare's inputs from the tie net to the changed nets, and its output to its loads.
#. For a spare flop, move ``CLK`` to the ``clk`` leaf net that the report names for its cluster, ``RESET_B`` to
   the reset net of the unit that it joins. ``SCE`` and ``SCD`` stay tied, so the new flop is not on a chain.
#. Route only the changed nets (incremental global route, then detailed route), with every other wire and the
   base layers unchanged, and run sign-off on the result.

Release 1.4 used the procedure for the first time (``eco/refused.tcl``, run 34), and met the following:

* The final netlist seldom holds a term in the polarity that the new logic wants. The change was mapped onto the
  nets that exist, checked by their drivers, and sign-off's equivalence check proves it against the patched RTL. A
  term that is always 0 where it is read (``ack_next`` in the read of ``STATUS`` bit 2) can take a new signal by
  moving one pin of the existing gate, which saves spares.
* Every net that gains a load must stay within the fanout limit of 8. Release 1.4's inverted ``write_done`` already
  drove eight pins, so a spare inverter makes another copy of it, and the script refuses any join over the limit.
* The report lists a ``clk`` leaf for each cluster, but a change in the APB domain needs an ``apb_pclk`` leaf and a
  net of the APB reset tree. The script finds both by walking the trees from their roots and takes the nearest net
  with fewer than 8 loads.
* A net of the frozen netlist can lie far from the nearest cluster. Release 1.4's copy of ``apb_pwdata[1]``
  inverted runs about 500 um to cluster 25.
* The router's incremental mode on the final database routes every net again, not only the changed ones (15 nets
  asked for, 99,532 vertical wires in its track assignment). The stage therefore routes in a copy of the database in
  which every other net is held as fixed special wires, and writes the new wires back into the edited database. A
  held net that a new wire cannot clear is routed again in the next round, up to four rounds.
* The router crashed (signal 11 in ``updateDbAccessPoints``) when the copy was read from ``.odb``, so the copy is
  handed to it as DEF.
* Pin access of the whole block takes about a minute of each round at 8 threads, however few nets change.
* A used spare flop is the one flop on no chain. It takes its functional input in shift and capture, and the scan
  patterns must mask what it feeds (*Bukoba-DRW verification*, section *Scan*).

Release 1.5 used it a second time, on release 1.4's database (``eco/core_reset.tcl``, run 36), and met the following:

* A term that the frozen netlist feeds to many gates through a buffer tree that also serves other logic cannot be
  changed at its root. The new clear of ``COMMIT`` and ``LOADS`` is built once on spares and the nine gates' clear
  pins move to it, in both polarities.
* Cluster 25 had no inverter left, so a NAND2 with both inputs on one net stands in for one. After release 1.5 the
  cluster has an ``sg13g2_o21ai_1``, an ``sg13g2_mux2_1`` and an ``sg13g2_sdfrbpq_1`` free.
* A net that only gains a load is routed again whole. ``core_ready_sync``'s old wire had one Via4 to Metal5, so the
  revision changes the masks of Metal1 to Metal5 and Via1 to Via4.
* A tie net whose every load moves keeps its tie cell and has no wire.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - module
     - job
     - storage
   * - ``drw_in_stage``
     - input register, ``in_ready``, west copy of ``wr_ready``
     - 90 flops
   * - ``drw_tracker``
     - counters, edge flags, row tokens, picture sequence
     - 300 flops
   * - ``drw_col_store``
     - edge-column store, 32 rows x 4 samples x 8 bits, gated per row
     - 1,024 flops
   * - ``drw_hfilt``
     - horizontal window and ``LANES`` lanes
     - 600 flops
   * - ``drw_filter_lane``
     - one lane, for both filters
     - 
   * - ``drw_row_banks``
     - eight SRAM wrappers with their own write data, address and enable registers, read capture, deferred-column
       flops
     - 700 flops, 8 macros
   * - ``drw_vfilt``
     - vertical window and ``LANES`` lanes
     - 900 flops
   * - ``drw_writer``
     - word slots, row bases, address, request register, east copy of ``wr_ready``
     - 950 flops
   * - ``drw_apb_regs``
     - APB3 register file
     - 450 flops
   * - ``drw_cfg_sync``
     - handshake and the core's configuration copy
     - 450 flops
   * - wrappers
     - ``drw_sram_256x32``, ``drw_clock_gate``, ``drw_sync2``, ``drw_reset_sync``
     - 

``LANES`` is 2 or 4, the values that divide a row's four window columns. The elaboration stops on any other value.

RTL freeze
----------

The RTL was frozen at commit ``33457c1``, after the changes that the placement reports and the scan balance asked
for. The outline that it was fixed against is a die of 1655.64 x 1103.76 um with a core of 1634.88 x 1088.64 um,
sized at 53.01% starting utilization from the first synthesis. The frozen RTL fills 53.18% of that core at the
floorplan. A later RTL change needs a reason from a report, a review or a failing test, and its commit names it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change after the freeze
     - reason
   * - The writer forms each address from a row base per slot that advances by one macroblock row, instead of
       multiplying the line by the pitch for every request (section *Output stage*). The write requests, their order,
       their cycles and the stall rule at the port are unchanged.
     - Run 14 missed setup at the slow corner by 1.974 ns (TNS -25.95 ns on 35 endpoints), all on the writer's
       address stages. Their 188 registers spread over 1 mm, and the nets of the line times pitch product went round
       the north banks.
   * - The core's configuration copy in ``drw_cfg_sync`` is clocked through its own clock gate, whose enable is the
       copy's load enable, instead of holding its value through a feedback multiplexer on the free clock. The loaded
       values and the cycle of each load are unchanged.
     - The power table of release 1.2 (run 31, ``make power-table``) gives the copy's 420 flops 2.51 mW on the free
       clock, the largest share of any register that no gate covers, while they change once a picture.

The change adds 117 flops to the writer (948 against 831 at synthesis). The upper six bits of the prior block row are
no longer read, so synthesis drops 60 token flops in the tracker and both filters, and the ``clk`` domain grows from
5,137 to 5,194 flops. The reworked RTL fills 53.26% of the core at the floorplan (``make floorplan``). The gated
configuration copy keeps the flop count and drops the copy's 420 multiplexers, so the RTL of release 1.3 fills 52.76%
(``make floorplan-check``).
