Tie nets, antenna repair and the first GDS
==========================================

This run took the RTL and floorplan of run 12 to a GDS for the first time. It was built stage by stage in
``build/flow``, and its final stage and the sign-off run on it were started by hand, so its figures describe the
flow of this record and not a ``make signoff`` from a clean checkout.

Tie nets
--------

Run 12 stopped in antenna repair, where each check took about 15 minutes. A test on its global routes confirmed the
suspected cause, the single tie-high net that reaches the reset pins of all 5,235 flops without a reset.
``flow/ties.tcl`` now runs after the placement stage's sizing and splits each tie net by the loads' positions into
groups of at most 8, each with its own tie cell at the group's centre:

.. code-block:: text

   ties: split 2 tie nets, added 730 tie cells, at most 8 loads each

The same test on the new global routes then took 13 seconds for a whole round:

.. code-block:: text

   [INFO GRT-0012] Found 127 antenna violations.
   [INFO GRT-0302] Inserted 44 jumpers for 37 nets.
   [INFO GRT-0015] Inserted 148 diodes.
   scratch: antenna 13 s

Global route
------------

The first global route left an overflow of 2 on Metal5, in one cell under bank 0 where its pins leave the channel
between the north banks:

.. code-block:: text

   violation type: Horizontal congestion
   comment: capacity:24 usage:25 overflow:1
   bbox = (655.2000, 957.6000) - (662.4000, 964.8000) on Layer -
   Metal5          372877         70181           18.82%             1 /  0 /  2

Metal5 carries no cell pins and was 19% used, so its reserve in ``flow/routing.tcl`` went from 0.15 to 0.10. The
next global route had no overflow (27.65% of capacity) and repaired setup to -0.032 ns on one endpoint.

The global router's own antenna repair was tried again once its check was fast. Its diodes were placed, but the
reroute after them spent more than 15 minutes in maze routing on one thread and took the clock rule off one clock net
after another (``GRT-0273 Disabled NDR``), so the run was stopped and antennas are repaired on the detailed routes
only, in three rounds.

Detailed route and fill
-----------------------

Detailed routing was clean after 9 minutes 28 seconds. The antenna rounds then went from 135 nets to 19, 4 and 1,
each reroute clean:

.. code-block:: text

   [INFO GRT-0012] Found 135 antenna violations.
   [INFO GRT-0015] Inserted 240 diodes.
   [INFO ANT-0002] Found 19 net violations.
   [INFO ANT-0002] Found 4 net violations.
   [INFO ANT-0002] Found 1 net violations.

The stage gate then refused the routed database, since the platform's fill step places fill cells without
connecting their supply pins, and runs its hook only after writing the database:

.. code-block:: text

   GATE FAIL: supply pin rebuffer11483/VDD is not on a POWER net
   GATE FAIL: 370812 more supply pins unconnected

Fill is now placed by ``flow/fill.tcl`` at the end of detailed routing, followed by ``global_connect``, and the
platform's fill step is left without cells. The gate passed on the database filled in this way.

Extracted timing and its cause
------------------------------

The final stage wrote the GDS, and its extraction gave a setup miss of -3.088 ns at the slow corner, on 23 endpoints
of the writer's address stages (``make flow-report``):

.. code-block:: text

   report: cells 34227, flops 5609, cell area 694478 um2
   report: slow setup WNS -3.088 ns, TNS -14.78 ns
   report: fast hold WNS -0.034 ns, TNS -0.35 ns
   1    0.224    2.873    2.166   10.898 ^ _36091_/X (sg13g2_xor2_1)

The worst net joins an XOR gate of the line times pitch product, placed in the channel between bank 2 and bank 0, to
a buffer just south of bank 2. It is 163 um long as the crow flies and was routed over 1,368 um (902 um of it on
Metal5), because its global route left the channel through the full column gap and went round the east end of
bank 3. The writer's address registers were spread from x = 568 um to x = 1,621 um, with the pitch copy pulled to the
configuration registers in the northwest and the line count to the east. Run 14 holds them beside the write port.

``make clock-check`` with the flow's SPEF passed on insertion (2.529 ns) and skew (0.541 ns), and failed only
because the check counted two antenna diodes on clock nets as foreign loads. Diodes are now counted apart.

ECO and sign-off on this layout
-------------------------------

The ECO round stopped twice. OpenSTA's fanout count crashed in ``sta::CheckFanouts::check``, so the round now counts
nets over 8 loads itself. After repair, detailed routing could not read back the router's off-grid access to the
mirrored banks' pins:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(657.86, 126.21) end=(658.08, 126.84), layer Metal2 on net net10859

The round now routes every net of a bank pin again with the changed nets. Its repair had reached -1.660 ns from
-3.088 ns before it stopped, which shows that the writer's placement, not the ECO, has to close these paths.

``signoff run -D stage=base`` on this GDS took 41 minutes on 4 jobs, most of it in DRC (2,476 s). It passed lock,
design, size, structure, equiv, placement, crossings, bench, parasitics, corners, routing, constrained, exceptions,
sdc, power, grid, LVS, coverage, IR drop, macros, gatesim, rtl, mutants, DRC, goals and faults, and failed on:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - finding
   * - antenna
     - one net (``net6505`` at ``u_banks.g_bank[1].read_q``, ratio 312.8 against 200), left by the third round
   * - slack
     - setup -3.810 ns in func at slow (29 endpoints); hold -0.023 ns in func at fast (13 endpoints); hold -0.746 ns
       in shift at slow on 421 APB to core paths
   * - electrical
     - 29 pins over the slew limit and 15 over the capacitance limit, on the writer's long nets
   * - clocks
     - 23 of 5,609 clock pins over 150 ps at the typical corner, worst 241.9 ps
   * - record
     - no row in ``runs/signoff.csv`` yet

The shift constraints bounded core to APB paths but timed APB to core paths as synchronous, so the configuration
words missed hold against the core's 2.2 ns tree. They now carry the functional mode's bound and hold exception in
both directions. The slow clock pins sit on leaf nets whose buffer the builder had legalized on the far side of a
bank (``clknet_5_12_0_u_banks.luma_capture_clock``: 1,062 um of routed wire for four flops 33 um apart), which
``flow/clock.tcl`` now moves to its loads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 12
     - this run
   * - antenna check, one round
     - about 15 minutes
     - 13 seconds
   * - global route overflow
     - 0
     - 0 (27.65% of capacity)
   * - detailed route
     - 0 violations, 676 s
     - 0 violations, 568 s
   * - setup WNS at slow, extracted
     - not reached
     - -3.088 ns (flow), -3.810 ns (sign-off)
   * - clock insertion and skew, extracted
     - not reached
     - 2.529 ns and 0.541 ns

The run's figures: 31,726 cells after synthesis, cell area 694,480 um2, 2,109,200 um of signal wire and 57.16 mW
on the workload at 7.2727 ns.

Not run on this layout: the views and ``make scan-sim`` on the final netlist.
