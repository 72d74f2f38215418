Clock tree sized for power
==========================

Run 32 is a working build of commit ``83da581`` with 8 threads: the flow and RTL of ``2e45f32`` with the documents
after it. The power table of release 1.2 (run 31, ``runs/31_power_table.rst``) had put 19.87 of the block's 56.10 mW
in the clock tree's buffers, all ``sg13g2_buf_16``, and 2.51 mW in the free-running configuration copy. This run
sizes the tree for power and puts the copy behind a clock gate. Every stage ran again, since the RTL changed.

Choosing the clock step
-----------------------

The clock step was judged on the clock tree database, before global routing, with an OpenSTA session that reads
the database, estimates the wires from placement, and applies run 31's activity and port loads. That activity
still clocks the configuration copy on every edge, so the gate's saving is not in these figures. Read the same way,
run 31's global route gives 55.9 mW, against the 56.10 mW of its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - clock step
     - latest leaf
     - delay buffers added
     - typical power, estimated
   * - release 1.2: all ``sg13g2_buf_16``, window 0.35 ns
     - 2.074 ns
     - 55
     - 55.9 mW (global route)
   * - every builder buffer ``sg13g2_buf_4``
     - 2.571 ns
     - 2,296 ``sg13g2_buf_1`` and more
     - 47.5 mW (global route)
   * - leaves ``sg13g2_buf_4``, inner buffers kept ``sg13g2_buf_16``
     - 2.213 ns
     - 266
     - 48.5 mW
   * - leaves ``sg13g2_buf_4``, inner buffers ``sg13g2_buf_8``
     - 2.276 ns
     - 654
     - 46.9 mW
   * - the same, with the gated copy, no dummy loads, early leaves' drivers sized down first, window 0.27 ns
     - 2.219 ns
     - 330 drivers sized down, then 836 delay buffers
     - 43.7 mW
   * - the last with inner buffers ``sg13g2_buf_16``
     - 2.248 ns
     - 325 drivers sized down, then 810 delay buffers
     - not read

With every buffer at ``sg13g2_buf_4`` the ungated register trees, which are the deepest, came 0.5 ns later and the
balancing delayed nearly every other leaf. Sized by their place in the tree, the leaves at ``sg13g2_buf_4`` and the
inner buffers at ``sg13g2_buf_8`` kept the latest leaf within 0.2 ns of release 1.2's. The inner buffers at
``sg13g2_buf_16`` made the latest leaf later, not earlier, so they were not kept. The fifth row is commit
``2e45f32``. On placement parasitics its ``make clock-check`` read 0.383 ns of skew and 2.451 ns of insertion,
against 0.515 and 2.335 ns for run 31's global route.

The first tries of the driver sizing stopped in the clock step with ``[ERROR EST-0104] inconsistent parasitics
state``: a leaf driver swapped before a later buffer insertion in the same round. The step now swaps the sizes after
the round's insertions. Two stage runs then overlapped once in the same build folder, so the clock tree and global
route stages were run again alone, and run 32 is that run.

The ECO round
-------------

The global route used 26.99% of capacity, with no overflow. The routed database before the ECO round, and the
round's two rounds:

.. code-block:: text

   eco: before slow setup WNS 0.203 ns TNS 0.000 ns, hold WNS 0.026 ns TNS 0.000 ns
   eco: before fast setup WNS 2.766 ns TNS 0.000 ns, hold WNS -0.006 ns TNS -0.006 ns
   eco: before slew 40, capacitance 0, fanout 0, antenna 0 violations
   eco: before clock network worst 0.191 ns at slow, 0 pins over 0.200 ns
   eco: clock nets over 0.200 ns: 0 drivers sized up, 0 buffers moved, 0 pins left
   eco: round 1
   eco: 0 long nets on paths that miss setup, 0 repeaters
   eco: after_1 slow setup WNS 0.188 ns TNS 0.000 ns, hold WNS 0.162 ns TNS 0.000 ns
   eco: after_1 fast setup WNS 2.766 ns TNS 0.000 ns, hold WNS 0.071 ns TNS 0.000 ns
   eco: after_1 slew 3, capacitance 0, fanout 0, antenna 0 violations
   eco: round 2
   eco: after_2 slow setup WNS 0.188 ns TNS 0.000 ns, hold WNS 0.162 ns TNS 0.000 ns
   eco: after_2 fast setup WNS 2.766 ns TNS 0.000 ns, hold WNS 0.071 ns TNS 0.000 ns
   eco: after_2 slew 0, capacitance 0, fanout 0, antenna 0 violations

Setup was met before the round, at +0.203 ns, where run 30's routed database had missed by 0.844 ns and needed the
repeaters. Round 1 repaired the slew and hold misses and left three pins over a slew limit, so the round used two of
its three rounds. The clock round moved no buffer.

Results
-------

Sign-off on the ECO database (``--only design,bench,size,placement,goals,exceptions,constrained,sdc,slack,power,
routing,clocks,electrical,rebuilt --record``) passed all 14 groups and wrote ``runs/signoff.csv``, after the views
were written and committed (``6a12e10``). ``make power-table`` on that run:

.. code-block:: text

   group          internal  switching  leakage   total   share  sign-off
   clock network     5.093      4.381    0.001   9.475   22.5%     9.475
   sequential       18.281      1.432    0.004  19.717   46.8%    19.717
   combinational     3.085      5.834    0.003   8.922   21.2%     8.922
   SRAM              3.992      0.004    0.001   3.997    9.5%     3.997
   total            30.451     11.651    0.009  42.111  100.0%    42.111

   unit                   clock network  sequential  combinational   SRAM   total   share
   input stage                    0.012       0.640          0.167  0.000   0.820    1.9%
   column store                   0.098       3.092          0.430  0.000   3.620    8.6%
   horizontal lanes               0.116       5.104          4.448  0.000   9.669   23.0%
   vertical lanes                 0.134       5.610          2.104  0.000   7.848   18.6%
   tracker                        0.000       0.386          0.025  0.000   0.411    1.0%
   banks                          0.134       1.410          1.181  3.997   6.721   16.0%
   writer                         0.101       2.412          0.327  0.000   2.840    6.7%
   APB and configuration          0.004       1.046          0.172  0.000   1.223    2.9%
   clock tree                     8.877       0.000          0.000  0.000   8.877   21.1%
   other                          0.000       0.018          0.066  0.000   0.084    0.2%
   total                          9.475      19.717          8.922  3.997  42.111  100.0%

   cell            1  2  3  4  5  6   7    8    9   10   11   12   13  14  15  16  total
   sg13g2_buf_1                            6    8  403  281   90   39   5   4        836
   sg13g2_buf_16   1  1  1  1  2  6  27                   1    2                      42
   sg13g2_buf_2                                          99  147   43  27   1   4    321
   sg13g2_buf_4                                      2  395  298   66   7            768
   sg13g2_buf_8                            4  164  214   99   37    5                523
   sg13g2_slgcp_1                        158                        2                160
   total           1  1  1  1  2  6  27  168  172  619  875  574  155  39   5   4   2650

   Clock gating of clk: 5017 of 5194 flops (96.6%) are behind an RTL clock gate

The ``apb_pclk`` tree has 86 ``sg13g2_buf_4`` and 21 ``sg13g2_buf_8`` on 5 levels, against 160 cells on 7 levels.
The configuration copy's gate is open in no sampled cycle of the workload (0.016 enable toggles per microsecond), and
the APB and configuration unit fell from 3.74 to 1.22 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 32
     - run 31 (release 1.2)
   * - power at typical on the bench workload
     - 42.11 mW
     - 56.10 mW
   * - clock network
     - 9.48 mW
     - 20.52 mW
   * - sequential, combinational, SRAM
     - 19.72, 8.92, 4.00 mW
     - 22.40, 9.19, 4.00 mW
   * - ``clk`` network: buffers, clock gates, levels
     - 2,490 buffers (1,157 of them ``sg13g2_buf_1`` and ``sg13g2_buf_2``), 160 gates, 16 levels
     - 2,005 buffers and inverters (291 of them dummy loads), 150 gates, 15 levels
   * - ``clk`` skew and insertion at slow (``make clock-check``, views' slow SPEF)
     - 0.367 ns and 2.150 ns
     - 0.590 ns and 2.116 ns
   * - worst clock network pin at slow (same)
     - 0.191 ns
     - 0.187 ns
   * - setup WNS at slow, typical, fast
     - +0.187, +1.912, +2.766 ns
     - +0.104, +2.053, +2.744 ns
   * - hold WNS at fast, typical, slow
     - +0.071, +0.122, +0.162 ns
     - +0.070, +0.115, +0.181 ns
   * - shift-mode setup at slow
     - +1.036 ns
     - +0.745 ns
   * - hold buffers (``sg13g2_dlygate4sd3_1``)
     - 794
     - 968
   * - placed cells, without fill
     - 33,133 (32,685 without the 336 spares and 112 tie cells)
     - 33,726 (33,278)
   * - cell area and utilization
     - 642,962 um2, 58.37%
     - 703,432 um2, 61.77%
   * - data pins over 0.7 ns at slow (``make slew-report``)
     - 184, none over 1.0 ns, worst 0.867 ns
     - 200, worst 0.889 ns
   * - port timing of the models
     - within 3.1 ps at slow and 2.8 ps at fast
     - within 5.3 and 6.6 ps

``make clock-check`` passed with the views' slow SPEF, and reported the leaves at 1.149 ns against their planning
budget of 1.0 ns, which it reports but does not judge. ``make port-timing``, ``make spare-report`` and ``make
scan-sim`` passed on the ECO database (5,665 of 5,666 flops captured 0 and 1, one listed constant). Not run on this
build: DRC, LVS, antennas, IR drop, equivalence, the crossings, the gate-level bench and the mutants. The release run
of this flow runs them all.

The tree now holds 836 ``sg13g2_buf_1`` and 321 ``sg13g2_buf_2`` where release 1.2 had 60 and 7. These are the
balancing's delay buffers and the leaf drivers that it sized down. They cost little power at this size, but the tree
is one level deeper than before, and balancing by leaf placement, which would need fewer of them, was not tried.
