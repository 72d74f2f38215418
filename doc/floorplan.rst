Bukoba-DRW floorplan
====================

``drw`` is a 3:2 rectangle with the data flowing from west to east. The block input, the edge-column store and the
horizontal lanes take the west third. The eight edge-row banks form two stacks in the east two thirds, luma against
the north edge and chroma against the south edge, and the band between the stacks holds the bank capture registers,
the vertical window and lanes, the boundary tracker and the writer. The APB register file sits in the northwest under
its pins. The floorplan, pin, macro, grid and scan scripts are in ``flow/``, and ``make floorplan-check`` holds the placed
design to the figures on this page.

Outline
-------

The outline is sized for 53% utilization at the floorplan. The cells of the first synthesis of the full RTL
(``LANES`` = 4) are counted without the buffers that synthesis inserts, since the floorplan removes them, and every
flop is counted as the scan flop that replaces it (``sg13g2_sdfrbpq_1``, 63.504 um2).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - item
     - count
     - area (um2)
   * - logic cells, clock gates and ties
     - 21,124
     - 204,990
   * - flops as scan flops
     - 5,393
     - 342,477
   * - SRAM macros (416.64 x 118.78 um)
     - 8
     - 395,908
   * - total
     -
     - 943,375
   * - core at 53%
     -
     - 1,779,952

The first synthesis had 32,757 cells, of which 6,232 were buffers. Without buffers and macros that is 26,517 cells
with four lanes, and the same RTL with ``LANES`` = 2 gave 19,349 (4,853 flops). Four lanes come nearer the planned
23,800 cells, so ``LANES`` stays at 4.

The core is 3,406 sites wide and 288 rows high, the nearest fit to that area at 3:2. The die adds about 10 um on each
side for the pins and is exactly 3:2.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - die
     - core
   * - lower left (um)
     - 0, 0
     - 10.08, 7.56
   * - upper right (um)
     - 1655.64, 1103.76
     - 1644.96, 1096.20
   * - size (um)
     - 1655.64 x 1103.76
     - 1634.88 x 1088.64
   * - area (um2)
     - 1,827,429
     - 1,779,796

The core holds 52.99% at the floorplan with those figures, and 52.24% with the RTL as it stands now. The clock tree and
repair then raise it, and ``make floorplan-check`` fails once the floorplan figure leaves 52% to 54%, which is when the
outline must be derived again.

Note that the flops are reset flops throughout, so a flop without a reset has its reset pin tied high. The floorplan
keeps one tie cell for each constant (``SKIP_REPAIR_TIE_FANOUT``) because a tie cell for each of the 5,000 such pins
would add two points. After the placement stage's sizing, ``flow/ties.tcl`` splits each tie net by the loads'
positions into groups of at most 8, the kit's fanout limit, with a tie cell at each group's centre (about 730 cells).
A single tie net across the core also made each antenna check of the router take 15 minutes, against 13 seconds with
the split nets (run 13).

The 28 clusters of spare cells (specification, section *Spare cells*) are placed after global placement and add 336
spare cells and 112 tie cells, 6,858 um2 or 0.39 points of the core. The floorplan figure above is taken before them.

SRAM banks
----------

The banks are placed by ``flow/macros.tcl``, which finds them by instance name (``u_banks.g_bank[K].u_sram.u_macro``).
All signal pins of the macro lie on its bottom edge, so the north stack keeps the macro's own orientation (pins facing
south) and the south stack is mirrored about the x axis (pins facing north). Both stacks are centered in the east two
thirds on the site grid, and the outer rows are flush with the core edge.

.. list-table::
   :header-rows: 1
   :widths: 15 25 20 20 20

   * - bank
     - plane, row held
     - lower left x (um)
     - lower left y (um)
     - orientation
   * - 0, 1
     - luma rows 4, 5
     - 643.20, 1139.84
     - 977.42
     - R0
   * - 2, 3
     - luma rows 6, 7
     - 643.20, 1139.84
     - 798.64
     - R0
   * - 4, 5
     - chroma rows 4, 5
     - 643.20, 1139.84
     - 186.34
     - MX
   * - 6, 7
     - chroma rows 6, 7
     - 643.20, 1139.84
     - 7.56
     - MX

Each stack is 913.28 um wide (two banks and an 80 um gap) and 297.56 um high (two banks and a 60 um channel), which
leaves about 88 um between each end of a stack and the core's 1/3 line or its east edge, and a band of 493.5 um
between the stacks.

Channels and tracks
-------------------

Metal1 to Metal4 are blocked over every bank, except a 1 um strip along the pin edge that keeps the pins reachable on
Metal2, and Metal5 runs horizontally. So nothing crosses a bank vertically, and the nets of an outer bank leave its
60 um channel only through the 80 um gap between the columns or along the channel to the stack's ends. Each outer
bank uses 75 signal pins (8 address, 32 write data, 3 enables and 32 read data), and each of them puts one net across
the channel's boundary, whether its register sits in the channel or outside. That is about 75 nets for each outer bank
and 150 for a stack.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - way out of a channel
     - tracks
     - after derating
     - nets to carry
   * - 80 um gap, Metal2 and Metal4 (0.48 um pitch)
     - 2 x 166
     - 58 + 141
     - up to 150
   * - each channel end, Metal3 and Metal5 (0.42 um pitch)
     - 2 x 142
     - 71 + 121
     - up to 150

The derating is the flow's global-route adjustment (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5). Either
way out alone carries a whole stack's channel nets, so the budget holds even if the placer sends them all one way. A
placement blockage keeps cells 4 um away from each bank, and a soft blockage over each column gap keeps logic out of it
while still admitting repair buffers.

Pins
----

Signal pins are on Metal3 on the west and east edges and on Metal2 on the north edge. ``flow/pins.tcl`` fixes the two
corner pins and constrains the rest to their edge segment, and the pin placer orders them within the segment.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - edge
     - pins
     - segment
   * - west
     - ``clk`` at 2 um and ``rst_n`` at 8 um above the core's lower edge
     - the southwest corner
   * - west
     - ``in_valid``, ``in_ready``, ``in_data``, ``in_hdr``
     - 40 um above the core's lower edge to 40 um below its upper edge
   * - east
     - ``wr_valid``, ``wr_ready``, ``wr_addr``, ``wr_data``
     - the band between the stacks, 20 um in from each stack
   * - north
     - ``apb_*`` (``apb_pclk`` and ``apb_presetn`` included), ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - the west third, 40 um in from the west corner

Registers at pins
-----------------

Before the main global placement ``flow/pin_registers.tcl`` holds the registers that the data flow puts at a pin, each at
the free site nearest its target, within 40 um of it and clear of the macro halos:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - registers
     - target
   * - the flop that drives an output port, or the single flop that an input port feeds
     - 15 um inside the core from the pin
   * - ``wr_ready_east_q`` and ``wr_ready_west_q``
     - beside ``wr_ready`` and beside ``in_ready``, which the west copy drives
   * - the single flop on a bank's signal pin, such as the read capture flop
     - 10 um outside the bank's pin edge, in the channel or the band

The stall copies sample ``wr_ready`` together, so they are found by name. A register that several banks share (the write
data and the address, as the RTL stands) is left to the placer. Without the port part, the placer pulls the write port's
registers towards the tracker in the west.

Each channel then holds only the registers held at its banks' pins. ``flow/channels.tcl`` gives the global placer a
hard blockage over each channel, and ``flow/fences.tcl`` replaces it with an exclusive fence whose members are those
registers, so that the legalizer keeps every later cell out until the clock tree is built. No path then has to route
round a bank to reach a cell in a channel. Run 14, without the fence, placed part of the writer's product logic in the
north channel, where its nets detoured round bank 3.

The writer is left where the placer puts it. Its address pipeline is a short add pipeline since the rework after run 14,
and holding it beside the write port either overflowed the global route along the edge of its box or, with the
other cells placed again around it, pulled a vertical lane apart (run 15).

So the last net from the writer's address logic in the north-west to its output registers at the east edge runs about
950 um. Where placement's repair leaves that crossing to one buffer, as in run 27, the register's pin sees over 0.4 ns
of slew at slow. The ECO round puts ``sg13g2_buf_8`` repeaters on each net of a path that misses setup at slow whose
load pin lies more than 500 um from its driver (``DRW_ECO_REPEATER_LENGTH``), in equal steps off the macros (run 28).

Power grid
----------

One supply, ``VDD`` and ``VSS``, feeds the cells and the banks, whose ``VDD!`` and ``VDDARRAY!`` pins join ``VDD``. The
grid is built by ``flow/pdn.tcl`` before placement.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - layer
     - shapes
     - connection
   * - Metal1
     - cell rails, 0.44 um, on every row
     - via stacks to TopMetal1 where they cross
   * - Metal5
     - over each bank, 2.2 um stripes in pairs at a 20 um pitch
     - to the bank's Metal4 supply pins below and TopMetal1 above
   * - TopMetal1
     - 2.2 um stripes in pairs 4 um apart, at a 75.6 um pitch, to the die edge
     - the block's supply pins
   * - TopMetal2
     - none
     - left to the SoC

Each bank's Metal4 supply pins run the height of the bank, ``VDD!`` over its lower third and ``VDDARRAY!`` over the
rest (mirrored in the south stack), so at least two ``VDD`` stripes cross each of them. Metal5 carries no stripes over
the logic, which leaves that layer to signals. The gate of every flow stage traces both nets with
``check_power_grid`` and fails on any supply pin that is not on its net.

Clock plan
----------

``clk`` enters at the southwest corner, 2.3 mm (Manhattan) from the farthest bank clock pin (bank 1) and about 2.2 mm
from the write port's registers. The plan allows 2.3 ns of insertion at the slow corner against the 2.7 ns cap, and
0.4 ns of skew against the 0.6 ns cap, both with the 5% late derate.

The tree has three parts, built in this order by ``flow/trunk.tcl`` before the tree builder and by ``flow/clock.tcl``
after it.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - part
     - cells and wires
     - budget at slow
   * - trunk
     - five ``sg13g2_buf_16`` from the pin to the core centre on the straight line, which passes north of the south
       stack, on Metal4 and Metal5 at double width and spacing
     - 0.8 ns
   * - taps
     - one buffer for each quadrant at the centre of its sinks, and below it one buffer for the quadrant's ungated
       registers and one for each group of up to 8 clock gates; for each channel, a branch of three buffers from the
       trunk's last station to the channel's mouth at the column gap
     - 0.5 ns
   * - leaves
     - the clock gates and the tree builder below each register tap and each clock gate, in clusters of at most 8
       sinks, the kit's fanout limit
     - 1.0 ns

Every clock net above the leaves is routed on Metal4 and Metal5 (``flow/routing.tcl``). A quadrant takes at most 7
gate groups, so that no tap drives more than 8 loads. ``make clock-check`` reports each part against its budget.

Before the tree is built, a clock gate whose registers lie in more than one channel fence, or in a fence and outside,
is cloned once for each, and a part that still spans more than 400 um (``DRW_GATE_SPAN``) is cut across its longer side
into at most four, each clone at the centre of its registers. The gates of the channel registers hang on the
channel's mouth buffer. The fences are then removed, so that the clones and the tree builder's buffers for the
channel registers stand in the channel. With the fences kept, the legalizer put those buffers on the far side of a
bank, and the luma capture registers came 2.858 ns after the pin (run 16).

The bank clock pins are taken off the tree before the builder runs. After it, each gets a ``sg13g2_buf_8`` beside its
pin, fed from the net that feeds the nearest leaf buffer of a register tap, so that the banks are leaves of the same
tree as the capture flops. A bank whose pins face a channel is fed from the channel's mouth instead. Left on the tree, the banks got a tree of their own that the builder balanced with
delay buffers at the root.

The builder balances neither the trees under the clock gates against each other nor against the register taps. After
it, ``flow/clock.tcl`` works in three steps:

#. It splits any tree net that has more than 8 loads.
#. It sizes the builder's buffers down, those that drive flops or banks to ``sg13g2_buf_4``
   (``DRW_CLOCK_LEAF_BUFFER``) and the others to ``sg13g2_buf_8`` (``DRW_CLOCK_INNER_BUFFER``). The builder uses
   ``sg13g2_buf_16`` throughout, and in release 1.2 those buffers took 19.9 of the block's 56.1 mW, most of it their
   own internal power.
#. It sizes up a buffer, or gives the far half of a leaf's sinks a ``sg13g2_buf_8`` of their own, wherever a clock
   pin sees more than 0.13 ns at the slow corner on placement parasitics.
#. It times every leaf. A leaf that arrives more than 0.27 ns (``DRW_CLOCK_BALANCE_WINDOW``) before the latest first
   has its driver sized down one step, while the leaf's edge is under 60% of the repair limit. Otherwise a
   ``sg13g2_buf_1`` or ``sg13g2_buf_2`` goes in front of it, one a round, until no leaf is early. Where a leaf's
   driver also feeds more of the tree, a ``sg13g2_buf_2`` goes in front of its flops alone.

The builder adds no dummy loads (``-dont_use_dummy_load``). In release 1.2 its 291 dummy loads took 0.51 mW, and
the balancing above evens out the leaves that they would have evened out.

Run 14 also moved every leaf buffer to the centre of its sinks, which raised insertion and skew, and that step is
dropped.

These rounds time the wires as Metal4.

After the tree the flow reads the constraints again with ``clock_tree_built`` set, so that every port delay counts from
the mean clock arrival at the registers, and only then repairs setup and hold. Hold repair is expected at the bank
inputs, whose hold requirement the flop in front of them does not meet without delay.

``apb_pclk`` enters on the north edge over the APB register file. The tree builder builds its tree from the pin, and it
stays in the northwest.

Scan chains
-----------

Every flop is replaced by its scan twin at the floorplan, before the grid is built, with its scan enable on
``scan_en``. After the first global placement ``flow/scan_stitch.tcl`` sorts the flops by clock, cuts each domain into
vertical bands of equal count and runs a chain down each band in rows of 40 um, alternating direction. A chain never
ends on a synchronizer's first stage (``meta_q``). Chains 0 to 10 hold the ``clk`` flops and chain 11 the ``apb_pclk``
flops (``DRW_SCAN_CHAINS``), so their lengths follow the RTL's split between the domains.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - chains
     - clock
     - flops each
     - share of the longest
   * - 0 to 10
     - ``clk``
     - 472 or 473
     - 99.8%
   * - 11
     - ``apb_pclk``
     - 472
     - 99.8%

With nine ``clk`` chains the APB chain held 86.9% of the longest, so the RTL's scan ports were widened to eleven. The
bank registers then added 251 ``clk`` flops (5,137 in all), which left the APB chain at 91.8% of ten core chains of 514,
so the ports were widened again to twelve. The writer's rework added 57 ``clk`` flops (5,194 in all). The counts in the
table are computed from the flop counts of that RTL.

Checks
------

``make floorplan-check`` reads ``flow/config.mk``, the floorplan and the globally placed design, and holds them to this
page: utilization at the floorplan 53% +- 1 point, a 3:2 outline within 1%, banks, channels and gaps, the routing
blockages and soft blockages, pin edges and the corner pins, the stall copies, the supply layers and the chains.
