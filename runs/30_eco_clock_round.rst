ECO clock round
===============

This run is a working build of commit ``447b4c3`` with 8 threads. Synthesis, placement and the clock tree were kept
from run 26, since their inputs' digests were unchanged. The global route ran again only because the routing section
of ``flow/config.mk`` changed, and gave the same figures as run 28 (28.12% of capacity, no overflow). The ECO round
then ran whole.

What it fixed
-------------

Run 28's views' slow SPEF, whose capacitance is scaled to the slow corner as sign-off's is, put one clock network pin
over the constraints' 0.22 ns limit. ``make clock-check`` with that SPEF:

.. code-block:: text

   clock_check: FAIL  clock slew 0.239 ns at clkbuf_3_7__f_u_writer.g_slot[1].slot_clock_core_2/A, 1 of 7989 clock network pins over 0.220 ns

The flow's nominal ``6_final.spef``, which ``make signoff``'s clock check had read, gave 0.217 ns there, and
sign-off's electrical check does not see the clock limit at all (see *Bukoba-DRW specification*, section *Transition
limits*). The net is a branch of a writer slot clock behind its gate. An ``sg13g2_buf_16`` drives two
``sg13g2_buf_16`` of the next level, one 52 um away and one 320 um away, with 0.217 pF of wire. The clock step leaves
such nets in their shape, and its repair to 0.13 ns on placement parasitics had passed it.

Run 29, a clean-checkout ``make signoff`` of ``6532d52`` (run 28's flow), was started as the release run of that
flow. It was stopped in its DRC once this miss was found, since its own clock check read the nominal SPEF and would
have passed it. Nothing from it is recorded.

Commit ``447b4c3`` adds a clock round to the ECO before its repair rounds. The round sizes up a clock buffer driver.
Where the driver has no larger size, it moves each clock buffer load that is over 0.20 ns half-way to its driver.
That shortens the buffer's input wire and lengthens its output wire by the same, so its leaves' arrival changes
little. The commit also makes ``make signoff``'s clock check read the views' slow SPEF.

The ECO round
-------------

.. code-block:: text

   eco: before slow setup WNS -0.844 ns TNS -3.679 ns, hold WNS 0.002 ns TNS 0.000 ns
   eco: before clock network worst 0.250 ns at slow, 5 pins over 0.200 ns
   eco: clock buffer clkbuf_3_7__f_u_writer.g_slot\[1\].slot_clock_core_2 moved half-way to its driver clkbuf_2_3_0_u_writer.g_slot\[1\].slot_clock_core_2, 314 um, from 0.250 ns at its input
   eco: clock nets over 0.200 ns: 0 drivers sized up, 5 buffers moved, 0 pins left
   eco: clock clock network worst 0.189 ns at slow, 0 pins over 0.200 ns
   eco: round 1
   eco: 3 long nets on paths that miss setup, 3 repeaters
   eco: after_1 slow setup WNS -0.027 ns TNS -0.027 ns, hold WNS 0.181 ns TNS 0.000 ns
   eco: after_1 slew 5, capacitance 0, fanout 0, antenna 0 violations
   eco: after_2 slow setup WNS 0.104 ns TNS 0.000 ns, hold WNS 0.181 ns TNS 0.000 ns
   eco: after_2 slew 5, capacitance 0, fanout 0, antenna 0 violations
   eco: round 3
   eco: after_3 slow setup WNS 0.104 ns TNS 0.000 ns, hold WNS 0.181 ns TNS 0.000 ns
   eco: after_3 fast setup WNS 2.733 ns TNS 0.000 ns, hold WNS 0.070 ns TNS 0.000 ns
   eco: after_3 slew 0, capacitance 0, fanout 0, antenna 0 violations
   eco: after_3 clock network worst 0.182 ns at slow, 0 pins over 0.200 ns

The five moved buffers are all level-3 buffers of the three writer slot clocks. The other four were between 0.204 and
0.213 ns. Every round routed clean; round 1 needed antenna repair before it. The third round, which commit
``1232bc6`` allowed, was needed: round 2 left five data pins over the slew limit, and round 3 sized their driver.
With the clock round, the writer address path (run 28's worst) closed at +0.104 ns.

Sign-off and the own scripts
----------------------------

The views were written from this database and committed in ``8b48565``. The abstract is unchanged. ``signoff run
signoff/drw.toml -D stage=eco -j 8 --only design,bench,size,placement,goals,exceptions,constrained,sdc,slack,power,routing,clocks,electrical,rebuilt --record``
passed all 14 checks that it ran, and wrote ``runs/signoff.csv`` (``f5dab54``). It read:

- setup +0.104 ns at slow (+2.053 typical, +2.744 fast), on the writer address path;
- hold +0.070 ns at fast (+0.115 typical, +0.181 slow);
- shift setup +0.745 ns at slow;
- the worst clock pin 95.4 ps at typical, and ``clk`` port registers within 0.317 ns;
- 56.10 mW;
- 33,726 placed cells and 703,432 um2 of cells (61.77%).

The own scripts on the same database:

- ``make clock-check`` with the views' slow SPEF passed:

  .. code-block:: text

     clock_check: pass  insertion 2.116 ns at u_writer.line_data_q[3]$_DFF_P_/CLK (at most 2.70)
     clock_check: pass  skew 0.590 ns, from 1.526 at u_hfilt.g_lane[2].u_lane.product_valid_q$_DFFE_PN0P_/CLK (at most 0.60)
     clock_check: pass  clock slew 0.187 ns at clkbuf_0_u_banks.g_bank[3].g_pass[0].data_clock_core_1/A, 0 of 7989 clock network pins over 0.220 ns
     clock_check: trunk  0.755 ns against a budget of 0.8 ns, within, worst at clk_tap_southwest/A
     clock_check: taps   0.468 ns against a budget of 0.5 ns, within, worst at clk_tap_drw_channel_1_gates/X
     clock_check: leaves 0.936 ns against a budget of 1.0 ns, within, worst at u_vfilt.second_valid_q$_DFFE_PN0P_/CLK

- ``make slew-report``: no data pin over 1.0 ns (the worst 0.889 ns), 200 over 0.7 ns; no clock pin over 0.22 ns
  (11 over 0.15 ns, the worst 0.180 ns on the flow's SPEF); the scan enable tree of 963 ``sg13g2_buf_2``, 3
  ``sg13g2_buf_4``, 9 ``sg13g2_buf_8`` and 2 ``sg13g2_buf_16`` and no ``sg13g2_buf_1``, ten levels.
- ``make port-timing`` passed. Its widest difference was 6.6 ps at ``wr_addr[12]`` at fast, against a tolerance of
  10 ps.

The skew, 0.590 ns against the 0.6 ns cap, has 10 ps in hand. Release 1.1 had 31 ps with the same SPEF (run 24).
The earliest flop is the same one as in release 1.1.
