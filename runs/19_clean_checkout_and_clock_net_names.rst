Clean checkout of the ECO changes, and the clock nets that lost their parasitics
===============================================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit ``c0ccde5``, with an empty build
folder and 8 threads: synthesis to GDS, the ECO round, the views, the whole ``signoff run`` on the ECO database and
the own scripts (scan-sim, clock-check, xcheck, lef-check and port-timing, each also on its bad input). It took
1 h 35 min. Its global route is the same as run 18's (27.05% of capacity, no overflow), since only the ECO round
changed between the two commits.

Changes since run 18
--------------------

* The ECO round puts ``sg13g2_buf_8`` beside a driver that is over its own capacitance limit and has no larger size.
* The round's hold margin is 0.07 ns instead of 0.03 ns.

ECO round
---------

.. code-block:: text

   eco: before slow setup WNS -0.734 ns TNS -7.936 ns, hold WNS 0.002 ns TNS 0.000 ns
   eco: before fast setup WNS 2.657 ns TNS 0.000 ns, hold WNS -0.027 ns TNS -0.162 ns
   eco: before slew 42, capacitance 14, fanout 0, antenna 0 violations
   eco: sizing pass 1, 18 drivers of violating nets, 18 resized, 0 load pins or drivers buffered
   eco: sizing pass 2, 1 drivers of violating nets, 0 resized, 1 load pins or drivers buffered
   eco: 429 nets to route again
   eco: detailed route clean
   eco: after_1 slow setup WNS 0.049 ns TNS 0.000 ns, hold WNS 0.112 ns TNS 0.000 ns
   eco: after_1 fast setup WNS 2.660 ns TNS 0.000 ns, hold WNS 0.070 ns TNS 0.000 ns
   eco: after_1 slew 0, capacitance 0, fanout 0, antenna 0 violations

Sign-off
--------

.. code-block:: text

   FAIL  rebuilt      1 of 7 items passed
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row drw:electrical: remove the row
           fail setup/func/slow_1p08V_125C: -0.008475 ns (at least 0), u_writer.line_base_q[2]$_DFF_P_/Q to
                u_writer.address_low_q[18]$_DFF_P_/D; 1 of 17644 endpoints miss, by 0.008475 ns in all
   PASS  drc          3 of 3 items passed, 1826 s
   PASS  lvs          10 of 10 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF FAIL drw (not signed off): 28 passed; failed: electrical, rebuilt; open: slack; not applicable: frozen, levels, record

Both of run 18's misses are gone: hold is +0.0136 ns at fast in both modes (``u_banks.luma_capture_q[70]`` to a
writer slot's scan input), and no pin is over the capacitance limit (worst ``place6463/X`` 289 fF against 300 fF).
``rebuilt`` fails because the committed views are run 18's. The electrical failure is only the pending row, which
nothing fails under any more. One setup endpoint misses at slow, by 8.5 ps:

.. code-block:: text

   1.7287 ^ u_writer.line_base_q[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   ...
   7.8436 ^ _33681_/Y (sg13g2_nor2b_2)          182.3 fF, slew 1.1733 ns
   8.3463 ^ place6449/X (sg13g2_buf_8)
   8.3589 ^ u_writer.address_low_q[18]$_DFF_P_/D
   8.8518 ^ u_writer.address_low_q[18]$_DFF_P_/CLK
            -0.2200 clock uncertainty, +0.0673 reconvergence pessimism, -0.3486 setup
   -0.0085   slack (VIOLATED)

Other figures of the run: shift-mode setup +0.752 ns at slow; typical setup +1.779 ns; clock-pin slew 100.8 ps at
typical; port registers within 0.220 ns of the mean (``clk``); power 55.02 mW on the bench workload; IR drop 0.105%
(VSS) and 0.103% (VDD); 32,973 placed cells, 684,392 um2 of cell area, 60.70% utilization; no router or DRC marker.

Own checks:

.. code-block:: text

   clock_check: pass  insertion 2.065 ns at u_writer.g_slot[1].slot_q[5]$_DFF_P_/CLK (at most 2.70)
   clock_check: pass  skew 0.437 ns, from 1.628 at u_banks.g_bank[5].enable_q$_DFFE_PN0P_/CLK (at most 0.60)
   clock_check: trunk  0.738 ns against a budget of 0.8 ns, within, worst at clk_tap_southwest/A
   clock_check: taps   0.453 ns against a budget of 0.5 ns, within, worst at clk_tap_drw_channel_1_gates/X
   clock_check: leaves 0.953 ns against a budget of 1.0 ns, within, worst at u_banks.g_bank\[7\].u_sram.u_macro/A_CLK
   clock_check: pass  114 input port registers from -0.216 to +0.160 ns of the mean (within 0.50)
   clock_check: pass  65 output port registers from -0.179 to +0.113 ns of the mean (within 0.50)
   scan-sim, xcheck, lef-check and port-timing: pass; each -case target: the check refused its bad input

Why the round read +0.049 ns where sign-off read -0.008 ns
---------------------------------------------------------

The net delays on the path are the same in both timers, to the picosecond. The difference is in the clock: the round
had the launch clock at ``line_base_q[2]`` 0.405 ns earlier than sign-off and the capture clock 0.333 ns earlier.
Timing the ECO database before the final stage with its own extraction, in a session with the slow corner only,
repeats the round's figure, and the reader prints why:

.. code-block:: text

   [WARNING STA-1652] .../5_2_route.spef line 254982, pin clk_tap_northwest:115 not found.
   [WARNING STA-1652] .../5_2_route.spef line 255003, pin clk_tap_northeast_gates_1:100 not found.
   [WARNING STA-1652] message limit (1000) reached. This message will no longer print.
   worst slack max 0.0492

The clock scripts name each buffer and its output net alike (``clk_tap_northwest``). The SPEF reader takes the
internal node ``clk_tap_northwest:115`` of that net as pin 115 of the instance, finds no such pin and drops the node,
so the net is timed without most of its wire. The final stage renames such nets (``flow/names.tcl``, for the
Verilog netlist), which is why sign-off, on the final database, sees the whole wire. The same extraction script run on
the final database gives -0.0085 ns in a one-corner session and in a session with both corners, so neither the
extraction nor the number of corners loaded is the cause. 46 nets share a name with an instance before the final
stage.

This also explains the round's hold figures at fast, which had read up to 0.037 ns better than sign-off's (run 18),
and its setup figures in runs 16 to 18. Run 18's record put the hold difference down to the two corners in one
session; that reading was wrong.

Fix, in commit ``99c80c0``:

* the clock step renames every net that shares its name with an instance, at its end (``flow/clock.tcl`` sources
  ``flow/names.tcl``), so every later stage and the ECO round work on distinct names;
* the ECO round stops before each extraction if any net still shares a name with an instance
  (``flow/names_check.tcl``, FLW-0935). On run 19's global-route database, which predates the rename, it refused:

.. code-block:: text

   [ERROR FLW-0935] 46 nets share a name with an instance, such as clk_tap_drw_channel_0, and their extracted
   parasitics would not read back whole.

On run 19's final database it passes (``names: no net shares a name with an instance``).

Not changed: the margins of the round (setup 0.05 ns, hold 0.07 ns).
