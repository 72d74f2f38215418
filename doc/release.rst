Bukoba-DRW release notes
========================

Each release of ``drw`` is a commit whose plain ``make signoff`` from a clean checkout ended ``SIGNOFF PASS``, with the
project's own scripts passing, and whose whole ``signoff run --release`` passed on the same build. From release 1.4
that holds for both configurations, ``signoff/drw.toml`` (release 1.3's database) and ``signoff/drw_eco.toml`` (the
revision). The newest release comes first.

Release 1.5
-----------

Release 1.5 of ``drw`` is commit ``993fd05``, a second metal-only revision on release 1.4's database. It mends
two faults of release 1.4:

* After a core reset, ``COMMIT`` = 0 with ``CORE_READY`` = 1 could mean that the reset had used up the commit or that
  a first beat offered during the reset had taken it, and the documented rule then committed a second time, so every
  later picture was written one configuration behind (design review row C7). ``COMMIT`` and ``LOADS`` are now held
  at 0 while ``CORE_READY`` reads 0, and software commits the next picture once ``CORE_READY`` reads 1
  (*Bukoba-DRW interface*, section *Resets*).
* The abstract left TopMetal1 open between the supply stripes, so an SoC router could run signals over the block's
  Metal5 routes. ``flow/views.tcl`` now obstructs TopMetal1 over the outline except each stripe and 1.64 um on both
  sides (TM1.b), for both view sets, and ``make lef-check`` fails on an abstract that leaves it open.

Release 1.3 stays the frozen design, and release 1.4's revision is rebuilt as before.

* ``eco/core_reset.patch`` changes the RTL and bench after ``eco/refused.patch`` (``make eco-source``), and
  ``signoff/drw_eco.toml`` signs off the result.
* ``eco/core_reset.tcl`` reconnects four spares of cluster 25 (an inverter, two NAND2 and a buffer) and moves the
  clear pins of the eight ``LOADS`` gates and the ``COMMIT`` gate on release 1.4's database. ``eco/refused_route.py``
  routes the changed nets as for release 1.4. The stage is ``make revision-1-5``
  (``build/flow/results/ihp-sg13g2/drw/revision_1_5``), and its views are the hand-off set under ``views/``.
* The scan capture bias loads the ``CORE_READY`` synchronizer with 1 in the transfer counter's profile, since the
  counter now counts only then.

Release run
~~~~~~~~~~~

The release run, run 37, is a plain ``make signoff`` on a clean checkout of ``993fd05``, with an empty build folder
and 8 threads. It stamped run 32's input digests at every stage of release 1.3's flow and ECO round, and run 36's for
both revisions, which routed the same 19 nets each as run 36. Both sets of views came out equal to the committed ones.
It compared the figures with ``runs/signoff.csv`` (release 1.3's rows from run 32, the revision's from run 36) and
ended:

.. code-block:: text

   SIGNOFF PASS drw: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS drw_eco: 33 passed; not applicable: levels
   signoff: done on the eco database and the revision, failed: none

The revision's DRC ran the kit's rules and the extra rules (2473 s) with no marker, its LVS passed, and its
``frozen`` check found every layer from TopVia1 up unchanged, with no cell added, removed, moved or resized and 36 nets
routed again. The project's own scripts passed on both databases and each refused its bad input. The whole
``signoff run --release`` passed on the same build for ``signoff/drw.toml -D stage=eco`` (32 checks) and for
``signoff/drw_eco.toml`` (33 checks).

Views
~~~~~

The abstract's pins, obstructions on Metal1 to Metal5 and outline are release 1.4's, and TopMetal1 is obstructed
except each supply stripe and 1.64 um on both sides of it (*Integrating Bukoba-DRW*, section *Views*). Release 1.3's
set under ``views/release_1_3/`` carries the same new abstract, and its models and constraints are unchanged. The
revision's models differ from release 1.4's only in the APB input arcs, by up to 0.077 ns at slow, and the clock
arrivals at the registers moved by less than 1 ps.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.5 (run 36, run 37)
     - release 1.4 (run 34, run 35)
   * - spares used
     - 9 of 336: release 1.4's five, and ``sg13g2_inv_2``, two ``sg13g2_nand2_1`` and ``sg13g2_buf_2`` of cluster
       25; ten pins of existing gates
     - 5 of 336, and one pin of an existing gate
   * - nets routed again against release 1.3
     - 36: 19 of each revision, two tie nets in both
     - 19
   * - layers changed
     - new wires on Metal1 to Metal3, old wires removed on Metal1 to Metal5 (on Via4 and Metal5 one via of
       ``core_ready_sync``); TopVia1 and up unchanged (sign-off's ``frozen``)
     - new wires on Metal1 to Metal3, old wires removed on Metal1 to Metal4
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - setup WNS at slow, func and shift
     - +0.187 ns, +1.022 ns
     - +0.187 ns, +1.033 ns
   * - hold WNS at fast, func and shift
     - +0.071 ns, +0.071 ns
     - +0.071 ns, +0.071 ns
   * - worst path through a net of either revision
     - setup +4.754 ns (func) and +0.929 ns (shift) at slow, hold +0.218 ns at fast (``make revision-paths``)
     - setup +4.676 ns (func) and +2.019 ns (shift) at slow, hold +0.217 ns at fast
   * - power at typical on the bench workload
     - 42.12 mW
     - 42.12 mW
   * - IR drop, VSS and VDD
     - 0.092%, 0.098%
     - 0.092%, 0.098%
   * - ``clk`` insertion and skew at slow, worst clock pin
     - 2.150 ns, 0.367 ns, 0.191 ns
     - the same
   * - mutants by the main bench
     - 28 of 30, 18 of 20 (survivors 25, 27, 106, 107, the mutants that were 25, 27, 107 and 108 in release 1.4's
       draw); 29 of 30 and 20 of 20 with the clock gate checks (survivor 27)
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.2% (526 of 530), 97.3% (218 of 224)
     - 99.2% (526 of 530), 97.3% (218 of 224)
   * - TopMetal1 open over the block in the abstract
     - 159,295 um2 (8.72% of the outline), all within 1.64 um of the stripes
     - 1,720,585 um2 (94.15%)

Listed misses
~~~~~~~~~~~~~

None. ``signoff/pending`` has no entry, every run of the patched bench passes, so there is no ``tb/pending``, and no
own check failed.

Known limits
~~~~~~~~~~~~

* ``core_ready_sync`` gains a load and is routed again whole, so one Via4 of its old wire goes, and the revision
  changes the masks of Via4 and Metal5 too. A stage that kept the old wire and routed a branch was not written.
* The new clear is a NAND2 with both inputs on one net in place of an inverter, since cluster 25 had none left.
  Cluster 25 now has an ``sg13g2_o21ai_1``, an ``sg13g2_mux2_1`` and an ``sg13g2_sdfrbpq_1`` free.
* Writes of ``CTRL.COMMIT`` = 1 that complete while the APB side sees ``CORE_READY`` = 0 are dropped without
  ``apb_pslverr``, and one that completes at the fifth ``apb_pclk`` edge after the APB reset rises too. The driver
  must wait for ``CORE_READY`` = 1, as *Bukoba-DRW interface* asks.
* A core reset shorter than four ``clk`` cycles plus four ``apb_pclk`` cycles can reach the APB side only after
  ``rst_n`` has risen. A ``STATUS`` read before then returns ``CORE_READY`` = 1 from before the reset, and a commit
  written after that read is cancelled, so the next picture waits. A reset that the APB side misses altogether acts
  as in release 1.4.
* The bench's general software model decides from its own knowledge whether a picture has started, the transfer
  sweep cannot tell from the ports a transfer that completed just before the reset, and no mutant of the draw falls
  on the new line (*Bukoba-DRW verification*, section *Release 1.5 bench*).
* The TopMetal1 obstruction leaves exactly TM1.b beside each stripe, with no margin, and its 0.72 um strips inside each
  pair are narrower than TopMetal1's minimum width. OpenROAD reads them, and no other tool was tried. Whether an SoC's
  fill would add TopMetal1 over the block, which the GDS leaves unfilled, was not looked at.
* The block runs at other clock frequencies and ratios by design, but the bench runs only at the rated clocks.
* The limits of release 1.4 stand.

Release 1.4
-----------

Release 1.4 of ``drw`` is commit ``f03fa38``, the block's first metal-only revision. It adds ``STATUS.REFUSED`` and
``CTRL.CLEAR_REFUSED`` (*Bukoba-DRW interface*, section *Refused accesses (release 1.4)*), so that the driver can
see refused accesses although the SoC's bridge drops ``apb_pslverr``. Release 1.3 stays the frozen design: its RTL,
flow and scripts are unchanged, and ``make`` rebuilds its database exactly.

* ``eco/refused.patch`` changes a copy of release 1.3's RTL and bench (``make eco-source``), which
  ``signoff/drw_eco.toml`` signs off against the locked limits. The bench gains the register tests and the model's
  new behaviour, and ``rtl/`` and ``tb/`` stay release 1.3's.
* ``eco/refused.tcl`` reconnects five spares of cluster 25 (an inverter, two NOR2, an AOI21 and a scan flop) and one
  pin of an existing AND-OR gate of ``apb_prdata[2]`` on release 1.3's final database. ``eco/refused_route.py`` routes
  only what changed, in a copy in which every other net is held as special wires, and writes the new wires back.
  No cell is added, moved, removed or resized, fill included.
* The revision is a flow variant of its own (``build/flow/results/ihp-sg13g2/drw/revision``) with its netlist, SPEF
  and GDS, and its views are the hand-off set under ``views/``. Release 1.3's views move to ``views/release_1_3/``.
* ``make spare-report`` takes the list of used spares (``eco/spares_used.txt``), and ``make scan-sim`` the one flop
  outside the chains (``scripts/scan_outside.txt``).

Release run
~~~~~~~~~~~

The release run, run 35, is a plain ``make signoff`` on a clean checkout of ``f03fa38``, with an empty build folder
and 8 threads. It stamped run 32's input digests at every stage of release 1.3's flow and ECO round, built the
revision (the same 15 changed nets, 4 released neighbours and 19 nets routed again as run 34), wrote both sets of
views, which came out equal to the committed ones, and ran both sign-off configurations side by side. They compared
the figures with ``runs/signoff.csv`` (release 1.3's rows from run 32, the revision's from run 34) and ended:

.. code-block:: text

   SIGNOFF PASS drw: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS drw_eco: 33 passed; not applicable: levels
   signoff: done on the eco database and the revision, failed: none

The revision's DRC ran the kit's rules and the extra rules (2567 s) with no marker, its LVS passed, and its
``frozen`` check found the base layers, pins, pin order, outline and every layer from Via4 up unchanged, with
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and ``nets_rerouted`` at 19. The
project's own scripts passed on both databases and each refused its bad input. The whole ``signoff run --release``
passed on the same build for ``signoff/drw.toml -D stage=eco`` (32 checks) and for ``signoff/drw_eco.toml`` (33
checks).

Views
~~~~~

The abstract is equal to release 1.3's ``drw.lef``, so the SoC keeps the block's place and routing to its pins. The
timing models and the constraints are new. The setup arcs of ``apb_psel``, ``apb_penable`` and ``apb_pwrite`` grew by
0.36 ns at slow and that of ``apb_pwdata[1]`` by 0.33 ns, and the hold arcs of ``apb_penable`` and ``apb_psel`` by up to
0.085 ns (*Integrating Bukoba-DRW*, section *Release 1.4*). The clock arrivals at the registers moved by less than
1 ps.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4 (run 34, run 35)
     - release 1.3 (run 33)
   * - spares used
     - 5 of 336 (``sg13g2_inv_2``, two ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_sdfrbpq_1`` of cluster 25), and
       one pin of an existing gate
     - none
   * - nets routed again
     - 19: 15 that the change touches and 4 neighbours released by the router's second round
     -
   * - layers changed
     - new wires on Metal1 to Metal3 with Via1 and Via2, old wires removed on Metal1 to Metal4 with Via3; Via4 and up
       unchanged (sign-off's ``frozen``)
     -
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     -
   * - setup WNS at slow, func and shift
     - +0.187 ns, +1.033 ns
     - +0.187 ns, +1.036 ns
   * - hold WNS at fast, func and shift
     - +0.071 ns, +0.071 ns
     - +0.071 ns, +0.071 ns
   * - worst path through a rerouted net
     - setup +4.676 ns (func) and +2.019 ns (shift) at slow, hold +0.217 ns at fast (``make revision-paths``)
     -
   * - power at typical on the bench workload
     - 42.12 mW
     - 42.11 mW
   * - IR drop, VSS and VDD
     - 0.092%, 0.098%
     - 0.092%, 0.098%
   * - ``clk`` insertion and skew at slow, worst clock pin
     - 2.150 ns, 0.367 ns, 0.191 ns
     - the same
   * - mutants by the main bench
     - 28 of 30, 18 of 20 (survivors 25, 27, 107, 108)
     - 28 of 30, 18 of 20 (survivors 24, 26, 107, 108)
   * - coverage, lines and branches
     - 99.2% (526 of 530), 97.3% (218 of 224)
     - 99.2% (521 of 525), 97.3% (216 of 222)

Listed misses
~~~~~~~~~~~~~

None. ``signoff/pending`` has no entry, every run of the patched bench passes, so there is no ``tb/pending``, and no
own check failed.

Known limits
~~~~~~~~~~~~

* The flag's flop is on no scan chain. Its own next-state logic, three spare gates and an inverter, is not tested by
  the scan capture, and the capture of ``apb_prdata[2]`` needs the flop masked or the patterns made again.
* The flag is set from ``pslverr_q`` alone. It counts an access that completes refused with a requester that keeps
  to APB, and a requester that drops ``apb_psel`` while ``apb_pready`` is high would set it with no access complete.
* The router's incremental mode routes every net on the final database, so the stage holds the other nets as special
  wires in a copy and routes through DEF. Four neighbours of new pins were routed again in a second round, and
  their old wires on Metal4 removed with those of two changed nets.
* The inverted ``apb_pwdata[1]`` comes from the nearest of its two copies, 496 um from the cluster, and the net is
  now 593 um long on Metal2 and Metal3.
* The APB input setup arcs grew by up to 0.36 ns at slow, through the extra load on ``write_done``.
* The bench reads the flag in two-state variables, forces no back-to-back refusal and clear, runs the writes that
  meet a transfer while the flag is already set, and sweeps the APB reset only across refused reads (*Bukoba-DRW
  verification*, section *Release 1.4 bench*).
* ``scripts/scan_outside.txt`` has no bad-input case. Run 34 saw the scan simulation fail without it.
* ``make slew-report`` on the views' slow SPEF gives a worst data pin of 0.960 ns, not comparable with release 1.3's
  0.867 ns on the nominal SPEF, and the two were not compared on the same parasitics.
* The limits of release 1.3 stand, except that the spare procedure has now been used once.

Release 1.3
-----------

Release 1.3 of ``drw`` is commit ``6a12e10``. It keeps the outline, the pin names and edges, the function, the
clocks and the constraints of release 1.2, and lowers the block's power on the bench workload from 56.10 to 42.11 mW at typical.
The power table of release 1.2 (``make power-table``, ``runs/31_power_table.rst``) set the order of the changes:

* The clock step sizes the tree builder's buffers down, those that drive flops or banks to ``sg13g2_buf_4`` and the
  others to ``sg13g2_buf_8``, and its slew repair sizes up only where a clock pin needs it. The builder had used
  ``sg13g2_buf_16`` for all 1,664 of its buffers under ``clk``, which took 19.87 mW.
* Balancing sizes an early leaf's driver down before it adds a delay buffer, to a window of 0.27 ns instead of
  0.35 ns, and the builder adds no dummy loads (*Bukoba-DRW floorplan*, section *Clock plan*).
* The core's configuration copy, 420 flops that change once a picture and took 2.51 mW on the free clock, is
  clocked through its own RTL clock gate on its load enable (*Bukoba-DRW specification*, section *RTL freeze*, and
  row C5 of *Design review*). The bench, which is locked for this release, passes unchanged.
* ``make power-table`` splits sign-off's power by group, unit and clock tree level, and ``make signoff`` runs it.

Release run
~~~~~~~~~~~

The release run, run 33, is a plain ``make signoff`` on a clean checkout of ``6a12e10``, with an empty build folder
and 8 threads. It stamped the input digests of run 32 at every stage and repeated that run's flow, ECO round and
views exactly, and its sign-off step compared the figures with ``runs/signoff.csv`` (written from run 32) and ended:

.. code-block:: text

   SIGNOFF PASS drw: 32 passed; not applicable: frozen, levels
   signoff: done on the eco database, failed: none

Its DRC ran the kit's 862 KLayout rules and the extra rules (2385 s) and found no marker, and its LVS compared
232,676 instances and 33,341 nets with no fault. The crossings check passed with the configuration copy behind its
gate, in both modes. The project's own scripts passed on the ECO database and each refused its bad input: the scan
shift and capture simulation, the four-state reset check, the clock check on the views' slow SPEF, the abstract
check, the port timing of the models, the spare report and the power table. The whole ``signoff run
signoff/drw.toml -D stage=eco --release`` on the same build also passed, with the same 32 checks.

Views
~~~~~

The small views are committed under ``views/``, written by run 32 from its ECO database in ``6a12e10``. The abstract
keeps the outline, the pin names, their edges, bands and layers, and the supply pins, but not the signal pins'
positions. The flow's pin placer puts each pin within its band after global placement, and the gated configuration
copy changed the placement, so every signal pin but ``clk`` and ``rst_n`` stands at a new place on its edge (for
example ``in_data`` now spans 130.62 to 529.62 um on the west edge, against 196.14 to 534.66 um). An SoC that placed
release 1.2 must take the new abstract and route to the new positions. *Integrating Bukoba-DRW* gives the pin tables
and the figures of the timing models.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3, run 33
     - release 1.2, run 31
   * - power on the bench workload at typical
     - 42.11 mW
     - 56.10 mW
   * - clock network, sequential, combinational, SRAM
     - 9.48, 19.72, 8.92 and 4.00 mW
     - 20.52, 22.40, 9.19 and 4.00 mW
   * - ``clk`` clock network
     - 2,490 buffers (768 ``sg13g2_buf_4``, 523 ``sg13g2_buf_8``, 42 ``sg13g2_buf_16``, 836 ``sg13g2_buf_1`` and
       321 ``sg13g2_buf_2``) and 160 clock gates, 16 levels
     - 2,005 buffers and inverters (1,664 ``sg13g2_buf_16``, 291 dummy loads) and 150 clock gates, 15 levels
   * - ``apb_pclk`` clock network
     - 107 buffers, 5 levels
     - 160 buffers and inverters, 7 levels
   * - flops of ``clk`` behind an RTL clock gate
     - 5,017 of 5,194 (96.6%)
     - 4,597 of 5,194 (88.5%)
   * - clock insertion and skew of ``clk`` at slow (``make clock-check``, views' slow SPEF)
     - 2.150 ns and 0.367 ns against 2.7 ns and 0.6 ns
     - 2.116 ns and 0.590 ns
   * - setup WNS, functional mode
     - +0.187 ns at slow, +1.912 ns at typical, +2.766 ns at fast
     - +0.104, +2.053, +2.744 ns
   * - setup WNS, shift mode
     - +1.036 ns at slow
     - +0.745 ns
   * - hold WNS, both modes
     - +0.071 ns at fast, +0.122 ns at typical, +0.162 ns at slow
     - +0.070, +0.115, +0.181 ns
   * - routed database before the ECO round, at slow and fast
     - setup +0.203 ns (TNS 0), hold -0.006 ns (TNS -0.006 ns); two ECO rounds
     - setup -0.844 ns (TNS -3.679 ns), hold +0.002 ns; three ECO rounds (run 30)
   * - hold buffers
     - 794
     - 968
   * - clock-pin slew at typical, and the worst clock network pin at slow
     - 92.6 ps against 150 ps; 0.191 ns against 0.22 ns
     - 95.4 ps; 0.187 ns
   * - port registers of ``clk`` from the mean arrival
     - within 0.233 ns at slow, against 0.5 ns
     - 0.317 ns
   * - worst data pin at slow, and data pins over 0.7 ns
     - 0.867 ns; 184
     - 0.889 ns; 200
   * - placed cells, without fill
     - 33,133, of them 336 spare cells and 112 of their tie cells (32,685 without them)
     - 33,726 (33,278)
   * - cell area and utilization of the core
     - 642,962 um2, 58.37%
     - 703,432 um2, 61.77%
   * - global route
     - 26.99% of capacity, no overflow
     - 28.12%
   * - DRC, LVS, antennas, router markers
     - none (the main deck and the extra rules)
     - none
   * - static IR drop
     - 0.092% (VSS) and 0.098% (VDD) against 3%
     - 0.102% (VSS) and 0.111% (VDD)
   * - mutants caught, drawn and in control logic
     - 28 of 30 and 18 of 20 by the main bench; 29 and 20 with the clock gate checks (a new draw, survivor 26)
     - 28 of 30 and 18 of 20; 29 and 20 (survivor 25)
   * - scan capture
     - 896 patterns; 5,665 of 5,666 flops captured 0 and 1, one listed constant
     - the same
   * - port timing of the models
     - within 3.1 ps at slow and 2.8 ps at fast
     - within 5.3 and 6.6 ps

Every target of release 1.3 is met: 42.11 mW against at most 51.0 mW, a clock network 53.8% below release 1.2's
against at least 25%, 0.367 ns of skew against at most 0.50 ns, 2.150 ns of insertion against at most 2.7 ns, and
setup and hold WNS of at least +0.05 ns at slow and fast in both modes.

Listed misses
~~~~~~~~~~~~~

None. ``signoff/pending`` has no entry, no bench run or extra-bench check stopped passing, so there is no
``tb/pending``, and no own check failed.

Known limits
~~~~~~~~~~~~

These are the limits and weaknesses of release 1.3 that the project knows of. None of them fails a check.

* The signal pins moved along their edges against release 1.2 (see *Views* above). The flow fixes only ``clk`` and
  ``rst_n`` and lets the pin placer choose the rest within their bands, so any change of placement moves them. Fixing
  every pin at release 1.2's position needs a pin list in the floorplan step, and a full build and release run of
  its own.

* The ``clk`` tree holds 836 ``sg13g2_buf_1`` and 321 ``sg13g2_buf_2``, the balancing's delay buffers and the leaf
  drivers that it sized down, and is one level deeper than release 1.2's. Balancing by leaf placement, which would
  need fewer of them, was not tried.
* The tree's wiring rules were not revisited. The trunk keeps double width and spacing on Metal4 and Metal5 and the
  rest of the tree routes at the default rule, and no capacitance comparison of other rules was made. The leaves keep
  the builder's clusters of at most 8 sinks, and their average fill was not raised.
* The ECO round used two of its three rounds: round 1 left three pins over a slew limit. It did not need the
  repeaters.
* The ECO's clock round still moves buffers without balancing the tree again. It moved none in run 32.
* Gates that are open nearly all of the workload (the horizontal lanes, the input stage and the vertical fill rows,
  98.6%) save nothing on it, and the three deferred bank gates never open. The writer's ``lower_start_q``,
  ``chroma_triple_q`` and ``luma_triple_q`` (49 flops, 0.29 mW) hold their values on the free clock.
* The data path was not down-sized for power. Combinational cells take 8.92 mW.
* Sign-off's activity comes from a run without cell delays, so glitch power is left out of every figure.
* The clock gate checks of the extra bench have no rule for the configuration copy's gate, and the bench is locked
  for this release. The seed runs of the survivors in *Bukoba-DRW verification* were made on the RTL before the
  gate.
* ``make clock-check`` reports the leaves at 1.149 ns against their planning budget of 1.0 ns. The budget is not a
  limit, and insertion and skew are within theirs.
* The limits of release 1.2 on the OpenSTA clock limit, the clock repair on placement parasitics, the spare
  procedure, the scan capture test and those of release 1.0 stand as listed below.

Release 1.2
-----------

Release 1.2 of ``drw`` is commit ``f5dab54``. It keeps the RTL, the outline, the pins, the abstract and the
constraints of release 1.1, and changes the flow and one check:

* ``sg13g2_buf_1`` is kept out of timing-driven global placement as well (``flow/pin_registers.tcl``), so the scan
  enable's and the resets' fanout trees are built of ``sg13g2_buf_2`` and up. Release 1.1's scan enable tree held
  903 ``sg13g2_buf_1`` of its 982 buffers, and 101 reset nets were driven by one. Release 1.2 has none on either;
  its only ``sg13g2_buf_1`` cells are the clock step's 60 balance buffers.
* The ECO round keeps fixed cells, such as the registers held at pins, at their size and buffers their loads
  instead (run 26 stopped on a widened one).
* The ECO round puts ``sg13g2_buf_8`` repeaters on each net of a path that misses setup at slow whose load lies more
  than 500 um from its driver, and may run a third round while a miss is left (run 28). See *Bukoba-DRW floorplan*,
  section *Registers at pins*.
* The ECO round brings every clock network pin to 0.20 ns at slow before its repair rounds, by sizing up a clock
  buffer or moving an over-limit clock buffer half-way to its driver (run 30).
* ``make signoff``'s clock check reads the views' slow SPEF, whose capacitance is scaled to the slow corner as
  sign-off's is, instead of the flow's nominal ``6_final.spef``. On run 28's layout the nominal SPEF read a clock pin
  at 0.217 ns that the slow SPEF read at 0.239 ns, over the limit.

Release run
~~~~~~~~~~~

The release run, run 31, is a plain ``make signoff`` on a clean checkout of ``f5dab54``, with an empty build folder
and 8 threads. It stamped the input digests of run 30 at every stage and repeated that run's flow, ECO round and
views exactly, and its sign-off step compared the figures with ``runs/signoff.csv`` (written from run 30) and ended:

.. code-block:: text

   SIGNOFF PASS drw: 32 passed; not applicable: frozen, levels
   signoff: done on the eco database, failed: none

Its DRC ran the kit's extra rules (2120 s) and found no marker, and its LVS compared 216,427 instances and 33,933
nets with no fault. It then ran the project's own scripts on the ECO database, and each passed and refused its bad
input: the scan shift and capture simulation, the four-state reset check, the clock check on the views' slow SPEF,
the abstract check, the port timing of the models and the spare report. The whole ``signoff run signoff/drw.toml -D
stage=eco --release`` on the same build also passed, with the same 32 checks.

Views
~~~~~

The small views are committed under ``views/``, written by run 30 from its ECO database in ``8b48565``, and run 31's
``rebuilt`` check found its own equal to them. The abstract is equal to release 1.1's and 1.0's. The timing models
and the four constraint files follow the 1.2 layout. *Integrating Bukoba-DRW* gives their figures.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2, run 31
     - release 1.1, run 25
   * - setup WNS, functional mode
     - +0.104 ns at slow, +2.053 ns at typical, +2.744 ns at fast
     - +0.111, +1.923, +2.750 ns
   * - setup WNS, shift mode
     - +0.745 ns at slow
     - +0.864 ns
   * - hold WNS, both modes
     - +0.070 ns at fast, +0.115 ns at typical, +0.181 ns at slow
     - +0.043, +0.109, +0.118 ns
   * - clock insertion and skew of ``clk`` at slow (``make clock-check``, views' slow SPEF)
     - 2.116 ns and 0.590 ns against 2.7 ns and 0.6 ns
     - 2.105 and 0.569 ns (run 24)
   * - clock-pin slew at typical
     - 95.4 ps against 150 ps
     - 102.3 ps
   * - port registers of ``clk`` from the mean arrival
     - within 0.317 ns, against 0.5 ns
     - 0.310 ns
   * - worst transition at slow
     - 0.889 ns on a data pin (``make slew-report``); 0.187 ns on the clock network (``make clock-check``, views'
       slow SPEF)
     - 0.980 ns; 0.177 ns (run 24)
   * - data pins over 0.7 ns at slow
     - 200
     - 628
   * - scan enable tree
     - 963 ``sg13g2_buf_2``, 3 ``sg13g2_buf_4``, 9 ``sg13g2_buf_8``, 2 ``sg13g2_buf_16``; no ``sg13g2_buf_1``
     - 903 ``sg13g2_buf_1`` of 982 buffers
   * - capacitance and fanout
     - no pin over
     - no pin over
   * - global route
     - 28.12% of capacity, no overflow
     - 27.21%
   * - DRC, LVS, antennas, router markers
     - none (the main deck and the extra rules)
     - none
   * - static IR drop
     - 0.102% (VSS) and 0.111% (VDD) against 3%
     - 0.106% (VSS) and 0.096% (VDD)
   * - power on the bench workload at typical
     - 56.10 mW
     - 56.17 mW
   * - placed cells, without fill
     - 33,726, of them 336 spare cells and 112 of their tie cells (33,278 without them)
     - 33,763 (33,315)
   * - cell area and utilization of the core
     - 703,432 um2, 61.77%
     - 696,898 um2, 61.40%
   * - mutants caught, drawn and in control logic
     - 28 of 30 and 18 of 20 by the main bench; 29 and 20 with the clock gate checks (RTL unchanged)
     - the same
   * - scan capture
     - 896 patterns; 5,665 of 5,666 flops captured 0 and 1, one listed constant
     - the same
   * - port timing of the models
     - 520 arcs a corner, within 5.3 ps at slow and 6.6 ps at fast
     - within 2.5 and 3.9 ps

Listed misses
~~~~~~~~~~~~~

None. ``signoff/pending`` is empty, and no own check failed.

Known limits
~~~~~~~~~~~~

These are the limits and weaknesses of release 1.2 that the project knows of. None of them fails a check.

* The ``clk`` skew is 0.590 ns against the 0.6 ns cap, with the views' slow SPEF. The clock step sizes up a
  balancing buffer whose leaf is too slow after the balancing, which makes that leaf early again; the earliest flop
  is the same as in release 1.1.
* The ECO's clock round moves a clock buffer half-way to its driver and does not balance the tree again. It moved
  five level-3 buffers of the writer's slot clocks in run 30; the clock check after it passed.
* The setup margin is +0.104 ns, on the writer address path, whose registers sit at the east port and whose logic
  lies in the north-west. It depends on the ECO's repeaters, which the round times on wire load models until the
  next round extracts them; run 30 needed all three rounds.
* Sign-off's electrical check does not see the clock network's 0.22 ns limit, because OpenSTA applies a clock's
  ``-clock_path`` limit only while the clock is ideal. ``make clock-check`` stands in for it.
* The clock step repairs the clock edges on placement parasitics, to 0.13 ns, and leaves the nets between the tree's
  own buffers in their shape; the ECO's clock round checks them on the routed wires.
* No metal-only change has been made with the spare cells. The procedure in the specification was not exercised.
* Mutant 25 survives every bench. Mutants 23, 108 and 109 are caught only by the clock gate checks, an extra bench
  that a release does not count. The checks' own limits are in *Bukoba-DRW verification*, section *Clock gate checks*.
* The scan capture test is not a fault-coverage figure, its bias rules follow synthesized names, and one flop
  (``u_tracker.pass``) is a listed constant.
* The limits of release 1.0 on ``LANES = 2``, the bench's stop rule, the APB access across a reset, the twelve scan
  chains, the ECO margins, the writer's placement, the extraction's scaling and the views stand as listed below.

Release 1.1
-----------

Release 1.1 of ``drw`` is commit ``a4dc851``. It keeps the RTL, the outline, the pins and the abstract of release
1.0, and changes the constraints, the flow and the checks:

* Both modes' constraints hold data pins to 1.0 ns and the clock network to 0.22 ns at every corner
  (*Bukoba-DRW specification*, section *Transition limits*). Repair keeps ``sg13g2_buf_1`` out of the placement
  stage, the clock step and global route, with a fifth of the slew limit in hand.
* The clock step repairs the edges of both clock networks, before and after balancing, and ``make clock-check`` holds
  every clock network pin to the constraints' clock limit.
* 336 spare cells in 28 clusters, with ``make spare-report`` (*Bukoba-DRW specification*, section *Spare cells*).
* Clock gate order checks as an extra bench, which catch mutants 23, 108 and 109 (*Bukoba-DRW verification*,
  section *Clock gate checks*).
* A scan capture test of 896 patterns in which every flop captures both 0 and 1 or is a listed constant.

Release run
~~~~~~~~~~~

The release run, run 25, is a plain ``make signoff`` on a clean checkout of ``a4dc851``, with an empty build folder
and 8 threads. It stamped the input digests of run 24 at every stage and repeated that run's flow, ECO round and
views exactly, and its sign-off step compared the figures with ``runs/signoff.csv`` (written from run 24) and ended:

.. code-block:: text

   SIGNOFF PASS drw: 32 passed; not applicable: frozen, levels
   signoff: done on the eco database, failed: none

Its DRC ran the kit's extra rules and found no marker. It then ran the project's own scripts on the ECO database,
and each passed and refused its bad input: the scan shift and capture simulation, the four-state reset check, the
clock check, the abstract check, the port timing of the models and the spare report. The whole ``signoff run
signoff/drw.toml -D stage=eco --release`` on the same build also passed, with the same 32 checks.

Views
~~~~~

The small views are committed under ``views/``, written by run 24 from its ECO database in ``a938c62``, and run 25's
``rebuilt`` check found its own equal to them. The abstract is equal to release 1.0's. The four constraint files now
carry the transition limits, and the timing models follow the 1.1 layout. *Integrating Bukoba-DRW* gives their
figures.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1, run 25
     - release 1.0, run 22
   * - setup WNS, functional mode
     - +0.111 ns at slow, +1.923 ns at typical, +2.750 ns at fast
     - +0.082, +1.728, +2.623 ns
   * - setup WNS, shift mode
     - +0.864 ns at slow
     - +0.701 ns
   * - hold WNS, both modes
     - +0.043 ns at fast, +0.109 ns at typical, +0.118 ns at slow
     - +0.066, +0.128, +0.168 ns
   * - clock insertion and skew of ``clk`` at slow (``make clock-check``)
     - 2.049 ns and 0.549 ns against 2.7 ns and 0.6 ns
     - 2.035 and 0.411 ns
   * - clock-pin slew at typical
     - 102.3 ps against 150 ps
     - 95.7 ps
   * - port registers of ``clk`` from the mean arrival
     - within 0.310 ns, against 0.5 ns
     - 0.213 ns
   * - worst transition at slow (``make slew-report``)
     - 0.980 ns on a data pin, 0.177 ns on the clock network
     - 2.441 ns, 0.228 ns
   * - data pins over 0.7 ns at slow
     - 628
     - 2,246
   * - capacitance and fanout
     - no pin over
     - no pin over
   * - global route
     - 27.21% of capacity, no overflow
     - 27.04%
   * - DRC, LVS, antennas, router markers
     - none (the main deck and the extra rules)
     - none
   * - static IR drop
     - 0.106% (VSS) and 0.096% (VDD) against 3%
     - 0.105% and 0.102%
   * - power on the bench workload at typical
     - 56.17 mW
     - 55.04 mW
   * - placed cells, without fill
     - 33,763, of them 336 spare cells and 112 of their tie cells (33,315 without them)
     - 33,093
   * - cell area and utilization of the core
     - 696,898 um2, 61.40%
     - 685,555 um2, 60.76%
   * - mutants caught, drawn and in control logic
     - 28 of 30 and 18 of 20 by the main bench; 29 and 20 with the clock gate checks
     - 28 and 18
   * - scan capture
     - 896 patterns; 5,665 of 5,666 flops captured 0 and 1, one listed constant
     - 64 patterns; 69% of the flops changed
   * - port timing of the models
     - 520 arcs a corner, within 2.5 ps at slow and 3.9 ps at fast
     - within 3.6 and 3.1 ps

Listed misses
~~~~~~~~~~~~~

None. ``signoff/pending`` is empty, and no own check failed.

Known limits
~~~~~~~~~~~~

These are the limits and weaknesses of release 1.1 that the project knows of. None of them fails a check.

* The scan enable's fanout tree holds 903 ``sg13g2_buf_1`` of its 982 buffers, ten levels deep, and 101 reset nets
  are driven by one (run 25). The resizer inside timing-driven global placement builds them before the
  placement stage's hook keeps the cell out. Every pin is within the 1.0 ns limit (the worst 0.980 ns). Commit
  ``7e7dec9`` keeps the cell out of global placement as well, and ``158f94d`` keeps the ECO round from widening a
  fixed register, which stopped run 26. Run 27 built both and ended its ECO round 0.024 ns short of setup at slow.
  Neither is released.
* The ``clk`` skew is 0.569 ns against the 0.6 ns cap. The clock step sizes up a balancing buffer whose leaf is too
  slow after the balancing, which makes that leaf early again (the earliest flops are those of run 23's slow leaf).
* Sign-off's electrical check does not see the clock network's 0.22 ns limit, because OpenSTA applies a clock's
  ``-clock_path`` limit only while the clock is ideal. ``make clock-check`` stands in for it.
* The clock step repairs the clock edges on placement parasitics, to 0.13 ns, since those read long leaves up to
  1.6 times faster than the routed wires. The routed worst is 0.177 ns.
* No metal-only change has been made with the spare cells. The procedure in the specification was not exercised,
  and a spare flop's clock pin adds a load to a ``clk`` leaf, whose timing must then be checked again.
* Mutant 25 survives every bench. Mutants 23, 108 and 109 are caught only by the clock gate checks, an extra bench
  that a release does not count, so the release figures stay at 28 of 30 and 18 of 20. The checks' own limits are in
  *Bukoba-DRW verification*, section *Clock gate checks*.
* The scan capture test is not a fault-coverage figure, its bias rules follow synthesized names, and one flop
  (``u_tracker.pass``) is a listed constant.
* The limits of release 1.0 on ``LANES = 2``, the bench's stop rule, the APB access across a reset, the twelve scan
  chains, the ECO margins, the writer's placement, the extraction's scaling and the views stand as listed below.
  Release 1.2 replaces the first item of this list. The 2.43 ns enable slew and the ``sg13g2_buf_1`` placement buffers of release 1.0 are replaced by the items above.

Release 1.0
-----------


Release 1.0 of ``drw`` is commit ``bcfb516``. It is the flat block of the reference writer in IHP SG13G2 at
137.5 MHz, with eight 256x32 single-port SRAMs and four filter lanes in each direction (``LANES = 4``).

The release run, run 22, is a plain ``make signoff`` on a clean checkout of that commit, with an empty build folder
and 8 threads. It built the block from RTL to GDS, ran the ECO round on the routed database and wrote the views, which
are equal byte for byte to the committed ones. Its sign-off step compared the figures with ``runs/signoff.csv`` and
ended:

.. code-block:: text

   SIGNOFF PASS drw: 32 passed; not applicable: frozen, levels
   signoff: done on the eco database, failed: none

It then ran the project's own scripts on the ECO database, and each passed: the scan shift and capture simulation on
the final netlist, the four-state reset check, the clock check on the routed SPEF, the abstract check and the port
timing of the models, each also refusing its bad input. The whole ``signoff run signoff/drw.toml -D stage=eco
--release`` on the same build then passed as well, with the same 32 checks.

``runs/signoff.csv`` was written with ``--record`` from run 21 (commit ``d0c1738``), a clean-checkout build of
``ed3b631``, and written again from run 22's build after its release run, equal byte for byte. Between ``ed3b631`` and ``bcfb516`` only documents, run records and that file changed, so runs 21 and 22
stamped the same input digests at every stage and gave the same figures, as did run 20 (``99c80c0``), from whose ECO
database the views were committed in ``ed3b631``. Run 21's own ``make signoff`` had been given ``--record`` and
``--release`` together, which ``signoff`` refuses ("CI and releases compare figures with the record; write it in a run
of your own"); its build was judged by the two separate runs recorded in run 21.

Views
~~~~~

The small views are committed under ``views/``, and sign-off's ``rebuilt`` check found them equal to the ones that
run 22 wrote. The others are built by ``make views`` (or ``make run-views`` on a routed database) under
``build/views/``. *Integrating Bukoba-DRW* describes each view and how to use it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - view
     - committed
     - content
   * - ``drw.lef``
     - yes
     - abstract, pins on the edges, supply pins on TopMetal1, TopMetal2 free
   * - ``drw_slow.lib``, ``drw_fast.lib``
     - yes
     - timing models at 1.08 V, 125 C and at 1.32 V, -40 C, with the clock latency and the port arcs
   * - ``drw_func_slow.sdc``, ``drw_func_fast.sdc``, ``drw_shift_slow.sdc``, ``drw_shift_fast.sdc``
     - yes
     - constraints by mode and corner with plain values
   * - ``drw.gds``
     - no
     - layout with the cells and SRAMs merged
   * - ``drw.v``
     - no
     - final netlist with scan
   * - ``drw_slow.spef``, ``drw_fast.spef``
     - no
     - parasitics at the slow and fast RC corners

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure
     - run 22
   * - setup WNS, functional mode
     - +0.082 ns at slow, +1.728 ns at typical, +2.623 ns at fast
   * - setup WNS, shift mode
     - +0.701 ns at slow
   * - hold WNS, both modes
     - +0.066 ns at fast, +0.128 ns at typical, +0.168 ns at slow
   * - clock insertion and skew of ``clk`` at slow (``make clock-check``)
     - 2.035 ns and 0.411 ns against 2.7 ns and 0.6 ns
   * - clock-pin slew at typical
     - 95.7 ps against 150 ps
   * - port registers of ``clk`` from the mean arrival
     - within 0.213 ns, against 0.5 ns
   * - slew, capacitance and fanout
     - no pin over
   * - global route
     - 27.04% of capacity, no overflow
   * - DRC, LVS, antennas, router markers
     - none (run 22's ``make signoff`` ran the kit's main deck and its extra rules; its ``--release`` run left
       the extra rules out, as sign-off does for a release of over 10,000 cells)
   * - static IR drop
     - 0.105% (VSS) and 0.102% (VDD) against 3%
   * - power on the bench workload at typical
     - 55.04 mW
   * - placed cells, without fill
     - 33,093, with 685,555 um2 of cell area
   * - utilization of the core
     - 60.76%
   * - die
     - 1655.64 x 1103.76 um
   * - throughput
     - 8.000 cycles a block x 4 lanes = 32.0 (limit 32)
   * - bench, coverage, mutants
     - 16 of 16 items; 99.24% of lines and 97.31% of branches; 93.3% of drawn mutants and 90.0% of control mutants
       caught
   * - port timing of the models
     - 520 arcs a corner, within 3.6 ps of the flat block at slow and 3.1 ps at fast

Listed misses
~~~~~~~~~~~~~

None. ``signoff/pending`` is empty, and no own check failed.

Known limits
~~~~~~~~~~~~

These are the limits and weaknesses that the project knows of. None of them fails a check.

Design and test:

* Only ``LANES = 4`` is laid out. ``LANES = 2`` runs only in the bench (``make bench-lanes2``), on the RTL.
* Four surviving mutants (23, 25, 108 and 109) change registers or comparisons that no port shows. They are
  explained in *Bukoba-DRW verification*, section *Surviving mutants*.
* The bench accepts a stop of the write requests one or two cycles after ``wr_ready`` falls. The RTL and the
  interface use two cycles.
* An APB access held across ``apb_presetn`` completes after the reset. *Bukoba-DRW interface* documents it.
* The scan capture test compares 64 random patterns with the netlist without scan. It is not a fault-coverage
  measure, and 31% of the flops never changed in those patterns (run 20).
* The design has twelve scan chains (eleven on ``clk``, one on ``apb_pclk``) where the plan had nine plus one, to
  keep the chains within 5% of each other. The specification gives the reason.

Layout and timing:

* The ECO round repairs with margins of 0.05 ns (setup) and 0.07 ns (hold). Its timing matched sign-off within
  0.011 ns in run 20, after the clock nets were renamed apart from their buffers (run 19's record gives the cause).
* The smallest hold slack is +0.066 ns at fast, on a bank capture register to a writer slot's scan input.
* The enable of one clock gate of the vertical filter (``u_vfilt.u_read_gate.u_cell_core_2/GATE``) sees 2.43 ns of
  slew at slow, driven by an ``sg13g2_nor3_1`` with 126 fF. It is within that pin's limit of 2.507 ns, and the ECO
  round sizes only drivers that break a limit.
* The placement stage's fanout buffers, the scan enable's among them, may use ``sg13g2_buf_1``. The ECO round keeps
  that size out of its own repairs only.
* The writer is placed where the placer puts it. Three attempts to hold it beside the east port failed (run 15).
* Extraction uses the kit's nominal rules, with every capacitance scaled by 1.12 at slow and 0.88 at fast.

Views:

* The input arcs of the models take out the delay of the specified driver, ``sg13g2_buf_4``. With another driver
  they are off by the difference.
* The early clock-to-output arcs of ``in_ready`` were compared with the flat block in OpenSTA only.
* The mean arrival of ``apb_pclk`` that the constraints give (0.829 ns at slow, 0.364 ns at fast) lies above the
  latest ``apb_pclk`` clock tree path of the models (0.720 ns and 0.336 ns). The cause is the specified input driver
  on the clock pin, which the constraints time and the models leave out. An OpenSTA session on run 21's ECO database
  with the slow constraint file of the views read the arrival at the ``apb_pclk`` reference register
  (``u_apb_regs.regs[75]``) as 0.882 ns late with the ``set_driving_cell`` line and 0.748 ns without it, 0.134 ns
  less; at fast (``u_apb_regs.regs[261]``) 0.390 and 0.350 ns, 0.040 ns less. The ``clk`` reference registers lose
  0.058 ns at slow and 0.021 ns at fast in the same way. The port timing of the models agrees with the flat block
  within 3.6 ps, so the arcs are consistent with the models' own clock tree paths.
* No model is written for the typical corner.
