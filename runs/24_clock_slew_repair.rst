Clock slew repair
=================

This run is a working build of commit ``34cf505`` with 8 threads. Synthesis to placement were kept from run 23,
whose inputs they share, and the clock step, global route and the ECO round ran again. Its views were committed in
``a938c62`` and its figures written to ``runs/signoff.csv`` in ``a4dc851``.

A trial before it, at ``6d7bb76``, repaired every net of the clock networks alike. It cut the trunk and a net that
feeds seven clock gates up to 900 um apart into far halves, and placement parasitics then read 0.221 ns at
``u_in_stage.u_beat_gate.u_cell/CLK``. It was stopped at global route. ``34cf505`` buffers the far half only of leaves
whose loads are all flop or SRAM clock pins, and keeps the shape of nets that feed the tree's own buffers and gates.

Clock step
----------

.. code-block:: text

   clock: tree slew round 1, clock nets over 0.130 ns: 0 buffers sized up, 75 buffers moved beside their gates, 2 far halves buffered
   clock: balance round 1, latest leaf 2.113 ns, 60 leaves delayed towards 1.763 ns
   clock: balance slew round 1, clock nets over 0.130 ns: 1 buffers sized up, 0 buffers moved beside their gates, 0 far halves buffered
   clock: balance slew round 2, clock nets over 0.130 ns: 1 buffers sized up, 0 buffers moved beside their gates, 0 far halves buffered

Moving each gate's root buffer beside its gate brought the latest leaf from 2.146 ns (run 23) to 2.113 ns on placement
parasitics. Global route ended at 27.21% with no overflow.

ECO round
---------

.. code-block:: text

   eco: before slow setup WNS -0.455 ns TNS -4.231 ns, hold WNS -0.035 ns TNS -0.035 ns
   eco: before slew 90, capacitance 0, fanout 0, antenna 1 violations
   eco: sizing pass 1, 25 drivers of violating nets, 25 resized, 0 load pins or drivers buffered
   eco: after_2 slow setup WNS 0.113 ns TNS 0.000 ns, hold WNS 0.118 ns TNS 0.000 ns
   eco: after_2 fast setup WNS 2.748 ns TNS 0.000 ns, hold WNS 0.045 ns TNS 0.000 ns
   eco: after_2 slew 0, capacitance 0, fanout 0, antenna 0 violations

Checks on the ECO database
--------------------------

``make clock-check`` with the views' slow SPEF:

.. code-block:: text

   clock_check: pass  insertion 2.105 ns at u_writer.address_data_q[30]$_DFF_P_/CLK (at most 2.70)
   clock_check: pass  skew 0.569 ns, from 1.536 at u_hfilt.g_lane[2].u_lane.product_valid_q$_DFFE_PN0P_/CLK (at most 0.60)
   clock_check: pass  clock slew 0.177 ns at clkbuf_0_u_banks.g_bank[3].g_pass[0].data_clock_core_1/A, 0 of 8061 clock network pins over 0.220 ns
   clock_check: trunk  0.757 ns against a budget of 0.8 ns, within, worst at clk_tap_southwest/A
   clock_check: taps   0.470 ns against a budget of 0.5 ns, within, worst at clk_tap_drw_channel_1_gates/X
   clock_check: leaves 0.988 ns against a budget of 1.0 ns, within, worst at u_banks.g_bank\[7\].u_sram.u_macro/A_CLK

The skew rose from 0.434 ns (run 23) to 0.569 ns, within the 0.6 ns cap by 31 ps. The earliest flops are those of
run 23's slow leaf, now behind a larger buffer. ``make slew-report``: no data pin over 1.0 ns (628 over 0.7 ns), no
clock pin over 0.22 ns (22 over 0.15 ns, the worst 0.177 ns). ``make spare-report``, ``lef-check`` and
``port-timing`` (within 3.9 ps) passed.

``signoff run signoff/drw.toml -D stage=eco -j 8 --only design,bench,size,placement,goals,exceptions,constrained,sdc,slack,power,routing,clocks,electrical,rebuilt --record``
passed every check that it ran, against the views of ``a938c62``:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  slack        39 of 39 items passed, 48 s
   PASS  electrical   19 of 19 items passed, 48 s
   PASS  clocks       16 of 16 items passed, 118 s
   PASS  routing      6 of 6 items passed, 141 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared

It read setup +0.111 ns at slow (+1.923 typical, +2.750 fast), hold +0.043 ns at fast (+0.109 typical, +0.118 slow),
shift setup +0.864 ns, the worst clock pin 102.3 ps at typical, port registers within 0.310 ns, power 56.17 mW,
33,763 placed cells and 696,898 um2 of cells (61.40%).

Left open
---------

The scan enable's fanout tree still held 903 ``sg13g2_buf_1`` of its 982 buffers, ten levels deep (release 1.0: 977).
The resizer inside timing-driven global placement builds it, before the placement stage's hook keeps the cell out.
Commit ``7e7dec9`` has the global placement hook read the same list (run 26).
