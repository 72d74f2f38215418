One command from a clean checkout
=================================

This run is ``make signoff`` with no options on a clean checkout of commit ``bcfb516``, with an empty build folder
and 8 threads. It took 1 h 50 min by the file times of its build folder: synthesis to global route 8 min, detailed
route and the ECO round 56 min, views 6 min, ``signoff run`` 32 min (its DRC with the kit's extra rules took 1947 s
of it), and the own scripts 8 min. Between ``ed3b631`` (run 21) and ``bcfb516`` only documents, run records and
``runs/signoff.csv`` changed, so every stage saw the inputs of run 21 and stamped the same digests:

.. code-block:: text

   [synth] inputs changed (74a70b0c12d1), running
   [cts] inputs changed (d19f87529d02), running
   [grt] inputs changed (e04e8a5c7e73), running
   [route] inputs changed (a3254a608c84), running
   [eco] inputs changed (5032cf381b7c), running

Flow and ECO round
------------------

The flow repeated runs 20 and 21 exactly:

.. code-block:: text

   Total          1058125        286126           27.04%             0 /  0 /  0
   eco: 20 nets to route again
   eco: detailed route clean
   eco: after_2 slow setup WNS 0.071 ns TNS 0.000 ns, hold WNS 0.168 ns TNS 0.000 ns
   eco: after_2 fast setup WNS 2.621 ns TNS 0.000 ns, hold WNS 0.066 ns TNS 0.000 ns
   eco: after_2 slew 0, capacitance 0, fanout 0, antenna 0 violations
   figures: bench_lanes=4 bench_block_cycles=8 synth_cells=26935 die_area_um2=1.8274e+06 core_area_um2=1.7798e+06
     cell_area_um2=6.8555e+05 wire_length_um=2.046e+06 power_mw=55.037 period_ns=7.2727 setup_slack_ns=0.082203
     hold_slack_ns=0.066148 timed_endpoints=30956 exceptions=15 excepted_endpoints=4846 max_delays_ns=7.2727
     lane_cycles_per_block=32

Sign-off
--------

``signoff run`` compared its figures with ``runs/signoff.csv`` (renewed from run 21) and the views with the committed
ones, and passed every check:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  bench        16 of 16 items passed, 21 s
   PASS  electrical   19 of 19 items passed, 87 s
   PASS  slack        39 of 39 items passed, 87 s
   PASS  clocks       16 of 16 items passed, 142 s
   PASS  routing      6 of 6 items passed, 206 s
   PASS  ir           2 of 2 items passed, 259 s
   PASS  mutants      2 of 2 items passed, 337 s
   PASS  lvs          10 of 10 items passed, 373 s
   PASS  drc          3 of 3 items passed, 1947 s
           note: density was not checked
   PASS  faults       1 of 1 items passed, 17 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS drw: 32 passed; not applicable: frozen, levels
   signoff: done on the eco database, failed: none

The excerpt leaves out the other 19 passing lines. This DRC ran the kit's extra rules, which the release run of run
21 had left out, and found no marker. Sign-off's notes that stand in every run: the SRAMs are black boxes to LVS and
DRC, density is not checked, and the mutants 23, 25, 108 and 109 survive (listed in *Bukoba-DRW verification*).

Worst paths
-----------

From sign-off's reports of this run (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. code-block:: text

   func  slow setup  in_hdr[1] (input port clocked by clk) -> u_tracker.structure[0]$_DFFE_PN0P_
                     arrival 8.4177, required 8.4999, slack +0.0822 ns
   func  fast setup  same path, slack +2.6226 ns
   func  fast hold   u_banks.luma_capture_q[72]$_DFF_P_ -> u_writer.g_slot[1].slot_q[3]$_DFF_P_
                     arrival 0.9179, required 0.8517, slack +0.0661 ns
   func  slow hold   u_banks.g_bank[7].g_pass[0].data_q[20]$_DFF_P_ -> u_banks.g_bank[7].u_sram.u_macro
                     arrival 2.9228, required 2.7545, slack +0.1683 ns
   shift slow setup  apb_presetn (input port clocked by apb_pclk) -> u_apb_regs.apb_prdata[6]$_DFFE_PN0P_
                     group path delay, arrival 6.2117, required 6.9125, slack +0.7008 ns
   shift fast setup  same path, slack +4.7736 ns
   shift fast hold   as func fast hold, slack +0.0661 ns
   shift slow hold   as func slow hold, slack +0.1683 ns

Own scripts
-----------

.. code-block:: text

   scan_sim: pass on /work/release7/build/scripts/scan/drw_scan.v
   clock_check: pass  insertion 2.035 ns at u_writer.g_slot[1].slot_q[5]$_DFF_P_/CLK (at most 2.70)
   clock_check: pass  skew 0.411 ns, from 1.624 at u_banks.g_bank[5].enable_q$_DFFE_PN0P_/CLK (at most 0.60)
   clock_check: trunk  0.737 ns against a budget of 0.8 ns, within, worst at clk_tap_southwest/A
   clock_check: taps   0.450 ns against a budget of 0.5 ns, within, worst at clk_tap_drw_channel_1_gates/X
   clock_check: leaves 0.960 ns against a budget of 1.0 ns, within, worst at u_banks.g_bank\[0\].u_sram.u_macro/A_CLK
   clock_check: pass  114 input port registers from -0.217 to +0.161 ns of the mean (within 0.50)
   clock_check: pass  65 output port registers from -0.178 to +0.116 ns of the mean (within 0.50)
   xcheck: pass
   lef_check: pass
   lef-check-case: pass, the moved pin and the TopMetal2 obstruction were both found
   port_timing: slow: widest output max difference -3.6 ps at scan_out[6] on clk
   port_timing: fast: widest output max difference -3.1 ps at scan_out[6] on clk
   port_timing: pass
   port-timing-case: pass, the changed arc and the moved clock arrival were both found

The ``-case`` targets print the failures of the test on its bad input before their own pass line, as intended.

Release sign-off
----------------

The whole ``signoff run signoff/drw.toml -D stage=eco -j 8 --release`` on the same checkout and build folder, with an
output folder of its own, passed every check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 458 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       1 of 1 items passed, 18 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS drw: 32 passed; not applicable: frozen, levels

Record
------

``signoff run signoff/drw.toml -D stage=eco -j 8 --only design,bench,size,placement,goals,exceptions,constrained,sdc,slack,power,routing --record``
on the same build, with an output folder of its own, wrote ``runs/signoff.csv`` again from this run. The file came out
equal byte for byte to the committed one from run 21:

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL drw (not signed off): 11 passed; not applicable: record; not run: ...

Commit ``bcfb516`` is release 1.0, and this run is its release run.
