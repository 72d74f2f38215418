Release run of 1.1
==================

This run is ``make signoff`` with no options on a clean checkout of commit ``a4dc851``, with an empty build folder
and 8 threads. It took 1 h 58 min, while a working build shared the machine. Between ``34cf505`` (run 24) and
``a4dc851`` only the views, ``runs/signoff.csv``, documents and scripts outside the flow changed, so every stage
stamped run 24's input digests and the flow repeated run 24 exactly:

.. code-block:: text

   [cts] inputs changed (4197b9a08925), running
   [grt] inputs changed (5cb00416066d), running
   [eco] inputs changed (6224e7ee4ed8), running
   eco: after_2 slow setup WNS 0.113 ns TNS 0.000 ns, hold WNS 0.118 ns TNS 0.000 ns
   eco: after_2 fast setup WNS 2.748 ns TNS 0.000 ns, hold WNS 0.045 ns TNS 0.000 ns
   eco: after_2 slew 0, capacitance 0, fanout 0, antenna 0 violations

Sign-off
--------

``signoff run`` compared the views with the committed ones and the figures with ``runs/signoff.csv`` (run 24's
record), and passed every check. Its DRC ran the kit's main deck and extra rules in 2247 s and found no marker.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 32 s
   PASS  electrical   19 of 19 items passed, 122 s
   PASS  slack        39 of 39 items passed, 122 s
   PASS  clocks       16 of 16 items passed, 204 s
   PASS  routing      6 of 6 items passed, 241 s
   PASS  gatesim      24 of 24 items passed, 252 s
   PASS  ir           2 of 2 items passed, 302 s
   PASS  mutants      2 of 2 items passed, 358 s
   PASS  lvs          10 of 10 items passed, 393 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS drw: 32 passed; not applicable: frozen, levels
   signoff: done on the eco database, failed: none

The excerpt leaves out the other 21 passing lines. Its figures equal run 24's: setup +0.111 ns at slow (+1.923
typical, +2.750 fast), hold +0.043 ns at fast (+0.109 typical, +0.118 slow), shift setup +0.864 ns, worst clock pin
102.3 ps at typical, port registers within 0.310 ns, IR drop 0.106% on ``VSS`` (1.27 mV) and 0.096% on ``VDD``
(1.15 mV), power 56.17 mW, 33,763 placed cells with 696,898 um2 of cell area (61.40%).

Own scripts
-----------

Every script passed on the ECO database and every ``-case`` target refused its bad input:

.. code-block:: text

   scan_chains: pass, 5666 of 5666 scan flops on 12 chains, 472 to 473 flops, and 56 spare scan flops on none
   scan_tb: 5666 of 5666 flops changed in at least one capture, 5665 captured both 0 and 1
   scan_coverage: total              5666 flops,  5665 captured 0 and 1,   1 listed constant
   clock_check: pass  insertion 2.049 ns at u_writer.address_data_q[30]$_DFF_P_/CLK (at most 2.70)
   clock_check: pass  skew 0.549 ns, from 1.500 at u_hfilt.g_lane[2].u_lane.product_valid_q$_DFFE_PN0P_/CLK (at most 0.60)
   clock_check: pass  clock slew 0.171 ns at clkbuf_0_u_banks.g_bank[3].g_pass[0].data_clock_core_1/A, 0 of 8061 clock network pins over 0.220 ns
   clock_check: trunk  0.740 ns against a budget of 0.8 ns, within, worst at clk_tap_southwest/A
   clock_check: taps   0.455 ns against a budget of 0.5 ns, within, worst at clk_tap_drw_channel_1_gates/X
   clock_check: leaves 0.957 ns against a budget of 1.0 ns, within, worst at u_banks.g_bank\[7\].u_sram.u_macro/A_CLK
   port_timing: fast: widest output min difference -3.9 ps at scan_out[6] on clk
   spare_report: 336 spare cells and 112 tie cells in 28 clusters, beside 33050 other placed cells (1.02%)
   spare_report: pass

``make signoff`` gives the clock check the ECO database's own SPEF, as it did for release 1.0. With the views' slow
SPEF, whose capacitance is scaled by 1.12, run 24 read 2.105 ns and 0.569 ns.

Release bars
------------

``signoff run signoff/drw.toml -D stage=eco -j 6 --release`` on the same build, started while the own scripts ran,
passed as well:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 496 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS drw: 32 passed; not applicable: frozen, levels

Its DRC left out the kit's extra rules, as sign-off does for a release of over 10,000 cells.

Transitions
-----------

``make slew-report`` on the ECO database with its last ECO extraction, against release 1.0 (runs 22 and 23):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - at slow
     - release 1.0
     - release 1.1
     - limit
   * - worst data pin
     - 2.441 ns
     - 0.980 ns
     - 1.0 ns
   * - data pins over 0.7 ns
     - 2,246
     - 628
     -
   * - data pins over 1.0 ns
     - 1,011
     - 0
     -
   * - worst clock network pin
     - 0.228 ns
     - 0.177 ns
     - 0.22 ns
   * - ``sg13g2_buf_1`` in the scan enable's tree
     - 977
     - 903
     -

Not changed
-----------

The scan enable's tree still holds 903 ``sg13g2_buf_1`` of its 982 buffers, ten levels deep, and 101 reset nets are
driven by a ``sg13g2_buf_1``. The resizer inside timing-driven global placement builds them, before the placement
stage's hook keeps the cell out. Commit ``7e7dec9`` keeps it out of global placement too (run 26). It came after this
release.
