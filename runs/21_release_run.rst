Release run of 1.0
==================

This run is ``make signoff SIGNOFF_ARGS="--record --release"`` on a clean checkout of commit ``ed3b631``, with an
empty build folder and 8 threads. Its flow, ECO round, views and own scripts ran as in run 20. Its ``signoff run``
refused the two options together and judged nothing:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The build was therefore judged in two further sign-off runs on the same checkout and build folder:

#. ``signoff run signoff/drw.toml -D stage=eco --only design,bench,size,placement,goals,exceptions,constrained,sdc,slack,power,routing --record``,
   which renewed ``runs/signoff.csv`` (commit ``d0c1738``);
#. ``signoff run signoff/drw.toml -D stage=eco --release``, whole, after the checkout was brought to ``d0c1738``. Between
   ``ed3b631`` and ``d0c1738`` only documents and run records changed, none of them an input of the flow.

Same result as run 20
---------------------

The flow repeated run 20 exactly, as its inputs are the same and the thread count is pinned. The views that it wrote
are equal byte for byte to the committed ones, and every figure below is run 20's:

.. code-block:: text

   Total          1058125        286126           27.04%             0 /  0 /  0
   eco: after_2 slow setup WNS 0.071 ns TNS 0.000 ns, hold WNS 0.168 ns TNS 0.000 ns
   eco: after_2 fast setup WNS 2.621 ns TNS 0.000 ns, hold WNS 0.066 ns TNS 0.000 ns
   eco: after_2 slew 0, capacitance 0, fanout 0, antenna 0 violations
   figures: bench_lanes=4 bench_block_cycles=8 synth_cells=26935 die_area_um2=1.8274e+06 core_area_um2=1.7798e+06
     cell_area_um2=6.8555e+05 wire_length_um=2.046e+06 power_mw=55.037 period_ns=7.2727 setup_slack_ns=0.082203
     hold_slack_ns=0.066148 timed_endpoints=30956 exceptions=15 excepted_endpoints=4846 max_delays_ns=7.2727
     lane_cycles_per_block=32

Own scripts
-----------

.. code-block:: text

   scan_sim: pass on build/scripts/scan/drw_scan.v
   clock_check: pass  insertion 2.035 ns at u_writer.g_slot[1].slot_q[5]$_DFF_P_/CLK (at most 2.70)
   clock_check: pass  skew 0.411 ns, from 1.624 at u_banks.g_bank[5].enable_q$_DFFE_PN0P_/CLK (at most 0.60)
   clock_check: trunk  0.737 ns against a budget of 0.8 ns, within, worst at clk_tap_southwest/A
   clock_check: taps   0.450 ns against a budget of 0.5 ns, within, worst at clk_tap_drw_channel_1_gates/X
   clock_check: leaves 0.960 ns against a budget of 1.0 ns, within, worst at u_banks.g_bank\[0\].u_sram.u_macro/A_CLK
   xcheck: pass
   lef_check: pass
   lef-check-case: pass, the moved pin and the TopMetal2 obstruction were both found
   port_timing: pass
   port-timing-case: pass, the changed arc and the moved clock arrival were both found

Release sign-off
----------------

The whole run with the release bars passed every check, ``rebuilt`` and ``record`` among them:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  slack        39 of 39 items passed, 126 s
   PASS  electrical   19 of 19 items passed, 126 s
   PASS  clocks       16 of 16 items passed, 188 s
   PASS  routing      6 of 6 items passed, 242 s
   PASS  drc          3 of 3 items passed, 414 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 433 s
   PASS  faults       1 of 1 items passed, 21 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS drw: 32 passed; not applicable: frozen, levels

The DRC of this run left out the kit's extra rules, as sign-off does for a release of this size. Runs 19 and 20
ran them on the same layout flow and found no marker.

Not run in this run: a plain ``make signoff`` from a clean checkout that ends ``SIGNOFF PASS`` in one command, now
that ``runs/signoff.csv`` holds these figures. Run 22 did that on commit ``bcfb516``.

