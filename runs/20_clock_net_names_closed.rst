Clock nets with whole parasitics in the ECO round
================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit ``99c80c0``, with an empty build
folder and 8 threads, like run 19. The only change is the one that run 19's record derives: the clock step renames
every net that shares its name with an instance, and the ECO round refuses to extract while any such net is left.

.. code-block:: text

   names: 46 nets renamed apart from their instances
   Total          1058125        286126           27.04%             0 /  0 /  0

ECO round
---------

With the clock nets read whole, the round starts from the figures that sign-off would give, and needs its second
round for the first time:

.. code-block:: text

   eco: before slow setup WNS -0.988 ns TNS -6.059 ns, hold WNS 0.057 ns TNS 0.000 ns
   eco: before fast setup WNS 2.656 ns TNS 0.000 ns, hold WNS -0.019 ns TNS -0.019 ns
   eco: before slew 46, capacitance 14, fanout 0, antenna 0 violations
   eco: 506 nets to route again
   eco: after_1 slow setup WNS -0.002 ns TNS -0.002 ns, hold WNS 0.168 ns TNS 0.000 ns
   eco: after_1 fast setup WNS 2.621 ns TNS 0.000 ns, hold WNS 0.064 ns TNS 0.000 ns
   eco: round 2
   eco: 20 nets to route again
   eco: after_2 slow setup WNS 0.071 ns TNS 0.000 ns, hold WNS 0.168 ns TNS 0.000 ns
   eco: after_2 fast setup WNS 2.621 ns TNS 0.000 ns, hold WNS 0.066 ns TNS 0.000 ns
   eco: after_2 slew 0, capacitance 0, fanout 0, antenna 0 violations

Every reroute ended clean.

Sign-off
--------

.. code-block:: text

   FAIL  rebuilt      1 of 7 items passed
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row drw:electrical: remove the row
   FAIL  slack        39 of 40 items passed
           fail pending/*: nothing fails under the pending row drw:slack: remove the row
   PASS  drc          3 of 3 items passed, 2154 s
   SIGNOFF FAIL drw (not signed off): 28 passed; failed: slack, electrical, rebuilt; not applicable: frozen, levels, record

Every check of the design passes. The three failures are the committed views, which were still run 18's, and the two
pending rows, under which nothing fails any more. The views were then committed from this run (``ed3b631``) and the
rows removed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 18
     - run 19
     - run 20
   * - setup WNS at slow (functional)
     - +0.027 ns
     - -0.008 ns
     - +0.082 ns
   * - hold WNS at fast
     - -0.027 ns
     - +0.014 ns
     - +0.066 ns
   * - the round's own slow setup WNS at its end
     - +0.083 ns
     - +0.049 ns
     - +0.071 ns
   * - pins over the capacitance limit
     - 1
     - 0
     - 0
   * - placed cells
     - not read
     - 32,973
     - 33,093

The round's own figures now lie within 0.011 ns of sign-off's at slow setup and exactly on them at fast hold
(+0.066 ns), against 0.057 ns apart in run 19.

Other figures: shift-mode setup +0.701 ns at slow; clock-pin slew 95.7 ps at typical; port registers within
0.213 ns of the mean (``clk``); power 55.04 mW on the bench workload; IR drop 0.105% (VSS) and 0.102% (VDD); 685,555
um2 of cell area, 60.76% utilization; 2,046,012 um of wire; no router or DRC marker; LVS clean.

The slowest slew is on the enable of a clock gate of the vertical filter (``u_vfilt.u_read_gate.u_cell_core_2/GATE``,
2.43 ns at slow against that pin's limit of 2.507 ns), driven by an ``sg13g2_nor3_1`` with 126 fF. It is within the
limit, and the round sizes only violators, so it stays.

Own checks
----------

.. code-block:: text

   clock_check: pass  insertion 2.035 ns at u_writer.g_slot[1].slot_q[5]$_DFF_P_/CLK (at most 2.70)
   clock_check: pass  skew 0.411 ns, from 1.624 at u_banks.g_bank[5].enable_q$_DFFE_PN0P_/CLK (at most 0.60)
   clock_check: trunk  0.737 ns against a budget of 0.8 ns, within, worst at clk_tap_southwest/A
   clock_check: taps   0.450 ns against a budget of 0.5 ns, within, worst at clk_tap_drw_channel_1_gates/X
   clock_check: leaves 0.960 ns against a budget of 1.0 ns, within, worst at u_banks.g_bank\[0\].u_sram.u_macro/A_CLK
   clock_check: pass  114 input port registers from -0.217 to +0.161 ns of the mean (within 0.50)
   clock_check: pass  65 output port registers from -0.178 to +0.116 ns of the mean (within 0.50)
   port_timing: slow: 520 arcs compared
   port_timing: fast: 520 arcs compared
   port_timing: pass
   scan_sim: pass, xcheck: pass, lef_check: pass; each -case target refused its bad input
