Release 1.3
===========

Run 33 is the release run of 1.3: a plain ``make signoff`` on a clean checkout of ``6a12e10``, with an empty build
folder and 8 threads. Its stages stamped run 32's input digests, and its ECO round repeated run 32's lines (setup
+0.203 ns at slow before the round, +0.188 ns after its two rounds). Its sign-off step compared the figures with
``runs/signoff.csv``, written from run 32:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 68 s
   PASS  drc          3 of 3 items passed, 2385 s
   PASS  lvs          10 of 10 items passed, 430 s
   PASS  ir           2 of 2 items passed, 253 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS drw: 32 passed; not applicable: frozen, levels
   signoff: done on the eco database, failed: none

The ``rebuilt`` check found the built abstract, both timing models and the four constraint files equal to those
committed in ``6a12e10``. DRC ran 862 KLayout rules and the extra rules and found no marker. LVS compared 232,676
instances, 33,341 nets and 265 ports. The static IR drop was 0.092% on VSS and 0.098% on VDD. The crossings check
passed with the configuration copy behind its new clock gate. The mutant check drew the same set as the sign-off run
of the gated RTL before the layout: 28 of 30 and 18 of 20 by the main bench, survivor 26.

The own scripts passed on the ECO database, and each refused its bad input:

.. code-block:: text

   scan_coverage: total              5666 flops,  5665 captured 0 and 1,   1 listed constant
   clock_check: pass  insertion 2.150 ns at u_vfilt.read_block_q[1]$_DFF_P_/CLK (at most 2.70)
   clock_check: pass  skew 0.367 ns, from 1.783 at u_hfilt.g_lane[1].u_lane.coef_q[1]$_DFF_P_/CLK (at most 0.60)
   clock_check: pass  clock slew 0.191 ns at u_banks.g_bank[0].u_request_gate.u_cell/CLK, 0 of 8431 clock network pins over 0.220 ns
   port_timing: pass
   power_table: pass
   signoff: done on the eco database, failed: none

``signoff run signoff/drw.toml -D stage=eco -j 8 --out build/signoff-runs/release --release`` on the same build:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 405 s
   SIGNOFF PASS drw: 32 passed; not applicable: frozen, levels

The figures are those of run 32, since the stages repeated it exactly: 42.11 mW at typical (clock network 9.48 mW),
setup +0.187 ns at slow, hold +0.071 ns at fast, 33,133 placed cells, 642,962 um2 (58.37%). ``make power-table``
gave the same group table as run 32's. ``make slew-report`` was not run on this build; its figures in the release
note are run 32's. The layout picture ``runs/drw_route.png`` is run 32's.

Run 32's abstract, which this run rebuilt equal, keeps the pin names, edges and layers of release 1.2, but the pin
placer put every signal pin except ``clk`` and ``rst_n`` at a new position within its band, since the gated copy
changed the placement. The release note lists this.
