ECO repeaters on long nets
==========================

This run is a working build of commit ``1232bc6`` with 8 threads. Synthesis, placement and the clock tree were kept
from run 26, since their inputs' digests were unchanged. The global route ran again only because the routing section
of ``flow/config.mk`` changed. The ECO round then ran whole.

The path read first
-------------------

Run 27's one failing endpoint, read on its ECO database with the round's slow parasitics:

.. code-block:: text

   Startpoint: u_writer.line_base_q[2]$_DFF_P_
   Endpoint: u_writer.address_low_q[18]$_DFF_P_
        1    0.063    0.186    0.366    7.769 v _33681_/Y (sg13g2_nor2b_2)
        1    0.289    0.158    0.259    8.027 v place6895/X (sg13g2_buf_8)
                      0.438    0.216    8.243 v u_writer.address_low_q[18]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                              -0.477    8.219   library setup time
                                       -0.024   slack (VIOLATED)

The writer's logic lies in the north-west quarter, and the register is held 15 um inside the core from its
``wr_addr`` pin on the east edge (see *Bukoba-DRW floorplan*, section *Registers at pins*). One ``sg13g2_buf_8``
drove the whole 960 um, 289 fF, so the pin saw 0.438 ns of slew and the register took 0.477 ns of setup time.
Release 1.1 had two ``sg13g2_buf_8`` on the same crossing, from placement's repair, and 0.093 ns at the pin.
``repair_timing`` in the ECO round could not rebuffer it (``RSZ-0075 makeBufferedNet failed for driver _33647_/Y``).

The ECO round now puts ``sg13g2_buf_8`` repeaters on each net of a path that misses setup at slow whose load pin lies
more than 500 um from its driver, in equal steps and off the macros, and keeps them out of ``repair_timing``'s
buffer removal until it ends. A round runs only while a miss is left; there are now at most three.

The ECO round
-------------

.. code-block:: text

   eco: before slow setup WNS -0.844 ns TNS -3.679 ns, hold WNS 0.002 ns TNS 0.000 ns
   eco: before fast setup WNS 2.731 ns TNS 0.000 ns, hold WNS -0.036 ns TNS -0.140 ns
   eco: before slew 98, capacitance 0, fanout 0, antenna 0 violations
   eco: round 1
   eco: repeaters on u_writer.address_low_q[18]$_DFF_P_/D, 960 um from its driver place6895/X
   eco: repeaters on u_writer.address_low_q[17]$_DFF_P_/D, 980 um from its driver place6899/X
   eco: repeaters on u_banks.u_luma_capture_gate.u_cell_drw_channel_1_2/SCE, 675 um from its driver fanout11035/X
   eco: 3 long nets on paths that miss setup, 3 repeaters
   eco: after_1 slow setup WNS -0.154 ns TNS -0.154 ns, hold WNS 0.093 ns TNS 0.000 ns
   eco: round 2
   eco: 0 long nets on paths that miss setup, 0 repeaters
   eco: after_2 slow setup WNS 0.045 ns TNS 0.000 ns, hold WNS 0.185 ns TNS 0.000 ns
   eco: after_2 fast setup WNS 2.734 ns TNS 0.000 ns, hold WNS 0.070 ns TNS 0.000 ns
   eco: after_2 slew 0, capacitance 0, fanout 0, antenna 0 violations

Both rounds routed clean. After round 1 the path was 0.154 ns short. Its repeater brought the pin's slew to 0.090 ns
and the setup time to 0.360 ns. But ``repair_timing`` had timed the repeater's new nets on wire load models, and had
not sized the path's other cells. Round 2 rebuffered ``_33647_`` and closed it. The last net now reads:

.. code-block:: text

        1    0.127    0.111    0.249    8.028 v place6895/X (sg13g2_buf_8)
        1    0.090    0.083    0.244    8.272 v eco_repeat_11081/X (sg13g2_buf_8)
                      0.090    0.019    8.291 v u_writer.address_low_q[18]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                              -0.360    8.336   library setup time
                                        0.045   slack (MET)

Sign-off and the own scripts
----------------------------

The views were written from this database and committed in ``9072a6e``. The abstract is unchanged. Then
``signoff run signoff/drw.toml -D stage=eco -j 8 --only design,bench,size,placement,goals,exceptions,constrained,sdc,slack,power,routing,clocks,electrical,rebuilt --record``
passed all 14 checks that it ran, and wrote ``runs/signoff.csv`` (``6532d52``):

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 60 s
   PASS  slack        39 of 39 items passed, 61 s
   PASS  clocks       16 of 16 items passed, 151 s
   PASS  routing      6 of 6 items passed, 179 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared

It read:

- setup +0.045 ns at slow (+2.051 typical, +2.743 fast);
- hold +0.070 ns at fast (+0.117 typical, +0.185 slow);
- shift setup +0.745 ns at slow;
- the worst clock pin 94.1 ps at typical, and port registers within 0.318 ns;
- 56.12 mW;
- 33,732 placed cells and 703,552 um2 of cells (61.77%).

The global route used 28.12% of its capacity, with no overflow. DRC and LVS were not run on this database.

The own scripts on the same database:

- ``make clock-check`` passed: insertion 2.062 ns, skew 0.570 ns; trunk 0.737, taps 0.453 and leaves 0.920 ns; the
  worst clock network pin 0.217 ns against 0.22 ns; input port registers from -0.340 to +0.142 ns of the mean.
- ``make slew-report``:

  .. code-block:: text

     slew_report: data pins 75303, 1128 over 0.50 ns, 200 over 0.70 ns, 0 over 1.00 ns
     slew_report:   u_col_store.g_row[16].u_gate.u_cell/GATE                     sg13g2_slgcp_1     0.889 ns
     slew_report: clock pins 7990, 18 over 0.15 ns, 0 over 0.22 ns
     slew_report: scan_en tree, 5830 loads through sg13g2_buf_2 963, sg13g2_buf_4 3, sg13g2_buf_8 9, sg13g2_buf_16 2, 10 buffer levels

- A query of the database found every reset net driven by ``sg13g2_buf_2`` (105), ``sg13g2_buf_8`` (2) or a tie
  cell, and none by ``sg13g2_buf_1``. The block's 60 ``sg13g2_buf_1`` cells are all the clock step's
  balance buffers (``clk_balance_*``), which delay early leaves.
- ``make spare-report``, ``scan-sim`` (896 patterns; 5,665 of 5,666 flops captured 0 and 1), ``port-timing`` (within
  6.4 ps, at ``wr_addr[12]`` at fast), ``lef-check`` and ``xcheck`` passed.

The worst clock network pin came within 3 ps of its limit, and the skew within 30 ps of its cap. Both figures come
from the clock tree, which this run did not change after run 26. Those figures read the flow's nominal
``6_final.spef``. With the views' slow SPEF, whose capacitance is scaled to the slow corner, ``make clock-check``
found 0.239 ns on that pin, over the limit, and a skew of 0.591 ns. Run 30 records the fix.
