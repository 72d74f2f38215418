Release 1.2
===========

Run 31 is the release run of 1.2: a plain ``make signoff`` on a clean checkout of ``f5dab54``, with an empty build
folder and 8 threads. Its stages stamped run 30's input digests (the ECO stage ``668f63d29f3a``), and its sign-off
step compared the figures with ``runs/signoff.csv``, written from run 30:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2120 s
   PASS  lvs          10 of 10 items passed, 348 s
   PASS  ir           2 of 2 items passed, 291 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS drw: 32 passed; not applicable: frozen, levels
   signoff: done on the eco database, failed: none

The ``rebuilt`` check found the built abstract, both timing models and the four constraint files equal to those
committed in ``8b48565``. DRC ran 862 KLayout rules and the extra rules and found no marker. LVS compared 216,427
instances, 33,933 nets and 265 ports. The static IR drop was 0.102% on VSS and 0.111% on VDD.

The own scripts passed on the ECO database, and each refused its bad input:

.. code-block:: text

   scan_coverage: total              5666 flops,  5665 captured 0 and 1,   1 listed constant
   scan_sim: pass on /work/release10/build/scripts/scan/drw_scan.v
   clock_check: parasitics from /work/release10/build/views/drw_slow.spef
   clock_check: pass  insertion 2.116 ns at u_writer.line_data_q[3]$_DFF_P_/CLK (at most 2.70)
   clock_check: pass  skew 0.590 ns, from 1.526 at u_hfilt.g_lane[2].u_lane.product_valid_q$_DFFE_PN0P_/CLK (at most 0.60)
   clock_check: pass  clock slew 0.187 ns at clkbuf_0_u_banks.g_bank[3].g_pass[0].data_clock_core_1/A, 0 of 7989 clock network pins over 0.220 ns
   xcheck: pass
   lef_check: pass
   port_timing: fast: widest output min difference -6.6 ps at wr_addr[12] on clk
   port_timing: pass
   spare_report: 336 spare cells and 112 tie cells in 28 clusters, beside 33076 other placed cells (1.02%)
   spare_report: pass

The FAIL lines of the log come from the ``-case`` targets, which run each script on its bad input.

``signoff run signoff/drw.toml -D stage=eco -j 8 --out build/signoff-runs/release --release`` on the same build:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 425 s
   SIGNOFF PASS drw: 32 passed; not applicable: frozen, levels

The figures are those of run 30, since the stages repeated it exactly: setup +0.104 ns at slow, hold +0.070 ns at
fast, 56.10 mW, 33,726 placed cells, 703,432 um2 (61.77%). The layout picture ``runs/drw_route.png`` is run 30's.
