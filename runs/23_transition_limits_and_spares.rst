Transition limits and spare cells
=================================

This run is a working build of the first flow of release 1.1, with 8 threads: both modes' constraints with 1.0 ns on
data pins and 0.22 ns on the clock network, ``sg13g2_buf_1`` kept out of repair, 20% slew margin at placement and
global route, and the 28 clusters of spare cells. It is commit ``6d7bb76`` without that commit's clock slew repair,
so the clock step still buffered only the far loads of flop and SRAM clock nets, before balancing. The same build
folder then ran the whole ``signoff run`` on the ECO database.

Transitions
-----------

For the figure before, release 1.0 was built again from ``1ad7820`` (same flow inputs as ``bcfb516``) in a clean
folder. Its ECO round gave run 22's figures to the digit. ``make slew-report`` read both ECO databases with their last
ECO extraction at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - data pins at slow
     - over 0.5 ns
     - over 0.7 ns
     - over 1.0 ns
   * - release 1.0 (run 22's flow)
     - 4,087
     - 2,246
     - 1,011
   * - run 23
     - 2,167
     - 568
     - 0

.. code-block:: text

   release 1.0
   slew_report:   u_vfilt.u_read_gate.u_cell_core_2/GATE          sg13g2_slgcp_1     2.441 ns
   slew_report:   u_vfilt.u_read_gate.u_cell_core_1/GATE          sg13g2_slgcp_1     2.441 ns
   slew_report:   u_vfilt.u_read_gate.u_cell/GATE                 sg13g2_slgcp_1     2.440 ns
   slew_report:   _21781_/A_N                                     sg13g2_nand2b_1    2.440 ns
   slew_report:   u_writer.g_slot[2].u_gate.u_cell_core_2/GATE    sg13g2_slgcp_1     2.237 ns
   slew_report:   u_writer.g_slot[2].u_gate.u_cell_core_1/GATE    sg13g2_slgcp_1     2.237 ns
   slew_report:   u_writer.g_slot[2].u_gate.u_cell/GATE           sg13g2_slgcp_1     2.231 ns
   slew_report:   place6791/A                                     sg13g2_buf_1       2.022 ns
   slew_report:   place6793/A                                     sg13g2_buf_1       2.022 ns
   slew_report:   _37552_/B2                                      sg13g2_a22oi_1     2.021 ns
   run 23
   slew_report:   u_banks.g_bank[3].address_q[4]$_DFF_P_/SCD      sg13g2_sdfrbpq_1   0.991 ns
   slew_report:   place8714/A                                     sg13g2_buf_1       0.991 ns
   slew_report:   u_writer.request_data_q[13]$_DFF_P_/SCE         sg13g2_sdfrbpq_1   0.988 ns

The worst pins of release 1.0 are clock-gate enables whose nets the clock step had cloned across the core, and the
placement stage's ``sg13g2_buf_1`` fanout buffers. In run 23 the ECO round began at 106 pins over the new limits and
sized 26 drivers up. ``place8714`` is still a ``sg13g2_buf_1``: the placement stage's ``PRE_RESIZE_TCL`` hook keeps
the cell out of its own repair, but the buffer comes from the timing-driven global placement before it, which the hook
does not reach.

.. code-block:: text

   eco: before slow setup WNS -0.452 ns TNS -6.091 ns, hold WNS 0.074 ns TNS 0.000 ns
   eco: before slew 106, capacitance 0, fanout 0, antenna 2 violations
   eco: after_2 slow setup WNS 0.075 ns TNS 0.000 ns, hold WNS 0.175 ns TNS 0.000 ns
   eco: after_2 fast setup WNS 2.715 ns TNS 0.000 ns, hold WNS 0.069 ns TNS 0.000 ns
   eco: after_2 slew 0, capacitance 0, fanout 0, antenna 0 violations

Clock pins
----------

The sign-off run failed ``clocks`` at the typical corner:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 342 s
           fail slew/func/typ_1p20V_25C: 198.78 ps (at most 150), u_tracker.token[9]$_DFFE_PN0P_/CLK; 10 of 5666 pins over

At slow, 11 clock network pins were over 0.22 ns. Five flops sat on one leaf behind a balancing ``sg13g2_buf_2``
(``clk_balance_1_610198``, 103 fF, one flop 340 um from the other four) at 0.335 ns. Three clock gates drove their
subtree's ``sg13g2_buf_16`` about 80 um away at up to 0.257 ns, and one ``sg13g2_buf_16`` leaf of the writer's
address registers reached 0.225 ns over 228 fF of wire. The clock step had checked only flop and SRAM clock pins, and
only before the balancing buffers went in.

Sign-off's electrical check passed all the same. In an OpenSTA session on this database with the constraints read,
``report_check_types -max_slew`` listed no violation with 0.335 ns at that clock pin. OpenSTA applies a clock's
``-clock_path`` limit only while the clock is ideal, and with the tree propagated every pin takes the 1.0 ns data
limit. ``make clock-check`` now holds every input pin of both clock networks to the constraints' clock limit, and on
this database it failed:

.. code-block:: text

   clock_check: FAIL  clock slew 0.335 ns at u_tracker.token[9]$_DFFE_PN0P_/CLK, 11 of 8102 clock network pins over 0.220 ns

Commit ``6d7bb76`` repairs the clock networks to 0.13 ns on placement parasitics, before and after balancing (run 24).

Spare cells and the rest of sign-off
------------------------------------

``make spare-report`` passed on the ECO database: 336 spare cells and 112 tie cells in 28 clusters, 1.01% of the
33,128 other placed cells, 6,858 um2. Every other design check of sign-off passed with the spares in the layout and
the netlist, the DRC with the kit's extra rules among them (2036 s, no marker):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 23 s
   PASS  electrical   19 of 19 items passed, 185 s
   PASS  slack        39 of 39 items passed, 185 s
   PASS  lvs          10 of 10 items passed, 433 s
   PASS  gatesim      24 of 24 items passed, 446 s
   PASS  drc          3 of 3 items passed, 2036 s
   SIGNOFF FAIL drw (not signed off): 29 passed; failed: clocks, rebuilt, record; not applicable: frozen, levels

``rebuilt`` failed because the views were still release 1.0's, and ``record`` on power (56.158 mW against 55.037).
Setup was +0.073 ns at slow and hold +0.069 ns at fast.
