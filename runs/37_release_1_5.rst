Release 1.5
===========

Run 37 is the release run of 1.5: a plain ``make signoff`` on a clean checkout of ``993fd05`` in a new folder, with an
empty build folder and 8 threads, from 10:55 to 13:05. It rebuilt release 1.3's database from RTL, release 1.4's
revision on it, release 1.5's revision on that (``eco/core_reset.tcl``) and both sets of views, then ran
``signoff/drw.toml`` and ``signoff/drw_eco.toml`` side by side with the own scripts on both databases.

Every stage of release 1.3's flow stamped the digests of run 32 (synthesis ``075dd66b18cb`` to the ECO round
``164c8a2d6995``), and both revisions stamped run 36's (``13f063422476`` and ``b4193ead1df8``). The revisions met the
same nets as run 36:

.. code-block:: text

   revision: 19 nets routed again: 15 changed, 4 held nets released (_13076_, net6862, net6871, u_apb_regs.config_next\[44\])
   revision: 32996 nets held as 536959 fixed shapes, 14 nets to route
   revision: 32991 nets held as 536820 fixed shapes, 19 nets to route
   revision: 19 nets routed again: 14 changed, 5 held nets released (_11732_, _11937_, net6745, net6899, net7198)

Both sets of views came out equal to the committed ones (``rebuilt`` 7 of 7 in each configuration). Sign-off compared
the figures with ``runs/signoff.csv`` (release 1.3's rows from run 32, the revision's from run 36) and ended:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 175 s
   PASS  lvs          10 of 10 items passed, 466 s
   PASS  drc          3 of 3 items passed, 2473 s
   PASS  faults       1 of 1 items passed, 34 s
   SIGNOFF PASS drw: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS drw_eco: 33 passed; not applicable: levels
   signoff: done on the eco database and the revision, failed: none

The revision's DRC ran the kit's rules and the extra rules (2473 s, 2419 s for release 1.3's database) and found no
marker, its LVS passed, and its ``frozen`` check found the base layers, pins, pin order, outline and every layer from
TopVia1 up unchanged, with ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and
``nets_rerouted`` at 36.

The own scripts passed on both databases, each refusing its bad input: ``scan-sim``, ``clock-check``, ``xcheck`` (on
the patched RTL for the revision), ``lef-check`` (the new abstract in both sets), ``port-timing``, ``spare-report``
(with the used spares of both revisions on the revision) and ``power-table``.

``signoff run --release`` on the same build, one for each configuration with 4 threads, started while the plain run's
DRC was still running and passed: ``SIGNOFF PASS drw: 32 passed`` and ``SIGNOFF PASS drw_eco: 33 passed``. Its DRC
left out the extra rules (768 s and 762 s), which the plain run had passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.5 (run 37)
     - release 1.4 (run 35)
   * - setup WNS at slow, hold WNS at fast
     - +0.187 ns, +0.071 ns
     - +0.187 ns, +0.071 ns
   * - power at typical
     - 42.12 mW
     - 42.12 mW
   * - cells added, removed, moved, resized, nets routed again
     - 0, 0, 0, 0, 36
     - 0, 0, 0, 0, 19
   * - DRC with the extra rules, LVS
     - clean, clean
     - clean, clean
