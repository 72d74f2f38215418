Release 1.4
===========

Run 35 is the release run of 1.4: a plain ``make signoff`` on a clean checkout of ``f03fa38`` in a new folder, with an
empty build folder and 8 threads, from 22:31 to 00:42. It rebuilt release 1.3's database from RTL, the revision on it
(``eco/refused.tcl`` and ``eco/refused_route.py``) and both sets of views, then ran ``signoff/drw.toml`` and
``signoff/drw_eco.toml`` side by side with the own scripts on both databases.

Every stage of release 1.3's flow stamped the digests of run 32 (synthesis ``075dd66b18cb`` to the ECO round
``164c8a2d6995``), so the frozen design was rebuilt exactly. The revision met the same nets as run 34:

.. code-block:: text

   revision: 32991 nets held as 536851 fixed shapes, 15 nets to route
   revision: 32987 nets held as 536730 fixed shapes, 19 nets to route
   revision: 19 nets routed again: 15 changed, 4 held nets released (_13076_, net6862, net6871, u_apb_regs.config_next\[44\])

Both sets of views came out equal to the committed ones (``rebuilt`` 7 of 7 in each configuration), which shows that
the revision repeated run 34 exactly. Sign-off compared the figures with ``runs/signoff.csv`` (``record`` 18 of 18 in
each) and ended:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 187 s
   PASS  lvs          10 of 10 items passed, 507 s
   PASS  drc          3 of 3 items passed, 2567 s
   PASS  faults       1 of 1 items passed, 18 s
   SIGNOFF PASS drw: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS drw_eco: 33 passed; not applicable: levels
   signoff: done on the eco database and the revision, failed: none

The revision's DRC ran the extra rules (2567 s, 2417 s for release 1.3's database) and found no marker. The own
scripts passed on both databases: ``scan-sim`` (on the revision with ``u_apb_regs.refused_flag_q`` outside the chains,
following ``spare_25_sdfrbpq_1_0``), ``clock-check``, ``xcheck`` (on the patched RTL for the revision), ``lef-check``,
``port-timing``, ``spare-report`` (with ``eco/spares_used.txt`` on the revision) and ``power-table``, each with its
bad input.

``signoff run --release`` on the same build, one for each configuration, started while the plain run's DRC was still
running and passed: ``SIGNOFF PASS drw: 32 passed`` and ``SIGNOFF PASS drw_eco: 33 passed``. As for every release of
over 10,000 cells, its DRC left out the extra rules (684 s), which the plain run had passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4 (run 35)
     - release 1.3 (run 33)
   * - setup WNS at slow, hold WNS at fast
     - +0.187 ns, +0.071 ns
     - +0.187 ns, +0.071 ns
   * - power at typical
     - 42.12 mW
     - 42.11 mW
   * - cells added, removed, moved, resized, nets routed again
     - 0, 0, 0, 0, 19
     -
   * - DRC with the extra rules, LVS
     - clean, clean
     - clean, clean

Not run: nothing of ``make signoff`` was left out. The figures of run 34 that are not sign-off's (``make
revision-paths``, ``make slew-report``) were not made again in this run.
