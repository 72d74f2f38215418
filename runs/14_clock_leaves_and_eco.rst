Clock leaves, shift constraints and the ECO round
=================================================

This run carries the fixes that run 13 called for, and it is the flow that ``make signoff`` rebuilt from a clean
checkout (commit ``79afbf8``). The figures below come from that checkout's build unless a line names the working
build, which ran the same commits stage by stage with the same 8 threads.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - change
     - reason from run 13
   * - leaf buffers moved to the centre of their sinks, and leaves over 0.15 ns at the slow corner split
     - 23 clock pins over 150 ps at the typical corner, on leaves whose buffer sat on the far side of a bank
   * - APB to core paths in shift mode bounded and their hold dropped, as in functional mode
     - hold -0.746 ns on 421 configuration paths in shift mode
   * - the ECO round counts fanout and antennas itself, locks the unchanged cells, and routes the bank and port nets
     again
     - a crash in OpenSTA's fanout count, and DRT-1010 on the router's own slanted access segments
   * - the clock check counts antenna diodes apart
     - two diodes on clock nets failed it

Holding the writer's address registers beside the write port was tried in the working build and dropped. With 188
registers held 80 to 230 um inside the east edge, the first global route still had overflow after 30 extra iterations
and more than 15 minutes, and took the clock rule off one clock net after another. The run was stopped before the
router gave a figure.

.. code-block:: text

   pin registers: 188 writer address registers held
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_1_u_writer.request_clock

The first ``make signoff`` from a clean checkout (commit ``529356e``) stopped in the ECO round on a port net, and the
round now routes every port net again as well:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1655.04, 720.3) end=(1642.56, 720.72), layer Metal3 on net wr_data[27]

Routing
-------

.. code-block:: text

   clock: 130 leaf buffers moved to their loads
   Total          1058125        295886           27.96%             0 /  0 /  0
   [INFO GRT-0015] Inserted 240 diodes.
   [INFO ANT-0002] Found 18 net violations.
   [INFO ANT-0002] Found 4 net violations.
   [INFO ANT-0002] Found 0 net violations.

Global routing had no overflow and repaired setup to -0.001 ns on the global routes. Detailed routing was clean, and
the three antenna rounds ended with no violation.

After the final stage the flow's extraction gave these figures (``make flow-report`` and ``make clock-check`` with
``6_final.spef``, working build):

.. code-block:: text

   report: cells 34897, flops 5609, cell area 699065 um2
   report: slow setup WNS -1.421 ns, TNS -12.84 ns
   report: fast hold WNS -0.082 ns, TNS -0.42 ns
   clock_check: FAIL  insertion 2.826 ns at u_banks.luma_capture_q[62]$_DFF_P_/CLK (at most 2.70)
   clock_check: FAIL  skew 0.713 ns, from 2.113 at u_in_stage.beat[39]$_DFF_P_/CLK (at most 0.60)

Every setup miss is still on the writer's address stages. Moving the leaf buffers made the clock worse on the whole:
the leaves in the channels between banks now have their long wire above the buffer, and run 13's 2.529 ns and
0.541 ns became 2.826 ns and 0.713 ns. The typical-corner check of the working build found 9 clock pins over 150 ps,
against 23 in run 13, but the worst is now 338 ps on ``clk_tap_northeast_gates_0_net``, a trunk group buffer that
feeds clock gates spread over a quadrant, which the slew step does not reach because its placement estimate is low.

Review finding R14
------------------

The ``in_ready`` path from the west copy of the stall register meets its 2.9 ns output budget with 2.94 ns to spare at
the slow corner (working build, flow extraction, before the ECO):

.. code-block:: text

   Startpoint: u_in_stage.wr_ready_west_q$_DFF_PN0_
   Endpoint: in_ready (output port clocked by clk)
                               2.137    2.137   clock network delay (propagated)
        2    0.047    0.310    0.539    2.677 ^ u_in_stage.wr_ready_west_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        2    0.006    0.108    0.203    2.879 v _31412_/Y (sg13g2_nand2_1)
        2    0.009    0.081    0.108    2.987 ^ _31413_/Y (sg13g2_inv_1)
        1    0.051    0.330    0.341    3.328 ^ output181/X (sg13g2_buf_1)
                      0.331    0.012    3.340 ^ in_ready (out)
                               2.127    9.400   clock network delay (propagated)
                              -2.900    6.280   output external delay
                                        2.940   slack (MET)

ECO round
---------

The round read the final database, extracted it with the flow's rules and repaired it. Its own figures before routing
were:

.. code-block:: text

   eco: before slow setup WNS -1.421 ns TNS -12.839 ns, hold WNS 0.008 ns TNS 0.000 ns
   eco: before fast setup WNS 2.783 ns TNS 0.000 ns, hold WNS -0.082 ns TNS -0.418 ns
   eco: before slew 2, capacitance 4, fanout 0, antenna 0 violations
       final |       0 |      48 |        0 |      0 |    31 |    +0.0% |   -0.050 |      -21.6 |       -0.0 |      1 | u_writer.product_low_q\[17\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 85 hold buffers.
   eco: 1265 nets to route again

Repair brought setup to -0.050 ns on its own estimate (after ``EST-0027``, with the SPEF for the untouched nets). The
detailed route that follows did not work as an ECO. It routed every net again over the existing wires, as its track
assignment shows (105,114 vertical wires against 102,906 in the full route), began with 313,237 violations and still
had 310,158 after three passes. In the working build the router wrote no report when stopped by
``-droute_end_iter``, which the round first took for a clean route. It now fails in that case. In the clean checkout
the route stopped earlier:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 310158.
   [ERROR DRT-0206] checkConnectivity error.
   [eco] failed with exit code 2
   signoff: the ECO round failed, so the routed database before it is judged

``make signoff`` therefore wrote the views from the routed database before the ECO and ran ``signoff run -D
stage=base``. The ECO round stays open: the router must be limited to the nets whose wires were removed.

Sign-off
--------

``signoff run -D stage=base -j 8 --record`` on the routed database took 35 minutes, 32 of them in DRC:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 93 s
   PASS  routing      6 of 6 items passed, 236 s
   PASS  lvs          10 of 10 items passed, 416 s
   PASS  drc          3 of 3 items passed, 1929 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL drw (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - finding
   * - slack
     - setup -1.974 ns at slow in func, 35 endpoints (TNS -25.95 ns), from ``u_writer.request_line_q[1]`` to
       ``u_writer.product_low_q[14]``; hold -0.031 ns at slow and -0.033 ns at fast on scan paths (2 and 12
       endpoints); setup -0.008 ns in shift from ``apb_presetn`` to ``u_apb_regs.apb_prdata[13]``
   * - electrical
     - 14 pins over the slew limit at slow (worst 3.245 ns at ``u_writer.address_base_q[10]/D``, limit 2.507 ns) and 7
       over the capacitance limit (worst 427.7 fF, limit 300 fF)
   * - clocks
     - port registers up to 0.563 ns from the mean arrival at slow (limit 0.5 ns, 24 of 5,137, the luma capture
       registers at 2.756 ns), and 3 clock pins at up to 157.4 ps at typical (limit 150 ps), against 23 pins and
       241.9 ps in run 13

The own scripts, run by ``make signoff`` on the same database:

.. code-block:: text

   scan_tb: chain 11 on apb_pclk, 472 flops, 65 bits out with a delay of 472 cycles
   scan_tb: pass, 12 chains shifted
   scan_sim: pass on /work/release/build/scripts/scan/drw_scan.v
   clock_check: FAIL  insertion 2.826 ns at u_banks.luma_capture_q[62]$_DFF_P_/CLK (at most 2.70)
   clock_check: FAIL  skew 0.713 ns, from 2.113 at u_in_stage.beat[39]$_DFF_P_/CLK (at most 0.60)
   xcheck: 367 clk and 133 apb_pclk edges checked, 0 unknown outputs, 24 of 24 requests seen, 0 wrong
   xcheck: pass
   signoff: eco failed and is not pending

The target ended with that line, since ``signoff/pending`` at the commit of the run did not yet list the ECO round and
the misses above. They are listed now.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 13 (working build)
     - run 14 (clean checkout)
   * - placed cells
     - 34,227
     - 34,897
   * - utilization (cells and banks over the core)
     - 61.3%
     - 61.5%
   * - setup WNS at slow, sign-off
     - -3.810 ns
     - -1.974 ns
   * - hold WNS, worst corner, sign-off
     - -0.746 ns (shift)
     - -0.033 ns (fast)
   * - clock insertion and skew, flow SPEF
     - 2.529 ns and 0.541 ns
     - 2.826 ns and 0.713 ns
   * - antenna violations
     - 1
     - 0
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - static IR drop
     - 0.18% (2.1 mV)
     - 0.19% (2.3 mV)
   * - power on the bench workload
     - 57.16 mW
     - 57.94 mW

Not run: the ECO round to its end, and any check on an ECO database. Next work: route the ECO round's changed nets
alone, place the writer's address stages so that the product stays out of the channel (the held placement overflowed
the global route), and balance the luma capture leaves and the trunk's gate groups in the channels.
