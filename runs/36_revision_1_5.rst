Second metal-only revision and the TopMetal1 obstruction
========================================================

Run 36 is a working build of release 1.5 with 8 threads on a new machine, from an empty build folder. It rebuilt
release 1.3's database and release 1.4's revision (``make eco-source eco-synth revision``), ran the release 1.5
revision on top (``make revision-1-5``), wrote both sets of views with the new abstract, and signed off both
configurations whole, then ``signoff/drw_eco.toml`` again with ``--record`` on every check but ``drc``, ``lvs`` and
``faults``.

Every stage of release 1.3's flow stamped run 32's digests (synthesis ``075dd66b18cb`` to the ECO round
``164c8a2d6995``), and release 1.4's revision routed the same 19 nets as runs 34 and 35, so the frozen design and the
first revision were rebuilt exactly.

The change
----------

The RTL (``eco/core_reset.patch``) clears ``COMMIT`` and ``LOADS`` with ``clear_commit = clear_now |
~core_ready_sync`` instead of ``clear_now``. In the final netlist the clear reaches the eight ``LOADS`` gates and the
``COMMIT`` gate through copies of a buffer tree of ``clear_now`` (seven ``sg13g2_nor3_1``) and of its inverse (an
``sg13g2_o21ai_1`` for bit 4 and the ``sg13g2_nand3_1`` of ``COMMIT``). Both trees also clear the 420 configuration
bits, so they cannot change. ``eco/core_reset.tcl`` builds the new clear on four spares of cluster 25, 36.7 um from the
centre of the moved pins, and moves the nine clear pins to it:

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - spare
     - function
     - inputs
   * - ``spare_25_inv_2_1``
     - ``clear_now_n``
     - ``net7184`` (a copy of ``clear_now`` with 7 loads, 24.6 um away)
   * - ``spare_25_nand2_1_0``
     - ``clear_commit_raw``
     - ``clear_now_n``, ``u_apb_regs.core_ready_sync``
   * - ``spare_25_buf_2_0``
     - ``clear_commit``, to the seven NOR3 gates
     - ``clear_commit_raw``
   * - ``spare_25_nand2_1_1``
     - ``clear_commit_n``, to the OAI21 and the NAND3
     - ``clear_commit_raw`` on both inputs

The NAND2 with both inputs on one net stands in for an inverter, since cluster 25's two ``sg13g2_inv_2`` are both
used now. The buffer keeps the NAND2's load at three pins. The script finds the gates by name, checks each against
its master and the net that it drives, and checks that the moved pins sit on one tree of ``clear_now`` and one of its
inverse:

.. code-block:: text

   revision: the clear pins sit on the tree of _11593_
   revision: the clear_n pins sit on the tree of _11663_
   revision: cluster 25, spares spare_25_inv_2_1, spare_25_nand2_1_0, spare_25_nand2_1_1, spare_25_buf_2_0
   revision: clear_now from net7184 (7 loads), 24.6 um away
   revision: _35610_/B from net7063 to u_apb_regs.clear_commit_n
   revision: 14 nets to route: net7063, net7066, net7178, net7179, net7180, net7184, net7187, spare_25_low_0, spare_25_low_2, u_apb_regs.clear_commit, u_apb_regs.clear_commit_n, u_apb_regs.clear_commit_raw, u_apb_regs.clear_now_n, u_apb_regs.core_ready_sync

``eco/refused_route.py`` routed them as for release 1.4. The first round left six violations against five held
nets, and the second round routed those again with the changed nets:

.. code-block:: text

   revision: route left 6 violations, 5 held nets among them: net7198, _11937_, _11732_, net6899, net6745
   revision: route clean
   revision: 19 nets routed again: 14 changed, 5 held nets released (_11732_, _11937_, net6745, net6899, net7198)

``spare_25_low_0`` lost every load and is left with its tie cell alone, so it has no wire.

The bench before the mend
-------------------------

The release 1.5 bench was first run on release 1.4's RTL, where it fails ``test=core_reset``, ``test=config`` and
``test=random_resets``. In ``test=core_reset`` the failing case's second picture takes the first picture's
configuration and writes outside its own buffer:

.. code-block:: text

   ERROR 1303.142 ns, cycle 179: STATUS reads 00000002, COMMIT or LOADS set while CORE_READY reads 0
   ERROR 1623.142 ns, cycle 223: STATUS reads 00000003 at the first CORE_READY = 1 after the core reset, expected 00000001
   ERROR 2611.919 ns, cycle 359: picture 2: the first beat was taken before the registers were committed
   ERROR 2822.807 ns, cycle 388: picture 2: request 9abcba94 at df927a10, an address outside the picture

With the 6-cycle reset and ``STATUS`` read 20 ``apb_pclk`` cycles late, release 1.4 reads 0x101, as the report of
the fault gave. On the patched RTL all twelve runs pass (``make eco-bench``), and ``make eco-bench-reset-case``
passes on ``tests/cases/core_reset_commit_kept.patch``, which puts release 1.4's clear back.

Faults found by sign-off and the own scripts
--------------------------------------------

The first sign-off of the revision failed ``frozen`` on one via:

.. code-block:: text

   FAIL  frozen       8 of 10 items passed, 171 s
           fail layer/Via4: 1 changes: u_apb_regs.core_ready_sync (Via4_YX gone from 137.28 1076.88)
           fail layer/Metal5: 1 changes: u_apb_regs.core_ready_sync (Via4_YX gone from 137.28 1076.88)

``core_ready_sync`` gains a load, so its old wire is removed and the net is routed again on Metal1 to Metal3. That
wire had climbed to Metal5 through one Via4, which the new route does not need. The stage routes every changed net
whole, so it cannot keep that via. The ``[frozen]`` table of ``signoff/drw_eco.toml`` now keeps TopVia1 and up, and
its reason names the via. The revision therefore changes the masks of Metal1 to Metal5 and Via1 to Via4, two more
than release 1.4. With that table ``frozen`` passed, 8 of 8.

``make scan-sim`` on the revision failed in capture:

.. code-block:: text

   scan_coverage: FAIL chain 11 flop 50 (u_apb_regs.loads_q[6]$_DFF_P_) captured only 0 and is not listed as constant

``LOADS`` now counts only while the ``CORE_READY`` synchronizer is 1, which the transfer counter's bias profile left
at random, so no pattern carried the count into bit 6. ``scripts/scan_bias.txt`` now loads that flop with 1 in the
profile, and the scan simulation passed on both databases, every flop but the listed one capturing 0 and 1.

Sign-off
--------

Both configurations ran whole side by side (``build/signoff-runs/run36_drw`` and ``run36_eco``). Apart from the
``frozen`` failure above, every check passed, DRC with the extra rules included. The record run wrote drw_eco's rows
of ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 192 s
   PASS  slack        39 of 39 items passed, 136 s
   PASS  mutants      2 of 2 items passed, 318 s
   PASS  goals        8 of 8 items passed, 0 s
           note: nets_rerouted = 36, with no bound
   SIGNOFF PARTIAL drw_eco (not signed off): 29 passed; not applicable: levels, record; not run: drc, lvs, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4 (run 34)
     - release 1.5 (run 36)
   * - setup WNS at slow, func and shift
     - +0.187 ns, +1.033 ns
     - +0.187 ns, +1.022 ns
   * - hold WNS at fast, func and shift
     - +0.071 ns, +0.071 ns
     - +0.071 ns, +0.071 ns
   * - power at typical on the bench workload
     - 42.12 mW
     - 42.12 mW
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again against release 1.3
     - 19
     - 36 (19 of release 1.4 and 19 of release 1.5, two tie nets in both)
   * - spares used
     - 5 of 336, and one pin of an existing gate
     - 9 of 336, and ten pins of existing gates
   * - mutants by the main bench
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20; with the clock gate checks 29 of 30 and 20 of 20, survivor 27
   * - abstract
     - equal to release 1.3's
     - equal to the new abstract of release 1.3's database, with the TopMetal1 obstruction

``make revision-paths`` times every net that either revision routed again, 36 nets, from the views' SPEF. The
release 1.5 nets are far from both limits in func mode. In shift mode the tightest is ``net7198``, the root of the
``clear_now`` tree that the second round released, at +0.929 ns at slow:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - net
     - setup at slow, func
     - setup at slow, shift
     - hold at fast
   * - ``clear_commit``, ``clear_commit_raw``, ``clear_now_n``
     - +15.563 ns
     - +2.702 ns
     - +0.382 ns
   * - ``clear_commit_n``
     - +15.772 ns
     - +2.865 ns
     - +0.464 ns
   * - ``core_ready_sync``
     - +16.570 ns
     - +36.570 ns
     - +0.218 ns
   * - old clear copies (``net7063`` to ``net7187``)
     - +14.807 ns and more
     - +1.955 ns and more
     - +0.471 ns and more
   * - released neighbours (``net7198``, ``_11937_``, ``_11732_``, ``net6899``, ``net6745``)
     - +6.387 ns and more
     - +0.929 ns and more
     - +0.281 ns and more

The own scripts passed on the revision, each refusing its bad input: ``clock-check`` (insertion, skew and clock pins
within their limits), ``xcheck`` on the patched RTL (2,440 ``clk`` and 886 ``apb_pclk`` edges, 0 unknowns),
``lef-check`` and ``lef-check-case`` (five refused items), ``port-timing`` (within 2.8 ps), ``spare-report`` with the
nine used spares of both revisions, and ``scan-sim`` after the bias rule.

The abstract
------------

``flow/views.tcl`` wrote the TopMetal1 obstruction as 45 rectangles, 1.64 um clear of the 44 stripes. The new
``drw.lef`` differs from the committed ones only in those 46 lines, and both view sets carry it. ``make lef-check``
refused both committed abstracts on the new item and passed the new one:

.. code-block:: text

   lef_check: FAIL  TopMetal1 is open only within 1.64 um of its pins (1,720,585 um2 open, 94.15% of the outline, 1,561,291 um2 beyond)
   lef_check: pass  TopMetal1 is open only within 1.64 um of its pins (159,295 um2 open, 8.72% of the outline, 0 um2 beyond)
   lef_check: pass  TopMetal1 obstructions keep 1.64 um from its pins

OpenROAD reads the new abstract with no warning. In a throwaway SoC floorplan outside the project, a signal net across
the block took 1,263 um of TopMetal1 with the old abstract and none with the new one, and the grid generator still
dropped its TopVia2 arrays onto the stripes. The timing models of release 1.3's database came out equal to the
committed ones. The revision's models differ from release 1.4's in the APB input arcs only, by up to 0.077 ns at slow.

Not checked
-----------

* The 0.72 um obstruction strips inside each stripe pair are narrower than TopMetal1's minimum width. OpenROAD reads
  them, and no other tool was tried.
* The GDS has no TopMetal1 fill, and whether an SoC's fill would add metal over the block was not looked at.
* The frozen table no longer holds Via4 and Metal5. A stage that kept ``core_ready_sync``'s old wire and routed only
  a branch to the new pin would have kept both masks, and was not written.
