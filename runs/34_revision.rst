Metal-only revision on the spare cells
======================================

Run 34 is a working build of the release 1.4 revision with 8 threads, on the database of run 32 (release 1.3's
final ECO database, whose digests run 33 stamped again). It wrote the patched RTL and bench (``make eco-source``),
synthesized that RTL for sign-off's equivalence check (``make eco-synth``), ran ``eco/refused.tcl`` and
``eco/refused_route.py`` several times on the ECO database, wrote the revision's views and signed it off without DRC
and LVS, with ``--record``. The commits are ``7d1340c`` to ``f03fa38``.

The change
----------

``STATUS.REFUSED`` is a flop on ``apb_pclk``, cleared by the APB reset of ``apb_prdata``, whose next state is
``(refused_flag_q | pslverr_q) & ~(write_done & select_ctrl & apb_pwdata[1])``. The final netlist has no net for the
clear's AND terms, and its inverted ``write_done`` already drives eight pins, so the script maps the function onto
five spares of cluster 25, the cluster nearest to the joined pins (38.7 um from their centre):

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - spare
     - function
     - inputs
   * - ``spare_25_inv_2_0``
     - ``write_done_n``
     - ``_11601_`` (``write_done``)
   * - ``spare_25_nor2_1_0``
     - ``write_done_pwdata_1``
     - ``write_done_n``, ``net8999`` (``apb_pwdata[1]`` inverted, 496 um away)
   * - ``spare_25_nor2_1_1``
     - ``refused_hold_n``
     - ``refused_flag_q``, ``net180`` (``pslverr_q``)
   * - ``spare_25_a21oi_1_0``
     - ``refused_flag_next``
     - ``write_done_pwdata_1``, ``_11945_`` (``select_ctrl``), ``refused_hold_n``
   * - ``spare_25_sdfrbpq_1_0``
     - ``refused_flag_q``
     - ``CLK`` on ``clknet_leaf_28_apb_pclk`` (7 loads before), ``RESET_B`` on ``net7442`` (7 loads before), ``SCE``
       and ``SCD`` tied

The read of ``STATUS`` bit 2 takes no spare. The AND-OR gate ``_37527_`` of ``apb_prdata[2]``'s load logic read
``select_status & ack_next``, a term that is always 0 in a read, so its ``A1`` pin moves from ``ack_next`` to the flag.
The script checks every joined net by its driver, refuses a join over the fanout limit of 8, and prints each move:

.. code-block:: text

   revision: cluster 25, spares spare_25_inv_2_0, spare_25_nor2_1_0, spare_25_nor2_1_1, spare_25_a21oi_1_0, spare_25_sdfrbpq_1_0
   revision: 86 apb_pclk leaf nets, clock on clknet_leaf_28_apb_pclk (7 loads), 16.7 um away
   revision: APB reset tree from _11591_, 7 nets, reset on net7442 (7 loads), 83.8 um away
   revision: _37527_/A1 from u_apb_regs.ack_next to u_apb_regs.refused_flag_q
   revision: 15 nets to route: _11601_, _11945_, clknet_leaf_28_apb_pclk, net180, net7442, net8999, spare_25_low_0, spare_25_low_1, spare_25_low_2, u_apb_regs.ack_next, u_apb_regs.refused_flag_next, u_apb_regs.refused_flag_q, u_apb_regs.refused_hold_n, u_apb_regs.write_done_n, u_apb_regs.write_done_pwdata_1

Routing only the changed nets
-----------------------------

The first try followed the flow's usual ECO: incremental global route around the edits, then ``detailed_route`` on
the final database. The router routed every net again over the existing wires, as its track assignment shows, and
the try was stopped at 50% of the first iteration:

.. code-block:: text

   [INFO DRT-0184] Done with 99532 vertical wires in 5 frboxes and 152582 horizontal wires in 4 frboxes.
       Completing 30% with 518 violations.

The stage now routes in a copy of the edited database in which every other net is held as special wires of its
own shapes, vias and the router's patches, so that the router sees them as fixed. Three faults were met on the way:

* The held nets kept their global-route guides, which lie on Metal4 and Metal5, and the router stopped on them
  (``[ERROR DRT-0155] Guide in net _00004_ uses layer Metal4 (8) that is outside the allowed routing range``). The
  guides are dropped.
* The router crashed after routing a copy read from ``.odb`` (``Signal 11`` in
  ``drt::io::Writer::updateDbAccessPoints``). The copy is handed to it as DEF.
* The wire decoder's patches (``RECT``) cannot be read from Python, since ``getRect`` takes its results by
  reference, and the path iterator leaves them out. The new wires are therefore read from the router's DEF and
  encoded into the edited database, and the held nets' patches come from a DEF of it.

The first round on Metal2 and Metal3 left five spacing violations against four held nets next to new pins, which the
second round routed again with the changed nets:

.. code-block:: text

   revision: route left 5 violations, 4 held nets among them: _13076_, u_apb_regs.config_next\[44\], net6871, net6862
   revision: route clean
   revision: 19 nets routed again: 15 changed, 4 held nets released (_13076_, net6862, net6871, u_apb_regs.config_next\[44\])

Every new wire is on Metal1 to Metal3. Sign-off's ``frozen`` check found the base layers, pins, pin order, outline and
every layer from Via4 up unchanged. Via3 and Metal4 change only where the old wires of ``_11601_``, ``_11945_``,
``net6862`` and ``net6871`` were removed. Each round took about 5 minutes, of which pin access of the whole block took
49 s.

Faults found by sign-off and the own scripts
--------------------------------------------

The first complete revision joined the inverted ``write_done`` (``_11602_``) directly. Sign-off's electrical check
failed in every mode and corner (``fanout/func/slow_1p08V_125C: 1 pins over; worst _35155_/Y 9 (at most 8)``), so the
script now inverts ``write_done`` with a spare inverter and refuses any join over the limit. The same sign-off run
passed LVS (10 of 10 items). Its DRC was stopped when that database was replaced.

``make scan-sim`` failed on the reference, whose new flop was on no chain, and in capture at ``apb_prdata[2]``, which
reads the flop:

.. code-block:: text

   scan_reference: FAIL u_apb_regs.refused_flag_q$_DFF_PN0_ is on no chain of the scan netlist
   scan_tb: FAIL pattern 323 chain 11 flop 106 captured 1, the reference 0 (u_apb_regs.apb_prdata[2]$_DFFE_PN0P_)

``scripts/scan_outside.txt`` now names the flop as the one flop outside the chains, with its reason, and the
reference's flop follows the scan netlist's in capture. With it, shift and all 896 captures pass.

Sign-off
--------

``signoff run signoff/drw_eco.toml -j 8 --record`` on every check but ``drc``, ``lvs`` and ``faults`` passed 29
checks, and wrote drw_eco's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 99 s
   PASS  electrical   19 of 19 items passed, 104 s
   PASS  slack        39 of 39 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  mutants      2 of 2 items passed, 275 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=19
   SIGNOFF PARTIAL drw_eco (not signed off): 29 passed; not applicable: levels, record; not run: drc, lvs, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (run 32)
     - revision (run 34)
   * - setup WNS at slow, func and shift
     - +0.187 ns, +1.036 ns
     - +0.187 ns, +1.033 ns
   * - hold WNS at fast, func and shift
     - +0.071 ns, +0.071 ns
     - +0.071 ns, +0.071 ns
   * - power at typical on the bench workload
     - 42.11 mW
     - 42.12 mW
   * - IR drop, VSS and VDD
     - 0.092%, 0.098%
     - 0.092%, 0.098%
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets routed again
     -
     - 19 (15 changed, 4 released)
   * - spares used
     - none
     - 5 of 336, and one pin of an existing gate
   * - mutants by the main bench
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - abstract
     -
     - equal to release 1.3's ``views/drw.lef``

The worst paths are release 1.3's. The paths through the 19 routed nets are far from both limits
(``make revision-paths``, views' SPEF, func mode):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - net
     - setup at slow
     - hold at fast
     - worst hold endpoint
   * - ``refused_flag_q``
     - +17.722 ns
     - +0.253 ns
     - the flag's ``D``
   * - ``refused_flag_next``, ``write_done_n``, ``write_done_pwdata_1``
     - +8.434 ns and more
     - +0.241 ns
     - the flag's ``D``
   * - ``refused_hold_n``
     - +18.360 ns
     - +0.253 ns
     - the flag's ``D``
   * - ``_11601_`` (``write_done``), ``_11945_`` (``select_ctrl``)
     - +4.676 ns, +6.742 ns
     - +0.241 ns, +0.410 ns
     - the flag's ``D``
   * - ``net180`` (``pslverr_q``)
     - +10.790 ns
     - +0.217 ns
     - ``apb_pslverr``
   * - ``net8999`` (``apb_pwdata[1]`` inverted)
     - +7.499 ns
     - +0.425 ns
     - ``u_apb_regs.regs[133]``
   * - ``net7442`` (APB reset)
     - +17.142 ns
     - +0.625 ns
     - ``apb_prdata[10]`` reset
   * - ``u_apb_regs.ack_next``
     - +7.689 ns
     - +0.220 ns
     - ``transfer_ack``
   * - ``_13076_``, ``net6862``, ``net6871``, ``config_next[44]`` (released)
     - +4.778 ns and more
     - +0.217 ns and more
     -

The clock leaf and the tie nets carry no timed path. The own scripts on the revision passed: ``make scan-sim`` (with
the flop outside the chains), ``make clock-check`` on the views' slow SPEF (insertion 2.150 ns, skew 0.367 ns, worst
clock pin 0.191 ns, as release 1.3), ``make xcheck`` on ``eco/design.json``, ``make spare-report`` with
``eco/spares_used.txt`` and ``spare-report-used-case``, ``lef-check`` and ``port-timing`` with their bad inputs. ``make
slew-report`` on the views' slow SPEF gives a worst data pin of 0.960 ns and 347 pins over 0.7 ns. Those figures are
not comparable with release 1.3's 0.867 ns and 184, which came from the flow's nominal SPEF.

Not run in this build: DRC and LVS of the final revision, sign-off's ``faults``, and the whole ``make signoff``. The
release run does them.
