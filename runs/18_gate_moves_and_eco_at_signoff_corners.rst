Clock gates at their registers and the ECO at the sign-off corners
==================================================================

This run is a working build of commit ``9462631`` (``make eco`` in a fresh clone with 8 threads), followed by
``make run-views``, ``make clock-check`` on the ECO database with its SPEF, ``make port-timing``, ``make lef-check``
and ``signoff run signoff/drw.toml -D stage=eco --only slack,clocks,electrical,routing``. The whole sign-off run
(DRC, LVS, the bench and the rest) was not repeated on this database; run 17 passed them on the database before
these two changes. The committed views under ``views/`` are this run's.

Changes since run 17
--------------------

* Each cloned clock gate moves to the centroid of the registers that it keeps (``flow/trunk.tcl``).
* The ECO round extracts with the capacitance scaled by 1.12 and 0.88 and resistance nominal, and reads the
  constraints again after each extraction.

Flow
----

.. code-block:: text

   Total          1058125        286172           27.05%             0 /  0 /  0
   final |  0 |  8 |  4 |  0 |  8 |  +0.0% |  0.019 |  -21.4 |  0.0 |  0 | u_tracker.token\[16\]$_DFFE_PN0P_/D
   eco: before slow setup WNS -0.734 ns TNS -7.936 ns, hold WNS 0.002 ns TNS 0.000 ns
   eco: before fast setup WNS 2.657 ns TNS 0.000 ns, hold WNS -0.027 ns TNS -0.162 ns
   eco: before slew 42, capacitance 14, fanout 0, antenna 0 violations
   eco: sizing pass 1, 18 drivers of violating nets, 18 resized, 0 load pins buffered
   eco: 199 nets to route again
   eco: after_1 slow setup WNS 0.083 ns TNS 0.000 ns, hold WNS 0.112 ns TNS 0.000 ns
   eco: after_1 fast setup WNS 2.658 ns TNS 0.000 ns, hold WNS 0.010 ns TNS 0.000 ns
   eco: after_1 slew 0, capacitance 1, fanout 0, antenna 0 violations

The second round found nothing it could change. Every reroute ended clean.

Sign-off checks run
-------------------

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _39733_/Y 315.7 fF (at most 300)
   OPEN  slack        37 of 39 items passed
           fail hold/func/fast_1p32V_m40C: -0.026811 ns (at least 0), scan_in[1] to u_writer.address_high_q[29]$_DFF_P_/SCD; 1 of 17165 endpoints miss
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row drw:clocks: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row drw:routing: remove the row
   figures: wire_length_um=2.0443e+06 period_ns=7.2727 setup_slack_ns=0.027225 hold_slack_ns=-0.026811

Setup is met at every corner (+0.027 ns at slow). The clock checks pass, the clock-pin slew limit included, and the
router's checker finds no marker. Two items remain:

* Hold at fast on one input port path, ``scan_in[1]`` to the scan input of a writer register, -0.027 ns. The round
  read +0.010 ns there. Its session holds both corners, and the port budget counts from the mean clock arrival,
  which sign-off takes with one corner loaded. (Run 19 found the real cause: the round's extraction dropped most of
  the wire of 46 clock nets named like their buffers; see its record.)
* ``_39733_`` (``sg13g2_nor2_2``, the largest size of its cell) drives 315.7 fF against 300 fF. The round sizes up
  drivers and buffers load pins, but puts no buffer after a driver that has no larger size.

Own checks
----------

.. code-block:: text

   clock_check: pass  insertion 2.060 ns at u_writer.g_slot[1].slot_q[5]$_DFF_P_/CLK (at most 2.70)
   clock_check: pass  skew 0.432 ns, from 1.628 at u_banks.g_bank[6].enable_q$_DFFE_PN0P_/CLK (at most 0.60)
   clock_check: trunk  0.739 ns against a budget of 0.8 ns, within, worst at clk_tap_southwest/A
   clock_check: taps   0.453 ns against a budget of 0.5 ns, within, worst at clk_tap_drw_channel_1_gates/X
   clock_check: leaves 0.953 ns against a budget of 1.0 ns, within, worst at u_banks.g_bank\[7\].u_sram.u_macro/A_CLK
   clock_check: pass  65 output port registers from -0.179 to +0.114 ns of the mean (within 0.50)
   port_timing: pass
   lef_check: pass

Not run on this database: DRC, LVS, scan-sim and the rest of the sign-off run, and the clean-checkout ``make
signoff``. Next: judge the round's hold at fast in a session with only that corner loaded, and buffer the output of
a driver that cannot be sized.
