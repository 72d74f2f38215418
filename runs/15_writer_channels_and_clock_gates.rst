Writer rework, channel fences and clock gate clones
===================================================

This record covers the working builds that chose the fixes for run 14's misses. They were built stage by stage with
8 threads, in ``build/flow`` and in scratch folders, from the RTL with the reworked writer (commit ``4e73b0f``). Their
figures are estimates from placement or global routes. The clean-checkout run that follows is run 16.

Writer
------

Run 14 put every setup miss on the writer's address stages. With the line times pitch product taken off the
per-request path, global placement of the old flow gave one miss on the writer, against -1.974 ns after routing in
run 14:

.. code-block:: text

   report: slow setup WNS -0.147 ns (u_writer.address_low_q[17], global placement, old floorplan)

Three ways of holding the writer beside the write port were tried at placement and dropped:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - attempt
     - result
   * - a placement region for the writer's cells on the port's band
     - the global placer counted every fixed cell of the core against the region and diverged:
       ``Fixed instances area: 556041.024 um^2``, ``Region area: 113015.346 um^2``, ``Utilization: -11.508 %``,
       then GPL-0302 and GPL-0305. The same happened without timing-driven placement.
   * - the writer's 896 registers and the 1,621 cells of their cones moved into a box on the band after global
       placement, then legalized
     - the displaced cells formed a dense rim along the box. A global route without the tree left 92 overflow (22 on
       Metal3, 70 on Metal5) at x 1,250 to 1,300 um, and the flow's global route after the tree had not converged
       after two rounds of 30 extra iterations, when it was stopped.
   * - the same, with the other cells placed again around the legalized writer
     - overflow fell to 2, but the second placement pulled a vertical lane apart: -4.50 ns at
       ``u_vfilt.g_lane[3].u_lane.inner_product_q[15]`` (routability only) and -5.92 ns at ``outer_product_q[14]``
       (timing-driven as well)

The writer is therefore left where the placer puts it, and the channel fences below keep it out of the channels.

Channel fences
--------------

The channels between the rows of each bank stack now hold only the registers held at the banks' pins. The global
placer sees a hard blockage over each channel, and an exclusive fence replaces it afterwards:

.. code-block:: text

   fences: channel 0 (643.2 128.5 1561.4 185.2) fenced with 147 held registers, 35 other cells to move out
   fences: channel 1 (643.2 918.5 1561.4 975.2) fenced with 147 held registers, 51 other cells to move out

Cells added to a fence's group after the first legalization of a session, and some of the gate clones below, found
no place in it (``DPL-0004 Placed in rows check failed``). Only the held registers and the buffer in each channel's
mouth are fenced, and every other cell stays outside.

Clock gates
-----------

The first tree with the new writer had its latest leaf at 3.312 ns, under the writer's line stage gate. The placer had
put that gate in the column gap of the north stack, at (1064, 866) um, with its 32 registers between x 460 and 1,586
um, and the tree wandered between them:

.. code-block:: text

   u_writer.u_line_gate.u_cell     sg13g2_slgcp_1  in 1.754 out 2.047 at (1064,866) fanout 2
   clkbuf_4_7_0_u_writer.line_clock sg13g2_buf_16  in 2.691 out 2.818 at (969,624) fanout 3
   clk_slew_2_29472                 sg13g2_buf_8   in 3.101 out 3.219 at (569,982) fanout 3

A gate whose registers lie in more than one fence is now cloned for each, and a part that spans more than 400 um is
cut across its longer side into at most four, each clone at the centre of its registers. The latest leaf at the tree
step's estimate fell to 2.190 ns, and in the build chosen above to 2.406 ns.

Chosen build
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 14
     - this build
   * - setup after the tree's repair, slow
     - -0.408 ns (run 11)
     - -0.052 ns, one endpoint
   * - global route
     - 27.96%, no overflow
     - 29.15%, no overflow
   * - setup after repair on the global routes, slow
     - -0.001 ns
     - -0.037 ns at ``u_tracker.token[16]``
   * - clock at the tree step, placement estimate (``make clock-check``)
     - 2.880 ns / 0.632 ns (run 11)
     - 2.829 ns / 0.641 ns

The remaining miss after the tree (-0.052 ns at ``u_apb_regs.apb_prdata[17]``) is under the flow's own 6.5 ns bound on
the APB reset's cone, which is tighter than shift mode needs. The clock figures at placement are above the caps. The
clock check reads trunk 0.969 ns, taps 0.616 ns and leaves 1.556 ns against budgets of 0.8, 0.5 and 1.0 ns there, and
the latest registers are the luma capture registers in the north channel, whose gates the legalizer moved out of the
channel. The routed figures of run 16 decide these.

The stage gate refused the first global route because repair on the global routes added buffers without supplies.
``POST_GLOBAL_ROUTE_TCL`` now connects them.
