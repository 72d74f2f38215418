ECO round with its own extraction session and driver sizing
===========================================================

This run is a working build of commit ``b58d304`` (``make eco`` in a fresh clone with 8 threads), followed by the
tail of ``make signoff`` by hand: ``make run-views`` with the timing-model scripts of commit ``c16dda1``, ``signoff
run signoff/drw.toml -D stage=eco``, ``make scan-sim``, ``make clock-check`` on the ECO database with its SPEF,
``make lef-check``, ``make port-timing`` and their bad-input cases. The clock change of commit ``10580ca`` (channel
fences removed before the tree is built) is routed in detail here for the first time.

Cause of run 16's markers
-------------------------

Run 16's 37,465 minimum-area and spacing markers lay on nets that the ECO round had never touched. A net's routing
in run 16's ECO database had lost the router's patch rectangles that the routed database before the round still
had (``net132`` as an example):

.. code-block:: text

   before the round:  NEW Metal2 ( 19200 21000 ) RECT ( -100 -570 100 0 )
   after the round:   + ROUTED Metal1 ( 13920 20160 ) Via1_YY ( * 21000 ) Via2_YX ( 19200 * ) Via2_YX Via1_YY

``extract_parasitics`` on run 16's routed database, with nothing else in the session, gave the second form for
every net. The extractor puts each wire in order before it extracts, and the patches are lost on the way. The
round extracted in the router's session and the router then wrote the database, so every patch was gone.

Changes
-------

* The round writes a copy of the database and extracts it in a session of its own, which writes the SPEF for
  both corners. This run scaled resistance and capacitance by 1.11 and 0.89.
* ``repair_design`` is gone from the round. It counted the antenna diodes as loads against the fanout limit of 8,
  which sign-off applies without them, and split the scan enable's nets into ``sg13g2_buf_1`` for them. The round
  now sizes up the driver of each net that breaks a slew or capacitance limit, on the extracted parasitics, and
  puts an ``sg13g2_buf_4`` beside a load pin whose driver has no larger size. On run 16's routed database this took
  67 slew and 10 capacitance misses to none before rerouting.
* ``sg13g2_buf_1`` is kept out of the round's repair, which times new nets on wire load models.
* Up to two rounds run, each with its own reroute and extraction.

Round
-----

.. code-block:: text

   eco: before slow setup WNS -0.513 ns TNS -2.109 ns, hold WNS 0.013 ns TNS 0.000 ns
   eco: before fast setup WNS 2.718 ns TNS 0.000 ns, hold WNS -0.016 ns TNS -0.072 ns
   eco: before slew 39, capacitance 11, fanout 0, antenna 0 violations
   eco: sizing pass 1, 16 drivers of violating nets, 16 resized, 0 load pins buffered
   eco: 171 nets to route again
   eco: after_1 slow setup WNS 0.040 ns TNS 0.000 ns, hold WNS 0.104 ns TNS 0.000 ns
   eco: after_1 slew 0, capacitance 1, fanout 0, antenna 0 violations
   eco: 6 nets to route again
   eco: after_2 slow setup WNS 0.086 ns TNS 0.000 ns, hold WNS 0.104 ns TNS 0.000 ns
   eco: after_2 fast setup WNS 2.720 ns TNS 0.000 ns, hold WNS 0.009 ns TNS 0.000 ns
   eco: after_2 slew 0, capacitance 0, fanout 0, antenna 0 violations

Every reroute of the round and of its antenna repair ended clean. The ECO database keeps 62,593 patch rectangles
(run 16's routed database before its round had 64,194).

Sign-off
--------

.. code-block:: text

   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row drw:routing: remove the row
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row drw:electrical: remove the row
   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.018913 ns (at least 0), scan_en to u_vfilt.u_fill_held_gate.u_cell_core_2/SCE; 2 of 17644 endpoints miss
   OPEN  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 392.81 ps (at most 150), u_banks.g_bank[0].g_pass[0].data_q[0]$_DFF_P_/CLK; 2 of 5666 pins over
   FAIL  drc          3 of 4 items passed, 1787 s
           fail pending/*: nothing fails under the pending row drw:drc: remove the row
   SIGNOFF FAIL drw (not signed off): 25 passed; failed: routing, drc, electrical, record; open: slack, clocks, rebuilt

Routing, DRC and the electrical limits pass, so their pending rows are stale. ``rebuilt`` fails, since the
committed views are run 14's, and ``record`` fails because ``runs/signoff.csv`` holds run 16's figures. Hold is
met at +0.008 ns. Power is 54.905 mW.

The remaining setup miss runs from ``scan_en`` through the placement's fanout tree to the scan enable of a clock
gate clone. Two ``sg13g2_buf_1`` in it drive 188 fF and 139 fF:

.. code-block:: text

     10  187.7829    1.1779    1.0638    6.6587 ^ fanout10297/X (sg13g2_buf_1)
      8  138.7850    0.8787    0.9732    7.6319 ^ place9047/X (sg13g2_buf_1)
                     0.8817    0.0444    7.6763 ^ u_vfilt.u_fill_held_gate.u_cell_core_2/SCE (sg13g2_slgcp_1)
                                        -0.0189   slack (VIOLATED)

The round's own timing had read +0.086 ns. In the same database, with the capacitance scaled by 1.12 and the
resistance left nominal, as the sign-off corner takes it (its note: "max and min RC are its capacitance times 1.12
and 0.88"), and the constraints read again after the parasitics, the round's timing reads -0.165 ns where sign-off
reads -0.019 ns. It is pessimistic by up to 0.2 ns on the writer's address paths and so repairs with room.

The clock slew miss is bank 0's data gate ``u_banks.g_bank[0].g_pass[0].u_data_gate.u_cell``. After its other
registers went to clones, it kept one register and stayed where the placer had put it for all of them, 420 um
away.

Own checks
----------

``make clock-check`` passes on the ECO database with its SPEF, the first routed pass:

.. code-block:: text

   clock_check: pass  insertion 2.063 ns at u_writer.address_data_q[1]$_DFF_P_/CLK (at most 2.70)
   clock_check: pass  skew 0.442 ns, from 1.621 at u_banks.g_bank[5].g_pass[0].data_q[21]$_DFF_P_/CLK (at most 0.60)
   clock_check: trunk  0.740 ns against a budget of 0.8 ns, within, worst at clk_tap_southwest/A
   clock_check: taps   0.446 ns against a budget of 0.5 ns, within, worst at clk_tap_drw_channel_1_gates/X
   clock_check: leaves 0.953 ns against a budget of 1.0 ns, within, worst at u_banks.g_bank\[7\].u_sram.u_macro/A_CLK
   clock_check: pass  65 output port registers from -0.188 to +0.109 ns of the mean (within 0.50)

``make scan-sim`` (shift and 64 captures), ``make lef-check`` and ``make port-timing`` pass, and each bad-input
case fails as it should. ``port-timing`` compared 520 arcs at each corner with the models of commit ``c16dda1``,
widest 3.1 ps apart (``scan_out[6]``, clock to output at fast).

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 16
     - run 17
   * - setup WNS at slow, functional mode
     - -1.010 ns
     - -0.019 ns
   * - hold WNS
     - +0.021 ns
     - +0.008 ns
   * - slew and capacitance misses
     - 32 and 12
     - none
   * - router's checker markers / DRC markers
     - 9,662 / 37,465
     - none / none
   * - clock-check insertion and skew
     - 2.926 ns, 1.024 ns
     - 2.063 ns, 0.442 ns
   * - clock pins over 150 ps at typical
     - 23
     - 2
   * - power
     - 56.19 mW
     - 54.91 mW

Commit ``9462631`` moves each cloned clock gate to the registers it keeps, and makes the round extract with the
capacitance scaled by 1.12 and 0.88 and resistance nominal, and read the constraints again after each extraction.
