Bukoba-DRW verification
=======================

Top-level testbench
-------------------

The testbench ``drw_tb`` checks ``drw`` at its ports. It was written from *Bukoba-DRW interface* and
*Bukoba-DRW specification* alone, without reading the RTL. It drives the block input as the decoder does, programs the
registers over APB as software does, stands in for the write queue and drives both resets. It keeps its own model of
the whole picture, written from the section *Filtering* and the frame-store layout, and checks every write request
against it. The model is in the package ``drw_tb_model`` (``tb/drw_tb_model.sv``) and the rest in ``tb/drw_tb.sv``.
List the package first when you build it.

Sign-off builds the bench with Verilator and runs it once for each entry of ``bench.plusargs`` in ``design.json``:

.. code-block:: text

   signoff run signoff/drw.toml --only design,bench

Each run prints a line when a picture starts and when it is done, with the errors so far, and ends with
``BENCH PASS`` or ``BENCH FAIL``. Every error line starts with ``ERROR`` and gives the time, the ``clk`` cycle, the
picture, the address with its plane, line and word, and the expected and actual data.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - plusarg
     - effect
   * - ``+test=NAME``
     - the run, from the table below
   * - ``+seed=N``
     - seed of the bench's own random generator, so a run repeats exactly
   * - ``+period_ns=P``
     - ``clk`` period, 7.2727 ns unless given (sign-off adds it to every run)
   * - ``+limit_ns=T``
     - watchdog on simulated time, 3 ms unless given
   * - ``+case=NAME``, ``+case_root=DIR``
     - in ``test=cases``, only this case, or the cases under another folder
   * - ``+model_only``
     - in ``test=cases``, compare the bench's model with the reference writes and stop
   * - ``+trace_apb``
     - print every APB access

``clk`` runs at the given period with its first rising edge at 1.37 ns. ``apb_pclk`` runs at 20.0 ns with its first
rising edge at 3.1416 ns, so the two clocks never keep a fixed phase. The bench changes its inputs 1.0 ns after a rising
edge and samples the outputs 0.1 ns before and 0.1 ns after it. Both resets are low from time 0. No output is judged
until a reset has reached the ports of its domain, so a gate-level run may start from any state.

Runs
~~~~

Each generated picture gets its own random samples, bases, pitches and values in all twelve coefficient registers, so
every change between pictures and every change from luma to chroma and back uses different sets. The reference cases
are listed by name in ``CASE_NAMES``, so a new case in ``tests/cases`` needs a line there.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - plusargs
     - what it covers
     - covers
   * - ``+test=cases``
     - the reference cases in ``tests/cases`` (``frame_1x1``, ``frame_1x4``, ``frame_2x2``, ``frame_3x2``,
       ``frame_5x1``, ``top_3x2``, ``bottom_2x3``, ``wide_128x1``) through the block, with idle gaps in some of them.
       Before that, at time 0, the bench's model is compared with every case's ``writes.hex``.
     - the *Filtering* section, R1
   * - ``+test=frames +seed=3``
     - the smallest picture first after reset, 1 x 40 and 1 x 128, 24 x 1, structure 3, addresses that wrap past
       2^32, coefficients at -128 and 127 with saturated data, top and bottom fields, all back to back with different
       bases and sizes
     - R2, R3, R5, frame-store layout
   * - ``+test=wide +seed=12``
     - 128 x 2 frame, so the banks carry a 2,048-sample row in all three planes, then a one-macroblock picture, then
       128 x 1 top field and another one-macroblock picture
     - R1, R2, R3
   * - ``+test=stalls +seed=4``
     - ``wr_ready`` low for 1 to 16, 24, 48 and 150 cycles, each length started after every row of a block, then
       stalls started 0 to 52 cycles after a picture's last beat (flush blocks and drain), random stalls, and
       ``wr_ready`` toggling
     - R9, R14, the write-port rule
   * - ``+test=gaps +seed=5``
     - idle gaps of 1 to 14, 20 and 60 cycles before every row of a block, random gaps with random stalls, and gaps
       before a picture's first beat
     - arrival order with idle cycles
   * - ``+test=core_reset +seed=6``, ``+seed=7``
     - ``rst_n`` alone between edges: in the middle of a block while the decoder sends the rest of the picture, in
       the first macroblock of a picture (so that row 0 of Y1 to Cr of macroblock 0, 0 comes after the reset and
       must be discarded), with the decoder moving to the next picture in the first cycle after the reset, in the
       drain, during a stall, while idle with a picture offered in the first cycle after, at random times, and
       swept across the commit and the transfer in steps of about 20 ns. ``STATUS`` is read all the time.
     - R6, R8, V2, V3, the first picture after a core reset (R2)
   * - ``+test=apb_reset +seed=8``
     - ``apb_presetn`` alone between edges during a picture, with the next picture's commit lost, then with reads held
       through the reset, then swept in 8.1 ns steps across the commit and the transfer of 26 one-macroblock
       pictures. Then 33 more pictures are committed before their first beat is offered, at each of the 11 phases
       of ``clk`` against ``apb_pclk``, and the reset falls one to three ``clk`` edges after the offer, so that it
       meets the acknowledge of the transfer. An access starts in the first cycle after each reset.
     - R6, R7, V1
   * - ``+test=config +seed=9``
     - reset values, unused bits, unlisted offsets, a write to ``STATUS``, refusal while ``COMMIT`` is set, a picture
       waiting for ``COMMIT``, writes that meet a transfer, ``LOADS`` past 256, and ``STATUS`` during and just after a
       core reset
     - R8, V1, the register access rules
   * - ``+test=workload``
     - 120 x 3 frame (1,920 samples) with ``wr_ready`` high and no gaps, about 17,300 cycles. It prints
       ``FIGURE lanes`` and ``FIGURE block_cycles`` and gives the activity for power.
     - V4, the throughput
   * - ``+test=random +seed=10``
     - twelve pictures of random size (one in ten 128 wide) and structure, random gaps and stalls
     - all of the above, mixed
   * - ``+test=random_resets +seed=11``
     - as ``test=random`` with ten pictures, plus core and APB resets at random times, never together
     - R6, R7, V3

``FIGURE block_cycles`` is the number of cycles from the beat that starts macroblock row 1 to the beat that starts
row 2, divided by the 720 blocks of that row. It therefore includes the row's right-edge work.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - rule
   * - write requests
     - Every request belongs to the picture in progress. Its address is one of that picture's words, its data equals
       the model and no word is written twice. Every word must be written before the next picture's first beat is
       taken, and before the run ends. A request with no picture in progress is an error. The order within a picture
       is not checked.
   * - write queue
     - A request in cycle ``n`` needs ``wr_ready`` high in cycle ``n-1`` or ``n-2``. ``in_ready`` is low in every
       cycle after a cycle with ``wr_ready`` low.
   * - port timing
     - Each output must hold the same value 0.1 ns after an edge of its own clock and 0.1 ns before the next one. Any
       change more than 0.05 ns after an edge of its own clock is also an error.
   * - core reset
     - ``in_ready`` and ``wr_valid`` are low from the second ``clk`` edge after ``rst_n`` falls to the third edge
       after it rises. ``wr_addr`` and ``wr_data`` are 0 from the third edge. Requests up to the second edge are
       checked against the picture, which is then abandoned. Beats of an abandoned picture are discarded, never in two
       successive cycles and each within six cycles.
   * - APB reset
     - ``apb_pready`` and ``apb_pslverr`` are low from the second ``apb_pclk`` edge after ``apb_presetn`` falls to the
       third edge after it rises, and ``apb_prdata`` is 0 from the third edge. Unless a read was held through the reset,
       the first access after it reads ``STATUS`` with ``COMMIT`` and ``LOADS`` at 0. Every register reads 0 until
       software writes it.
   * - registers
     - A read returns the last accepted write with unused bits 0. ``apb_paddr[1:0]`` is random in every access. A
       configuration write completes with ``apb_pslverr`` and changes nothing while ``COMMIT`` is set. A write that
       waited for a transfer must succeed. Writes to ``STATUS`` and unlisted offsets are refused, and refused reads
       return 0. ``CTRL`` writes always succeed, and writing 0 leaves ``COMMIT`` as it is. ``LOADS`` counts transfers
       modulo 256.
   * - ``CORE_READY``
     - 0 in a read that completes at least two ``clk`` and four ``apb_pclk`` periods after ``rst_n`` fell, 1 in a
       read that completes at least four ``clk`` and five ``apb_pclk`` periods after it rose
   * - picture sequence
     - A picture's first beat is never taken before software has committed its registers, and a picture never starts
       while the previous one still misses words. Between a picture's last beat and the next picture's first beat,
       ``in_ready`` is high only in a cycle that follows a cycle with a beat that the block may take: one to be
       discarded, or a first beat whose registers are committed. In ``test=workload`` the picture's beats must span
       exactly ``(beats - 1) * 4 / LANES`` cycles.
   * - reference cases
     - The bench's model reproduces every case's ``writes.hex``, and the block writes exactly those words.
   * - watchdog
     - 3 ms of simulated time, and 4,000 cycles without a beat or a request while work is pending

The bench's software commits a picture only after the previous picture has started, and it commits again after a
reset that may have taken the commit away. After an APB reset it programs every register again.

To see a check fail, run ``+test=cases +model_only`` on a copy of a case with one word of ``writes.hex`` changed,
using ``+case_root``. The run ends with ``BENCH FAIL`` and names the word.

Not covered
~~~~~~~~~~~

* ``test_mode`` and ``scan_en`` are held at 0, so scan is left to the scan shift simulation.
* Reset pulses shorter than two and a half cycles of their own clock are not used, because a pulse that falls between
  two edges may be missed by the synchronizer. The two resets are never asserted together.
* Random core resets are kept out of the time between a picture's first beat being offered and taken. Only the sweep
  in ``test=core_reset`` resets the core there.
* ``LANES`` = 2 is not run, because the package sets 4.
* Beats out of the legal order, and the exact ``in_ready`` pattern while beats are discarded, beyond the two limits
  above.
* Whether the block uses the queue's allowance in full. Only the limits of the write-port rule are checked.
* Unknown values. Verilator has two states, so the four-state check is a separate simulation.

Surviving mutants
~~~~~~~~~~~~~~~~~

With the runs above, the mutant check of sign-off (``signoff run signoff/drw.toml --only coverage,mutants``) catches
29 of the 30 mutants drawn over all modules and 18 of the 20 drawn in control logic. It proves two more equivalent and
sets one aside by its own rule. A former survivor is now caught by the cases added to the core reset run. These cases
were written after reading the RTL around the survivor, and like the rest of the bench they drive and check only the
ports. The other three change registers whose value never reaches a port, so no test at the ports can catch them.
They were also run in ``test=core_reset`` and ``test=random_resets`` with the twelve seeds 20 to 31, starting from all
ones, and every run passed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - mutant
     - verdict
   * - 102, ``drw_in_stage.sv`` line 46: the block number test of a picture's first beat stuck at 1
     - Caught by ``test=core_reset``. After a reset in the first macroblock, the block holds row 0 of Y1 for a
       configuration transfer instead of discarding it.
   * - 10, ``drw_cfg_sync.sv`` line 49: the core's configuration copy is never reset
     - Set aside by sign-off. It is not visible either. After a core reset the tracker stays idle until a transfer has
       loaded the copy again, and nothing reads the copy before that, so every picture runs with freshly loaded values.
   * - 31, ``drw_tracker.sv`` line 274: ``flush_step_q`` is never reset
     - Proved equivalent by sign-off.
   * - 23, ``drw_filter_lane.sv`` line 46: ``product_valid_q`` of horizontal lane 0 is never reset
     - Not visible. The flop drives only the lane's own valid, which the horizontal filter leaves unconnected, and
       the enable of the lane's result register. The stray load after a reset leaves a value that the next row with
       a valid lane 0 overwrites, and the left-edge blocks that follow a reset have lane 0 invalid, so the vertical
       filter and the writer ignore it.
   * - 105, ``drw_tracker.sv`` line 274: ``token_valid_q`` is never reset
     - Not visible. Rows with the reset token (row 0 of Y0 in block column 0) are dispatched every cycle until the
       next picture's first beat. They read bank word 0, write row 0 of the edge-column store and shift the vertical
       fill buffer, and the picture's own Y0 rows overwrite each of these before it is used. None of them is a row 7,
       so no block reaches the vertical lanes. The tracker's counters step on the input stage's registered take, not
       on this flop, so the picture's count is not disturbed.
   * - 106, ``drw_vfilt.sv`` line 264: ``second_valid_q`` is never reset
     - Not visible. One stray output row reaches the writer after a reset with lane 0 invalid, so it makes no request
       and only shifts one writer slot. The first block of every group in the next picture is a left-edge block,
       which refills its slot with five output rows before any request reads it.

An earlier draw also held ``ack_q`` stuck at 0 in ``~ack_q`` of ``clear_now`` (``drw_apb_regs.sv`` line 118), so that
an APB reset clears the registers while the acknowledge is high. ``test=apb_reset`` catches it in the sweep across the
acknowledge, where the core loads the cleared registers and writes to address 0. This needs the reset to take effect
at the ``apb_pclk`` edge right after the acknowledge rises, and a phase at which the core loads its copy more than one
``apb_pclk`` period after that rise. About one phase in four does this (11 ``clk`` periods are 80 ns, four
``apb_pclk`` periods), which is why the sweep covers all 11.

Own sign-off scripts
--------------------

Sign-off does not trace scan chains, does not simulate with unknown values and does not hold the clock tree to the
specification's insertion and skew caps, so three scripts in ``scripts/`` cover these. You run them with make through
``scripts/checks.mk``, each on a database or netlist that you name, and each prints its progress and ends with a line
that says pass or FAIL. Every check has a second target that runs it on a bad input from ``tests/cases`` and passes
only when the check refuses that input for the expected reason.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - target
     - input (default)
     - bad input (target)
   * - ``scan-sim``
     - ``SCAN_DB`` (``3_place.odb``), written out with ``write_verilog``, or a netlist as ``SCAN_NETLIST``
     - ``scan_bad_chains.py`` shortens chain 3 and breaks chain 5 in a copy of the netlist (``scan-sim-case``)
   * - ``xcheck``
     - the RTL of ``design.json`` and the case ``XCHECK_CASE`` (``frame_1x1``)
     - ``xcheck_missing_reset.patch`` removes the reset of ``wr_valid`` in a copy of ``drw_writer.sv``
       (``xcheck-case``)
   * - ``clock-check``
     - ``CLOCK_DB`` (``4_cts.odb``), with ``CLOCK_SPEF`` if you have one
     - the limits in ``clock_tight_limits.mk``, and ``3_place.odb``, which has no tree (``clock-check-case``)

The default databases are those of the flow under ``build/flow/results/ihp-sg13g2/drw/base``. Work files go to
``build/scripts``.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

The chains are found in the netlist itself. ``scripts/scan_chains.py`` follows each ``scan_in[n]`` through buffers and
inverters to the ``SCD`` pin of one scan flop, from its ``Q`` to the next, and so on until it reaches ``scan_out[n]``. It
traces the clock pin of every flop back to its port to find the chain's domain. It fails when a chain does not reach
its scan output, mixes domains or ends on a synchronizer's first stage, when a scan flop is on no chain, when a scan
output has more than one driver, when the chains are not eleven on ``clk`` followed by one on ``apb_pclk``, or when a
chain is shorter than 95% of the longest.

``scripts/scan_tb.sv`` then shifts the netlist in Verilator with ``test_mode`` and ``scan_en`` at 1 and both clocks at
40 ns, each chain on its own clock. Every chain gets its own random pattern, 64 bits longer than the longest chain, and
each ``scan_out[n]`` must repeat its ``scan_in[n]`` exactly the chain's length later. When it does not, the bench
reports the delay that does fit, if any. The cells are modelled from the kit's typical Liberty with Yosys at run time.
The clock gate, whose Liberty gives no function, and the SRAM macro are modelled in ``scripts/scan_cells.v``. The
build takes about 35 s and the shift a fraction of a second.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``scripts/xcheck_tb.sv`` runs the RTL in Icarus (``iverilog -g2012``) with the kit's model of ``sg13g2_slgcp_1`` and
the SRAM's behavioural model (``-DFUNCTIONAL``). Every register starts unknown. Both resets are asserted from time 0
with both clocks running and released between edges. The registers are then programmed over APB while the picture's
first beat waits, the picture in ``XCHECK_CASE`` is sent, and ``STATUS`` is read before and after it. Each reset is
then asserted alone while the block is idle, and ``STATUS`` is read after each, the second time in the first cycle
after ``apb_presetn`` rises.

From the second edge of its own clock after its reset pin falls, which is where *Bukoba-DRW interface* makes the ports
low, each of ``in_ready``, ``wr_valid``, ``apb_pready``, ``apb_pslverr`` and ``scan_out`` must be 0 or 1 at 0.1 ns
after every edge. ``wr_addr`` and ``wr_data`` must be known whenever ``wr_valid`` is high, and ``apb_prdata`` whenever
a read completes. Each request must be one of the case's writes, and all of them must arrive within 20 us. The run
takes under a second.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_check.tcl`` reads the database in OpenROAD with the slow Liberty of the cells and of the SRAM, the
functional constraints with ``clock_tree_built`` set, propagated clocks and the constraints' 5% late derate. Parasitics
are estimated from placement unless a SPEF is given. It walks the ``clk`` net from the pin through buffers, inverters
and clock gates and takes the latest arrival at every flop and SRAM clock pin that it reaches. The arrival counts from
the clock edge at the driving cell that the constraints put on the pin, so it includes the load of the pin's own net.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - item
     - limit
     - variable
   * - insertion, the latest arrival
     - 2.7 ns
     - ``CLOCK_MAX_INSERTION``
   * - skew, latest minus earliest arrival
     - 0.6 ns
     - ``CLOCK_MAX_SKEW``
   * - port registers from the mean arrival of every ``clk`` flop
     - 0.5 ns
     - ``CLOCK_MAX_PORT_OFFSET``
   * - largest fanout of a clock net, to tell a built tree
     - 32
     -

The port registers are the flops that the block inputs and ``wr_ready`` reach and the flops that drive ``in_ready`` and
the write port. The check also fails when ``clk`` reaches a pin that is neither a sink nor a tree cell, or when any SRAM
clock pin is not on the tree. Antenna diodes on clock nets are counted and printed, and count neither as foreign pins
nor towards the fanout.

Not covered by these scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Capture through the scan chains and any fault coverage. Only shifting is simulated, with zero delays.
* The ``apb_pclk`` tree, whose insertion and skew no target limits.
* Insertion and skew at the fast corner, and early arrivals.
* A reset in the middle of a picture in the four-state check. The bench covers it with two states.
