Integrating Bukoba-DRW
======================

``drw`` is a flat hard block with one supply and two asynchronous clocks. This page is what you need to place it in the
SoC. Ports and registers are in *Bukoba-DRW interface*.

Views
-----

``make views`` writes the hand-off views under ``build/views/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - ``drw.gds``
     - layout, stdcells and SRAMs merged
   * - ``drw.lef``
     - abstract with pins on Metal2 and Metal3, supply pins on TopMetal1, and obstructions up to Metal5
   * - ``drw.v``
     - final netlist with scan
   * - ``drw_slow.lib``, ``drw_fast.lib``
     - timing models at slow (1.08 V, 125 C) and fast (1.32 V, -40 C), each written in a session with one corner loaded
   * - ``drw.spef``
     - parasitics at the slow corner
   * - ``drw_func.sdc``, ``drw_shift.sdc``
     - the block's constraints by mode

Clocks and resets
-----------------

Drive ``clk`` from the clock generator at the south-west corner of the block, where its pin sits. The block's tree is
built from that pin, so the clock's insertion delay inside the block (at most 2.7 ns at the slow corner) adds to your
own. ``apb_pclk`` enters on the north edge and may have any phase. Both resets may be asserted at any time, and both
clocks must run while they are asserted.

Budgets
-------

Note that both constraint files source the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``, which puts each port
delay on the mean clock arrival at the port registers. In a top-level run without that tool, put the port delays on the clock itself and add
the block's mean register arrival from ``make clock-check`` (2.286 ns at the slow corner, run 14) to the budgets
below.

The block was closed against these port budgets, measured from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - ports
     - edge
     - budget outside the block
   * - ``in_valid``, ``in_data``, ``in_hdr``
     - west
     - 2.9 ns input delay
   * - ``in_ready``
     - west
     - 2.9 ns output delay
   * - ``wr_valid``, ``wr_addr``, ``wr_data``
     - east
     - 3.6 ns output delay, 20 fF load
   * - ``wr_ready``
     - east
     - 3.6 ns input delay
   * - APB
     - north
     - 8 ns input and output delay on ``apb_pclk``
   * - scan
     - north
     - 25% of the 40 ns shift period on each side

Every input is assumed to be driven by ``sg13g2_buf_4``, and every output other than the write port sees 10 fF.

``wr_ready`` must come straight from the queue's own register. The block samples it in several registers at once and
uses the queue's allowance of two requests in full, so a pipeline register between the queue and the block loses
requests.

Power
-----

Connect ``VDD`` and ``VSS`` on the TopMetal1 stripes. The block's static drop limit is 3% of the supply per rail, and
it is the block's own share. TopMetal2 is free over the whole block for the SoC's routing and grid.

Test
----

Hold ``test_mode`` and ``scan_en`` low in functional use. In shift mode twelve chains run from ``scan_in[n]`` to
``scan_out[n]``, chains 0 to 10 on ``clk`` and chain 11 on ``apb_pclk``, both clocks at 25 MHz.
