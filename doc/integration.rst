Integrating Bukoba-DRW
======================

``drw`` is a flat hard block with one supply and two asynchronous clocks. Blocks from the decoder enter on the west
edge, write requests to the frame-store queue leave on the east edge, and the APB port and the scan ports sit on the
north edge. The core clock enters at the southwest corner. This page gives what you need to place the block in the SoC
and close it at the top level. Port behaviour and registers are in *Bukoba-DRW interface*.

The figures below belong to the views of release 1.3, which run 32 wrote from its ECO database
(``build/flow/results/ihp-sg13g2/drw/eco/6_final.odb``), except in *Release 1.5* and *Release 1.4* just below and
where they name run 36. Figures marked run 33
come from the release run of 1.3, a ``make signoff`` on a clean checkout of the commit that holds those views, which
rebuilt them equal. The signal pins stand at new positions on their edges against release 1.2, so take the new
abstract (see *Pins*).

Release 1.5
-----------

Release 1.5 is a second metal-only revision, made on release 1.4's database. ``COMMIT`` and ``LOADS`` are held at 0
while ``CORE_READY`` reads 0, so a core reset cancels a pending commit and every picture after it waits for a new one
(*Bukoba-DRW interface*, section *Resets*). The change uses four more spare cells of cluster 25 and moves nine pins of
existing gates. Every cell, the fill, the pins and the outline are still release 1.3's.

The abstract now obstructs TopMetal1 over the block except the supply stripes (see *Views*), for release 1.3's
database too. Its pins are unchanged, so an SoC that placed release 1.3 or 1.4 keeps the block's place, its routing to
the pins and its TopVia2 onto the stripes, but it must read the new ``drw.lef`` and move any wire of its own that runs
on TopMetal1 over the block. Take the rest of the hand-off set again from ``views/``.

The models differ from release 1.4's only in the APB input arcs (run 36). At slow the setup arcs of ``apb_paddr``
are up to 0.077 ns shorter, and every other setup arc moved by 0.021 ns or less and every hold arc by 0.009 ns or less.
The clock arrivals at the registers moved by less than 1 ps.

The driver changes as follows:

* After a core reset, wait until ``CORE_READY`` reads 1, then commit the picture that the decoder offers next. If
  that is the picture that you programmed last, write ``CTRL.COMMIT`` = 1 alone. Do not read ``COMMIT`` to decide,
  since it is always 0 then.
* After the APB reset, wait until ``CORE_READY`` reads 1 before you commit. A commit that completes at the fifth
  ``apb_pclk`` edge after ``apb_presetn`` rises has no effect.
* ``LOADS`` counts from 0 again after either reset.

The SoC must hold ``rst_n`` low for at least four ``clk`` cycles plus four ``apb_pclk`` cycles (109 ns at the rated
clocks), so that the APB side sees the core reset before it ends.

Release 1.4
-----------

Release 1.4 is a metal-only revision of release 1.3. It adds ``STATUS.REFUSED`` and ``CTRL.CLEAR_REFUSED``
(*Bukoba-DRW interface*, section *Refused accesses (release 1.4)*) on five spare cells, and changes only wires and
vias: new wires on Metal1 to Metal3, and old wires of the rerouted nets removed on Metal1 to Metal4. Every cell, the
fill, the pins and the outline are release 1.3's, and its abstract is equal to release 1.3's ``drw.lef``. An SoC
that placed release 1.3 keeps the block's place, its routing to the pins and its supply straps. Take the rest of
the hand-off set again from ``views/`` and the views that ``make signoff`` writes under ``build/views/``: the GDS, the
netlist, both SPEF files, both timing models and the four constraint files. Release 1.3's set stays under
``views/release_1_3/`` and ``build/views_release_1_3/``.

The models differ from release 1.3's in the APB input arcs that reach the new flag. The largest changes are below
(run 34), and every other arc moved by 35 ps or less. The port budgets of the specification still hold with
margin, and the clock arrivals at the registers are unchanged within 1 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - arc
     - release 1.3
     - release 1.4
   * - setup of ``apb_psel``, ``apb_penable``, ``apb_pwrite`` at slow, rise
     - 5.327, 5.301, 5.095 ns
     - 5.688, 5.660, 5.453 ns
   * - setup of ``apb_pwdata[1]`` at slow, fall
     - 2.722 ns
     - 3.056 ns
   * - hold of ``apb_penable`` and ``apb_psel`` at slow, rise
     - -0.240, -0.265 ns
     - -0.168, -0.196 ns
   * - hold of ``apb_penable`` and ``apb_psel`` at fast, rise
     - -0.069, -0.076 ns
     - -0.046, -0.054 ns

For the driver, nothing of release 1.3 changes but bit 2 of ``STATUS`` and bit 1 of ``CTRL``. Where the SoC's bridge
drops ``apb_pslverr``, write ``CTRL`` = 0x2 before a sequence of accesses and read ``STATUS`` after it: bit 2 set
means that at least one access was refused. Note that any write to ``CTRL`` with bit 1 set clears the flag, so
software that wrote ``CTRL`` with all bits set must write 0x1 to commit.

The flag's flop is on no scan chain. Shift is unchanged, but in capture ``apb_prdata[2]`` reads the flop in a read of
``STATUS``, so mask that capture or generate the patterns again with the flop as a non-scan cell (see *Test*).

Outline and layers
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - item
     - value
     - from
   * - die, origin at the lower left corner
     - 1655.64 x 1103.76 um
     - run 32, sign-off
   * - core
     - 10.08, 7.56 to 1644.96, 1096.20 um
     - run 32, sign-off
   * - signal routing inside the block
     - Metal1 to Metal5
     - run 32, sign-off
   * - block supply pins
     - TopMetal1
     - run 32, ``make lef-check``
   * - free for the SoC over the block
     - TopMetal2
     - run 32, ``make lef-check``

The LEF obstructs Metal1 to Metal5 over the whole outline, and TopMetal1 over the outline except the block's supply
stripes, so route over the block on TopMetal2 only.

Pins
----

Signal pins are on Metal3 on the west and east edges and on Metal2 on the north edge. No pin is on the south edge.
Positions are pin centres in um from the die's lower left corner, taken from the abstract that run 32 wrote. Within a
span the pin placer set the order, so the bits of a bus are not in index order. The LEF gives every pin's exact shape.

West edge (Metal3), from south to north:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - y (um)
     - pins
   * - 9.66
     - ``clk``
   * - 15.54
     - ``rst_n``
   * - 130.62 to 529.62
     - ``in_data[63:0]``
   * - 535.50 to 551.46
     - ``in_hdr[16:0]`` and ``in_hdr[19]``, with ``in_ready`` (548.94) and ``in_valid`` (551.46) among them
   * - 568.26 to 569.10
     - ``in_hdr[18:17]``

East edge (Metal3), from south to north:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - y (um)
     - pins
   * - 325.50 to 326.34
     - ``wr_addr[1:0]``, which are always 0
   * - 522.90
     - ``wr_ready``
   * - 632.10
     - ``wr_valid``
   * - 700.98 to 769.86
     - ``wr_data[31:0]``, with ``wr_addr[10:2]`` and ``wr_addr[31:21]`` among them
   * - 770.70 to 778.26
     - ``wr_addr[20:11]``

North edge (Metal2), from west to east:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - x (um)
     - pins
   * - 50.40 to 150.24
     - ``apb_pwdata`` and ``apb_prdata`` bits, with ``scan_in[11]`` (60.00), ``scan_in[0]`` (121.44),
       ``scan_out[0]`` (132.96), ``apb_presetn`` (143.52), ``test_mode`` (145.44), ``apb_pready`` (148.32) and
       ``apb_pslverr`` (149.28)
   * - 176.16 to 183.84
     - ``apb_penable``, ``apb_psel``, ``apb_pwrite``
   * - 187.68 to 229.92
     - ``apb_prdata`` bits, with ``scan_out[11]`` (209.76), ``scan_in[1]`` (213.60) and ``scan_out[1]`` (219.36)
   * - 257.76 to 342.24
     - ``apb_pwdata`` and ``apb_prdata`` bits, with ``apb_paddr[3:2]`` (300.00 and 300.96), ``scan_in[2]``
       (306.72), ``scan_in[3]`` (324.96) and ``scan_out[2]`` (325.92)
   * - 359.52 to 431.52
     - ``apb_pwdata`` and ``apb_prdata`` bits
   * - 432.48 to 439.20
     - ``apb_paddr[11:4]``
   * - 443.04 to 488.16
     - ``apb_pwdata`` bits, with ``scan_in[4]`` (470.88) and ``scan_out[3]`` (487.20)
   * - 504.48 to 534.24
     - ``scan_en``, ``apb_pwdata`` bits, ``apb_pclk`` (519.84), ``apb_paddr[1:0]``, ``scan_in[10:5]`` and
       ``scan_out[10:4]``

Views
-----

``make views`` writes the hand-off views under ``build/views/``, and ``make run-views VIEWS_SOURCE=FOLDER`` writes
them from a routed database that is already built. The abstract, the timing models and the constraints are also
committed under ``views/``. Those copies were written by run 32 from its ECO database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - ``drw.gds``
     - layout with the standard cells and SRAM macros merged
   * - ``drw.lef``
     - abstract with signal pins on Metal3 (west and east) and Metal2 (north), ``VDD`` and ``VSS`` on the TopMetal1
       stripes, obstructions over the whole block on Metal1 to Metal5, and a TopMetal1 obstruction between the
       stripes
   * - ``drw.v``
     - final netlist with scan and antenna diodes, without fill cells
   * - ``drw_slow.lib``, ``drw_fast.lib``
     - timing models at slow (1.08 V, 125 C) and fast (1.32 V, -40 C), each written in a session with only its corner
       loaded
   * - ``drw_slow.spef``, ``drw_fast.spef``
     - parasitics at the maximum RC (slow) and the minimum RC (fast)
   * - ``drw_func_slow.sdc``, ``drw_func_fast.sdc``, ``drw_shift_slow.sdc``, ``drw_shift_fast.sdc``
     - the block's constraints by mode and corner, which read without any helper, with the transition limits of
       1.0 ns on data pins and 0.22 ns on the clock network

The TopMetal1 obstruction leaves open each supply stripe and 1.64 um on both sides of it, which is the kit's minimum
TopMetal1 space (TM1.b). A TopVia2 array as wide as a stripe therefore keeps its spacing to the obstruction, and you
reach the supply pins from TopMetal2 anywhere along the stripes. No other wire fits in the open bands, and the middle
0.72 um of the 4.0 um gap within each pair stays obstructed. Beside the stripes, 159,295 um2 of TopMetal1 is open
(8.72% of the outline), all of it within those bands (run 36, ``make lef-check``).

The parasitics are extracted with the flow's rules and every capacitance is scaled by 1.12 at slow and 0.88 at fast,
which are the RC corners at which the block is signed off.

Drive ``clk`` at its pin at the southwest corner, where the block's tree starts. ``apb_pclk`` enters on the north edge
and may have any phase against ``clk``. In functional mode ``clk`` runs at up to 137.5 MHz (7.2727 ns) and ``apb_pclk``
at up to 50 MHz (20 ns), in any ratio to each other, and either may stop between edges outside a reset. In shift mode
both run at 25 MHz (40 ns).

The block's insertion delay adds to the SoC's own latency up to each clock pin. The table gives the mean arrival of
each clock at the block's registers, which is also the reference of every port budget below, and the register that
lies furthest from that mean. Both figures are midway between the early and the late arrival, with sign-off's
extraction and 5% derates.

.. list-table::
   :header-rows: 1
   :widths: 16 14 25 25 20

   * - clock
     - corner
     - mean arrival at the registers
     - register furthest from the mean
     - from
   * - ``clk``
     - slow
     - 1.790 ns
     - 2.023 ns
     - run 32, sign-off
   * - ``clk``
     - fast
     - 0.791 ns
     - 0.884 ns
     - run 32, sign-off
   * - ``apb_pclk``
     - slow
     - 0.813 ns
     - 0.932 ns
     - run 32, sign-off
   * - ``apb_pclk``
     - fast
     - 0.334 ns
     - 0.289 ns
     - run 32, sign-off

These arrivals count from an ``sg13g2_buf_4`` that drives the clock pin, as the constraints specify for every
input. Without that driver, the reference registers' late arrival is 0.056 ns (``clk``) and 0.126 ns (``apb_pclk``)
less at slow, and 0.020 ns and 0.036 ns less at fast (OpenSTA on run 32's netlist and SPEF with the views' functional
constraints, read with and without their ``set_driving_cell`` line). The timing models leave the driver out of their
clock tree paths below, and your timer adds the delay of your own clock driver.

The specification caps the ``clk`` tree at 2.7 ns of insertion and 0.6 ns of skew at the slow corner, measured with
the late derate at every flop and SRAM clock pin. The project's clock check (``make clock-check``) measures this,
together with the three parts of the tree against the budgets of *Bukoba-DRW floorplan*, section *Clock plan*:

.. list-table::
   :header-rows: 1
   :widths: 34 16 20 30

   * - figure at the slow corner
     - value
     - limit or budget
     - from
   * - latest ``clk`` arrival
     - 2.150 ns
     - 2.7 ns
     - run 32, ``make clock-check``
   * - skew
     - 0.367 ns
     - 0.6 ns
     - run 32, ``make clock-check``
   * - trunk, from the pin to the taps
     - 0.757 ns
     - 0.8 ns
     - run 32, ``make clock-check``
   * - taps
     - 0.457 ns
     - 0.5 ns
     - run 32, ``make clock-check``
   * - leaves, to the flop and SRAM clock pins
     - 1.149 ns
     - 1.0 ns
     - run 32, ``make clock-check``
   * - transition at any pin of either clock network
     - 0.191 ns
     - 0.22 ns
     - run 32, ``make clock-check``

Run 32 ran the check on its ECO database with the slow SPEF of its views, as ``make signoff`` does. The leaves, worst
at the clock pin of bank 7, exceed their budget of 1.0 ns. The check reports the three parts without judging them,
and the insertion and skew that the specification caps are within their limits.

Port budgets
------------

Every budget counts from the clock edge at the block's registers, which follows the edge at the block's clock pin by
the mean arrival above. The budgets assume that your registers at these interfaces see the clock at that same time. If
they see it earlier or later, the difference moves from one side of the budget to the other. The part inside the
block includes the clock uncertainty (0.22 ns setup on ``clk``, 0.4 ns on ``apb_pclk``).

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - ports
     - clock
     - period
     - outside the block
     - inside the block
   * - ``in_valid``, ``in_data``, ``in_hdr`` (in)
     - ``clk``
     - 7.2727 ns
     - 2.9 ns
     - 4.3727 ns
   * - ``in_ready`` (out)
     - ``clk``
     - 7.2727 ns
     - 2.9 ns
     - 4.3727 ns
   * - ``wr_valid``, ``wr_addr``, ``wr_data`` (out)
     - ``clk``
     - 7.2727 ns
     - 3.6 ns
     - 3.6727 ns
   * - ``wr_ready`` (in)
     - ``clk``
     - 7.2727 ns
     - 3.6 ns
     - 3.6727 ns
   * - APB inputs and outputs
     - ``apb_pclk``
     - 20 ns
     - 8 ns
     - 12 ns
   * - every port in shift mode
     - its own clock
     - 40 ns
     - 10 ns
     - 30 ns

For an input, "outside the block" is the time from the clock edge to the signal's arrival at the pin. For an output
it is the time from the pin to your capturing register, its setup included. For hold, the block assumes that an input
holds until the clock edge at its registers, and it keeps every output until that edge.

The block was timed with every input driven by ``sg13g2_buf_4`` and with 10 fF on every output, 20 fF on ``wr_valid``,
``wr_addr`` and ``wr_data``. Keep the load on each output within that figure, and drive each input at least as
strongly.

``rst_n`` and ``apb_presetn`` are asynchronous. They need no timing relation to any clock, since each is sampled by a
synchronizer in its own domain.

Write port and stall
--------------------

Drive ``wr_ready`` straight from the queue's ready register, and connect ``wr_valid``, ``wr_addr`` and ``wr_data`` to
the queue without any register between. The block samples ``wr_ready`` in several registers at the same edge and stops
its requests two cycles after ``wr_ready`` falls at its pin, which uses the queue's whole allowance of two requests. A
register on either path adds a cycle to that loop and loses a request. The queue must take the requests of the cycle
in which it drops ``wr_ready`` and of the next cycle.

``in_ready`` comes from registers. The decoder must act on it in the same cycle, since a beat is taken at every edge
where ``in_valid`` and ``in_ready`` are both high.

Resets
------

``rst_n`` resets the core and ``apb_presetn`` the APB register file. Both clocks must run while a reset is asserted. A
core reset alone abandons the picture in progress, keeps the configuration registers and clears ``COMMIT`` and
``LOADS``, so every picture after it waits for a commit that software writes once ``CORE_READY`` reads 1. Hold
``rst_n`` low for at least four ``clk`` cycles plus four ``apb_pclk`` cycles, so that the APB side sees it before it
ends. An APB reset alone clears the registers and lets the core finish its current picture with the values that it
loaded, and software commits again once ``CORE_READY`` reads 1. The edges at which each port changes, the power-up
sequence and the minimum lengths are in *Bukoba-DRW interface*, section *Resets*.

The block's own constraints put each port delay on the clock arrival at the register nearest the mean arrival of the
block's registers. The hand-off constraints give that arrival as two numbers for each clock, the early and the late
arrival with the 5% derates, and count every ``-max`` delay from the late one and every ``-min`` delay from the early
one. ``make port-timing`` times the flat block with both forms, and on run 32's views it found the port slacks equal
within 0.2 ps at slow and 0.1 ps at fast, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - corner
     - ``clk`` mean
     - early
     - late
     - ``apb_pclk`` mean
     - early
     - late
   * - slow
     - 1.7901 ns
     - 1.7006 ns
     - 1.8796 ns
     - 0.8134 ns
     - 0.7728 ns
     - 0.8542 ns
   * - fast
     - 0.7914 ns
     - 0.7519 ns
     - 0.8310 ns
     - 0.3336 ns
     - 0.3169 ns
     - 0.3502 ns

These figures stand in the header of each constraint file that run 32 wrote from its ECO database.

Timing models
-------------

Each model has setup and hold arcs from every input to its clock, a clock-to-output arc for every output, and the
block's clock latency as its clock tree paths. The models carry no derate, so your timer applies its own. The input
arcs assume the specified driver (``sg13g2_buf_4``). They hold its delay into the routed input net, less its delay
into the pin capacitance that the model states, which your timer adds. An output whose earliest and latest
clock-to-output differ by more than 2 ps gets an early arc for each edge beside the latest, so that your timer takes
the earliest for hold. Only ``in_ready``, the AND of two registers, has them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - clock tree path
     - slow
     - fast
   * - ``clk``, earliest and latest rise
     - 1.62273 ns, 1.96919 ns
     - 0.72342 ns, 0.86535 ns
   * - ``apb_pclk``, earliest and latest rise
     - 0.58981 ns, 0.81253 ns
     - 0.25482 ns, 0.34062 ns

The figures are those of the models that run 32 wrote. ``make port-timing`` compares every arc with the flat block at
the same corner. On run 32's views all 520 arcs at each corner agree within 3.1 ps at slow and 2.8 ps at fast (the
test's tolerance is 10 ps), the widest at the clock-to-output arcs of ``scan_out`` bits. On release 1.2's views they
agreed within 5.3 and 6.6 ps, widest at ``wr_addr[12]``, and why that output's arcs had moved was not read.

Power
-----

The block has one supply. Its ``VDD`` and ``VSS`` pins are 22 pairs of vertical TopMetal1 stripes, 2.2 um wide, over
the full height of the die. In each pair ``VSS`` lies 6.2 um west of ``VDD`` (centre to centre), and the pairs repeat
every 75.6 um, from ``VSS`` at x = 23.68 um to ``VDD`` at x = 1617.48 um. Connect them with TopMetal2 straps that
cross the stripes.

The specification's static IR drop limit of 3% per rail covers the block and the SoC grid together, because their
drops add. The block's own drop was computed with ideal supplies at its TopMetal1 pins, at 1.2 V and with the power of
the bench workload (42.11 mW at the typical corner, run 32). The rest of the 3% is left to your grid up to those pins.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - drop inside the block
     - left to the SoC
     - from
   * - ``VDD``
     - 0.10% (1.18 mV)
     - 2.90% (34.8 mV)
     - run 33, sign-off
   * - ``VSS``
     - 0.09% (1.11 mV)
     - 2.91% (34.9 mV)
     - run 33, sign-off

Spare cells
-----------

The block carries 336 spare cells in 28 clusters for metal-only changes, with their inputs tied low and their outputs
open (*Bukoba-DRW specification*, section *Spare cells*). They are in the netlist and the GDS, named ``spare_*``, on
no scan chain, and the timing models do not see them. A change that uses them alters the block's layers from Metal1
up and keeps the base layers, so the block's outline, pins and abstract stay as they are.

Test
----

Hold ``test_mode`` and ``scan_en`` low in functional use. From release 1.4, ``spare_25_sdfrbpq_1_0``
(``STATUS.REFUSED``) is the one flop on no chain. For scan test, set ``test_mode`` to 1, which passes both
reset pins straight to the registers, and hold ``rst_n`` and ``apb_presetn`` high while you shift. Shift with
``scan_en`` at 1 and both clocks at 25 MHz. Each chain runs from ``scan_in[n]`` to ``scan_out[n]`` and holds flops of
one clock only, with no lock-up latch.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - chains
     - clock
     - flops each
     - from
   * - 0 to 4 and 6 to 9
     - ``clk``
     - 472
     - run 32, ``make scan-sim``
   * - 5 and 10
     - ``clk``
     - 473
     - run 32, ``make scan-sim``
   * - 11
     - ``apb_pclk``
     - 472
     - run 32, ``make scan-sim``

A load therefore takes 473 shift cycles. ``scan_en`` and ``test_mode`` are timed against ``clk``, so their paths to
the ``apb_pclk`` registers cross clock domains. Change them while both clocks are stopped.
