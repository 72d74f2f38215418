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
every change between pictures and every change from luma to chroma and back uses different sets. Outside
``test=pitches`` a generated pitch is at most 1,216 bytes for luma and 704 bytes for chroma. The reference cases are
listed by name in ``CASE_NAMES``, and those with large pitches in ``PITCH_CASE_NAMES``, so a new case in
``tests/cases`` needs a line in one of them.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - plusargs
     - what it covers
     - covers
   * - ``+test=cases``
     - the reference cases in ``tests/cases`` (``frame_1x1``, ``frame_1x4``, ``frame_2x2``, ``frame_3x2``,
       ``frame_5x1``, ``top_3x2``, ``bottom_2x3``, ``wide_128x1``) through the block, with idle gaps in some of them.
       Before that, at time 0, the bench's model is compared with each of these cases' ``writes.hex``.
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
   * - ``+test=pitches +seed=7``
     - the reference cases ``pitch_frame_3x3``, ``pitch_top_2x3`` and ``pitch_bottom_4x2``, whose pitches are
       0xC004 to 0xFFFC bytes and whose luma, Cb and Cr plane in turn crosses 2^32. Then a frame, a top field and a
       bottom field with both pitches at 0xFFFC, nine pictures of one to four macroblocks with random pitches up to
       0xFFFC, and a 128 x 1 top field with pitches of 0xC000 or more. In every generated picture the three planes lie
       in a row that crosses 2^32 at a random point.
     - frame-store layout, the writer's row bases and pitch multiples
   * - ``+test=stalls +seed=4``
     - ``wr_ready`` low for 1 to 16, 24, 48 and 150 cycles, each length started after every row of a block, then
       stalls started 0 to 52 cycles after a picture's last beat (flush blocks and drain), random stalls, and
       ``wr_ready`` toggling
     - R9, R14, the write-port rule
   * - ``+test=gaps +seed=5``
     - idle gaps of 1 to 14, 20 and 60 cycles before every row of a block, random gaps with random stalls, and gaps
       before a picture's first beat
     - arrival order with idle cycles
   * - ``+test=core_reset +seed=6``
     - ``rst_n`` alone between edges: in the middle of a block while the decoder sends the rest of the picture, in
       the first macroblock of a picture (so that row 0 of Y1 to Cr of macroblock 0, 0 comes after the reset and
       must be discarded), with the decoder moving to the next picture in the first cycle after the reset, in the
       drain, during a stall, while idle with a picture offered in the first cycle after, at random times, and
       swept across the commit and the transfer in steps of about 20 ns. ``STATUS`` is read all the time. From
       release 1.5 the run starts with the reset and commit cases of section *Release 1.5 bench*.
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
       cycle after a cycle with ``wr_ready`` low. Note that this is looser than the rule of *Bukoba-DRW interface*,
       which the RTL follows: a request in cycle ``n`` needs ``wr_ready`` high in cycle ``n-2``. A block that
       presented a request with ``wr_ready`` high only in cycle ``n-1`` would pass the bench. This is a listed
       weakness of the bench.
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
using ``+case_root``. The run ends with ``BENCH FAIL`` and names the word. Sign-off does the same with its ``faults``
check, which applies ``tests/faults/wrong_reference_word.patch`` (one bit of one reference word of ``frame_1x1``) and
expects the bench to fail. Runs 19, 20 and 22 ran it in their whole sign-off runs, and so did the release sign-off runs of runs 21 and 22;
the check passed in all five. In run
20, ``test=cases`` ended with ``BENCH FAIL`` at luma line 0, word 1 of ``frame_1x1`` (reference word 46718052, model
46718152).

LANES = 2
~~~~~~~~~

The package sets ``LANES`` to 4, and sign-off builds only that. ``make bench-lanes2`` runs the same bench at
``LANES`` = 2. It copies ``rtl/drw_pkg.sv`` into ``build/scripts/lanes2`` with the value changed, builds the bench with
Verilator and the kit's models of the clock gate and the SRAM (``-DFUNCTIONAL``), and runs every entry of
``bench.plusargs`` in ``design.json`` from the project root with ``+period_ns=7.2727``. It fails when a run does not
end with ``BENCH PASS``, when the workload prints no figures or another ``LANES``, or when ``block_cycles`` times
``lanes`` is above 32. The build takes about 20 s and the twelve runs about 4 s. ``tb/bench_lanes.sh`` does the work,
and takes another value of ``LANES`` as its first argument.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``LANES``
     - ``block_cycles``
     - lane cycles per block
     - source
   * - 2
     - 16.0
     - 32.0
     - ``make bench-lanes2``, every run ``BENCH PASS``

``make bench-lanes2-case`` runs it twice on bad inputs and passes only when both fail. The first applies
``tests/cases/lanes2_swapped_passes.patch``, which swaps the two passes of a row in the vertical filter. That code
exists only at ``LANES`` = 2, so the bench at ``LANES`` = 4 cannot see it. Every run fails, and the workload prints no
figure. The second sets a limit of 31 lane cycles per block, which the figure of 32.0 must fail.

At ``LANES`` = 2 only this bench is run. Synthesis, the flow, coverage, mutants and gate-level runs are not.

Not covered
~~~~~~~~~~~

* ``test_mode`` and ``scan_en`` are held at 0, so scan is left to the scan shift simulation.
* Reset pulses shorter than two and a half cycles of their own clock are not used, because a pulse that falls between
  two edges may be missed by the synchronizer. The two resets are never asserted together.
* Random core resets are kept out of the time between a picture's first beat being offered and taken. Only the sweep
  in ``test=core_reset`` resets the core there.
* ``LANES`` = 2 is run only with ``make bench-lanes2``, on the RTL.
* Beats out of the legal order, and the exact ``in_ready`` pattern while beats are discarded, beyond the two limits
  above.
* Whether the block uses the queue's allowance in full. Only the limits of the write-port rule are checked.
* Unknown values. Verilator has two states, so the four-state check is a separate simulation.

Closed gaps
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - gap
     - closed by
     - shown by
   * - No run used a pitch above 1,216 bytes, so the upper bits of the writer's pitch multiples (three times each
       pitch, and the lower luma half's first offset) were never used. With three times each pitch cut to 10 bits,
       every run still passed.
     - ``test=pitches``
     - the fault run below

The fault was run once and is not kept as a case. The registers with three times each pitch (``luma_triple_q`` and
``chroma_triple_q``) were cut from 16 to 10 bits in ``rtl/drw_writer.sv`` for one run of ``signoff run
signoff/drw.toml --only design,bench``, and the file was then restored. ``test=pitches`` failed on its first picture,
the case ``pitch_frame_3x3``, and the other eleven runs passed:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 16 s
           pass run/test=wide,seed=12: BENCH PASS
           fail run/test=pitches,seed=7: BENCH FAIL, after: ERROR 1513.847 ns, cycle 208: picture 1: request 6f9bab9b at fff31008, an address outside the picture
           pass run/test=stalls,seed=4: BENCH PASS

The lower half's first offset (``lower_start_q``) cut from 17 to 12 bits was run in the same way on a copy of the RTL,
in a bench built with sign-off's Verilator options. ``test=pitches`` failed, and ``test=cases``, ``frames``, ``wide``,
``stalls``, ``workload``, ``random`` and ``random_resets`` passed. The other four runs were not tried. Over the pictures
of ``test=pitches``, every bit of both registers with three times a pitch is 0 in some picture and 1 in another.

The bench may have twelve runs at most, so ``test=core_reset`` now runs with seed 6 alone and seed 7 went to
``test=pitches``. Before the configuration copy was gated, sign-off gave the same coverage and mutant figures with
seed 6 alone as with both seeds, and seed 6 caught mutant 103 of that draw as seed 7 did. The same change is mutant 102
of the current draw, and seed 6 still catches it.

Surviving mutants
~~~~~~~~~~~~~~~~~

With the runs above, the sign-off run of the RTL with the gated configuration copy (commit 2e45f32) reaches 99.2% of
the RTL's lines (521 of 525) and 97.3% of its branches (216 of 222). The clock gate checks below add nothing to either
figure. Sign-off proves one mutant equivalent (25, drawn over all modules) and sets one aside by its own rule (105, in
control logic). The main bench alone catches 28 of the 30 mutants drawn over all modules and 18 of the 20 drawn in
control logic, and its survivors are 24 and 26 in the draw over all modules and 107 and 108 in control logic. With the
clock gate checks, the benches together catch 29 of 30 and 20 of 20, and only mutant 26 survives.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - sign-off run
     - over all modules
     - in control logic
     - survivors
   * - gated configuration copy (commit 2e45f32), main bench
     - 28 of 30 (93.3%)
     - 18 of 20 (90.0%)
     - 24, 26, 107, 108
   * - gated configuration copy (commit 2e45f32), main bench and clock gate checks
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 26
   * - runs 20 to 22, main bench
     - 28 of 30 (93.3%)
     - 18 of 20 (90.0%)
     - 23, 25, 108, 109 of the earlier draw
   * - release 1.0, main bench and clock gate checks
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 25 of the earlier draw

The first two rows come from ``signoff run signoff/drw.toml -j 6 --only lock,design,bench,coverage,mutants``, with
``tb/drw_gate_check.sv`` as the ``[[extra_bench]]`` of ``signoff/drw.toml``. Its report gives the items ``all: 96.667 %
(at least 85), 29 of 30 caught (1 others proved equivalent)`` and ``control: 100 % (at least 70), 20 of 20 caught (0
others proved equivalent, 1 set aside)``, and it printed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 122 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 26 (all): rtl/drw_vfilt.sv:283: u_vfilt.first_prior_row_q[0] inverted (Yosys's $dff, pin Q, bit 0 of 2)
           note: control: set aside by rule, without proof, and redrawn: 105. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

The last two rows are the earlier draw, on the RTL before the configuration copy was gated. The fourth comes from
``signoff run signoff/drw.toml --only lock,design,bench,coverage,mutants -j 8 -v`` on the RTL of release 1.0 with
``tb/drw_gate_check.sv`` and its ``[[extra_bench]]`` entry added. Its items were the same as above except ``all:
96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 1 set aside)``, and it reported survivor 25.

Note that an extra bench does not count at a release. ``signoff run --release`` judges the main bench alone, so the
release figures stay at 28 of 30 and 18 of 20.

Before the rework of the writer's address the main bench caught 29 of 30 and 18 of 20. The difference is the inverted
bit of ``first_prior_row_q`` (mutant 26), which the frozen RTL exposed and the reworked writer cannot, as the table
explains. A former survivor, mutant 102, is caught by the cases added to the core reset run. These cases were written
after reading the RTL around the survivor, and like the rest of the bench they drive and check only the ports.
Survivors 24, 107 and 108 change registers whose value never reaches a port, and survivor 26 inverts a bit that the
writer only compares with itself, so no test at the ports can catch them. On the RTL before the configuration copy was
gated, survivors 24, 107 and 108 were also run in ``test=core_reset`` and ``test=random_resets`` with the twelve seeds
20 to 31, starting from all ones. Survivor 26 was run in every bench run as they stood before ``test=pitches`` was
added, and in ``test=random``, ``test=random_resets``, ``test=stalls``, ``test=frames``, ``test=gaps`` and
``test=core_reset`` with seeds 20 and up, starting from all ones and from random values. With the bit inverted at the
register's input, it also passed ``test=pitches`` with seeds 7 and 20 to 23. Every one of these runs passed.

The draw depends on the RTL, so it changed when the configuration copy was gated. In the table, the number in
parentheses is the mutant's number in the earlier draw, which *Bukoba-DRW release notes* quotes for releases 1.0 to
1.2.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - mutant
     - verdict
   * - 102 (103), ``drw_in_stage.sv`` line 46: the block number test of a picture's first beat stuck at 1
     - Caught by ``test=core_reset``. After a reset in the first macroblock, the block holds row 0 of Y1 for a
       configuration transfer instead of discarding it.
   * - 105 (106), ``drw_writer.sv`` line 227: the request term of ``first_load`` stuck at 1 in slot 2
     - Set aside by sign-off. It is not visible either. The slot's row base register then takes the plane's base in
       every cycle before the slot's first request, and that request loads the same value.
   * - 25 (24), ``drw_vfilt.sv`` line 313: ``third_pass_q`` stuck at 0
     - Proved equivalent by sign-off.
   * - 24 (23), ``drw_filter_lane.sv`` line 46: ``product_valid_q`` of horizontal lane 0 is never reset
     - Caught by the clock gate checks in ``drw_tb.test=stalls,seed=4``. Not visible at the ports. The flop drives
       only the lane's own valid, which the horizontal filter leaves unconnected, and the enable of the lane's result
       register. The stray load after a reset leaves a value that the next row with a valid lane 0 overwrites, and the
       left-edge blocks that follow a reset have lane 0 invalid, so the vertical filter and the writer ignore it. The
       stray load is the result gate's enable with no enable of the product gate since the reset.
   * - 26 (25), ``drw_vfilt.sv`` line 283: bit 0 of ``first_prior_row_q`` inverted
     - Survives. Not visible at the ports. For chroma the bit is the lowest bit of the prior macroblock row, and the
       writer only compares it with the same bit of the slot's previous request, which is inverted as well. A slot's
       first request in a picture moves the slot to its first row whatever the bit is. For luma the bit is the block's
       half, which the writer takes from the slot instead. Since the comparison's result is unchanged, no clock gate
       enable and no SRAM pin changes either. On the RTL before the configuration copy was gated, the clock gate
       checks passed it in all twelve runs, from zeros and from all ones. A check on the register itself would need
       ``first_prior_row_q``, which the mutant copy does not have.
   * - 107 (108), ``drw_tracker.sv`` line 274: ``token_valid_q`` is never reset
     - Caught by the clock gate checks in ``drw_tb.test=stalls,seed=4``. Not visible at the ports. Rows with the
       reset token (row 0 of Y0 in block column 0) are dispatched every cycle until the next picture's first beat.
       They read bank word 0, write row 0 of the edge-column store and shift the vertical fill buffer, and the
       picture's own Y0 rows overwrite each of these before it is used. None of them is a row 7, so no block reaches
       the vertical lanes. The tracker's counters step on the input stage's registered take, not on this flop, so the
       picture's count is not disturbed. Each of these rows enables the horizontal filter's window gate before a beat
       has been taken.
   * - 108 (109), ``drw_vfilt.sv`` line 264: ``second_valid_q`` is never reset
     - Caught by the clock gate checks in ``drw_tb.test=stalls,seed=4``. Not visible at the ports. One stray
       output row reaches the writer after a reset with lane 0 invalid, so it makes no request and only shifts one
       writer slot. The first block of every group in the next picture is a left-edge block, which refills its slot
       with five output rows before any request reads it. The stray row is the third gate's enable with no enable of
       the second gate since the reset.

The draw of the gated RTL no longer holds three mutants of the earlier draw: 10, which left the configuration copy
unreset in ``drw_cfg_sync.sv`` and was set aside, and 30 and 31 in ``drw_tracker.sv`` (bit 3 of ``mb_row_above`` stuck
at 1, and ``flush_step_q`` never reset), which were proved equivalent.

An earlier draw also held ``ack_q`` stuck at 0 in ``~ack_q`` of ``clear_now`` (``drw_apb_regs.sv`` line 118), so that
an APB reset clears the registers while the acknowledge is high. ``test=apb_reset`` catches it in the sweep across the
acknowledge, where the core loads the cleared registers and writes to address 0. This needs the reset to take effect
at the ``apb_pclk`` edge right after the acknowledge rises, and a phase at which the core loads its copy more than one
``apb_pclk`` period after that rise. About one phase in four does this (11 ``clk`` periods are 80 ns, four
``apb_pclk`` periods), which is why the sweep covers all 11.

Clock gate checks
~~~~~~~~~~~~~~~~~

The main bench may not reach inside ``drw``, and sign-off also runs it on the netlists, where the RTL's registers
have other names. Sign-off simulates its mutants in a flattened copy of the RTL that keeps the names of the ports and
of the kit cells and macros, and no other. A check bound to a register of ``drw_tracker`` or ``drw_vfilt`` therefore
does not reach the mutants. A probe bound to ``drw_tracker``, ``drw_vfilt`` and ``drw_filter_lane`` was placed 10
times in the RTL and not once in the mutant copy.

The clock gates are kit cells (``sg13g2_slgcp_1`` in ``drw_clock_gate``), and nearly every pipeline stage loads its
data through a gate whose enable is the valid of the stage before it, ANDed with the registered ``wr_ready``. The file
``tb/drw_gate_check.sv`` binds a probe into every ``sg13g2_slgcp_1``, which counts the enables at the rising edges of
its clock under the instance's path below ``dut``, with escapes removed. The hierarchy and the flattened copy give the
same path. A checker bound into ``drw`` judges the counts at each falling edge of ``clk``. It copies the core reset
synchronizer (three flops on ``rst_n``), clears its state while the core is in reset, and judges nothing before the
first core reset, so a run may start from any state. It prints one line when it starts, and reports a broken rule with
``$error``, which stops the run.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - check
     - rule
     - seen to fail on
   * - stage order
     - After a core reset, a gate is enabled only if the gate of the stage before it was enabled at or after its own
       last enable. The pairs are the horizontal filter's window, first, second and third gates, its third gate and
       the vertical filter's fill-row gate, the vertical filter's first, second and third gates, its third gate and
       the writer's request gate, the writer's request, line, address and port gates, and the pair, product and result
       gates of each lane of both filters (26 pairs at ``LANES`` = 4).
     - mutants 24 (result gate of horizontal lane 0) and 108 (the vertical filter's third gate)
   * - no row before a beat
     - After a core reset, the horizontal filter's window gate, which every dispatched row enables, is not enabled
       before a beat has been taken at ``in_valid`` and ``in_ready``.
     - mutant 107
   * - gate names
     - Every gate that the pairs name exists in the design.
     - one copy of the file with ``u_writer.u_request_gate`` misspelled, run once and not kept

Each stage's valid loads the valid of the stage before on a running edge, and the gate of its data register is enabled
by that earlier valid on a running edge. A gate enabled at an edge therefore follows an enable of the gate before it at
the last running edge, which is no earlier than its own last enable. At ``LANES`` = 2 the window valid holds for both
passes of a row, so the window gate is enabled once for two enables of the first gate, and the checker leaves that
pair out.

The checks run as an ``[[extra_bench]]`` in ``signoff/drw.toml``: ``drw_tb`` built from the bench's two files and
``tb/drw_gate_check.sv``, with the runs ``+test=core_reset +seed=6`` and ``+test=stalls +seed=4``, about 0.4 s
together. Sign-off uses an extra bench for coverage and mutants only, so the design check's rules and the gate-level
runs see the main bench alone. Sign-off starts its mutant runs from all ones where the design passes from there, so a
lost reset shows at the first reset of any run. ``test=core_reset`` also resets the core in mid-picture, so it
catches the same mutants from a start of zeros.

With the checks bound, every run of ``bench.plusargs`` passed on the RTL and on sign-off's mutant copy with no mutant
on, each starting from zeros and from all ones. At ``LANES`` = 2 all twelve runs passed in ``tb/bench_lanes.sh`` with
the file added to its sources. On the RTL before the configuration copy was gated, ``test=core_reset`` with seed 6
was also run against each of the 55 mutants that sign-off tried in both draws, starting from all ones, and the checks
failed on 23, 108 and 109 of that draw alone (24, 107 and 108 of the current draw). From all ones all three fail at the
first running edge after the first reset (cycle 22, and cycle 21 in ``test=stalls``). From zeros they fail at the
mid-picture resets of ``test=core_reset``, in cycles 610 (24 and 108) and 4,456 (107). In the sign-off run of the RTL
with the gated configuration copy (commit 2e45f32), the log of mutant 108 shows:

.. code-block:: text

   gate check: armed at cycle 1, 26 links over 109 clock gates
   [150000] %Error: drw_gate_check.sv:183: Assertion failed in drw_tb.dut.u_gate_check.unnamedblk5.unnamedblk9: gate check: cycle 21: u_vfilt.u_third_gate.u_cell enabled with no enable of u_vfilt.u_second_gate.u_cell since its last

The checks have limits. Their rules are one-sided: they catch a gate that fires without the stage before it, not one
that fails to fire, which shows at the ports instead. The checker names the clock gates by their instance paths and
copies the three-flop core reset synchronizer, so a renamed gate fails the gate-names rule but a changed synchronizer
needs the checker changed by hand. ``make bench-lanes2`` does not build the checks, so at ``LANES`` = 2 they ran only
in the one run above. The gate-names rule was seen to fail on the misspelled copy once, and that copy is not kept as
a case.

Release 1.4 bench
~~~~~~~~~~~~~~~~~

Release 1.4 adds ``STATUS.REFUSED`` and ``CTRL.CLEAR_REFUSED`` (*Bukoba-DRW interface*, section *Refused accesses
(release 1.4)*). The RTL and bench of release 1.3 stay locked, so ``eco/refused.patch`` changes a copy that ``make
eco-source`` writes into ``build/eco/source``, and ``signoff/drw_eco.toml`` runs the bench, coverage and mutants on
it through ``eco/design.json``. The twelve runs stay as they are, and the new tests join two of them:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - new checks
   * - ``test=config``
     - a set by each kind of refusal (a write while ``COMMIT`` is 1 to each configuration register, a write to
       ``STATUS``, a read and a write of the unlisted offsets 0x020 and 0x070), the flag held across later successful
       accesses, no set by a successful access, the clear, writing 0 to ``CLEAR_REFUSED``, ``CLEAR_REFUSED`` reading
       0, a clear and ``COMMIT`` = 1 in one write, a read of ``STATUS`` right after a refused access, a clear that
       waits while a configuration transfer holds the registers, and a core reset alone leaving the flag
   * - ``test=apb_reset``
     - the APB reset alone in mid-traffic, with a refused read placed at 24 points across the fall of
       ``apb_presetn``, and an access in the first cycle after the reset ends
   * - every run
     - the model tracks the flag from the accesses that it sees complete at the port, and every read of ``STATUS``
       is compared with it

``make eco-bench`` runs the twelve runs in Verilator outside sign-off, and ``make eco-bench-case`` applies
``tests/cases/refused_no_clear.patch`` on top of the patched copy, which drops the clear from the flag, and expects
``test=config`` to fail with ``STATUS.REFUSED reads 1 after a clear, expected 0``. CI runs both, with ``signoff run
signoff/drw_eco.toml --only lock,design,bench``.

In run 34's sign-off of the revision, the main bench catches 28 of the 30 mutants drawn over all modules and 18 of
the 20 drawn in control logic, the figures of release 1.3. The draw has one mutant in the new logic, 23
(``write_done`` stuck at 1 in ``clear_refused``), which ``test=config`` catches. The survivors are release 1.3's
(24, 26, 107 and 108 of that draw), numbered 25, 27, 107 and 108 now, since mutant 23 joined the draw. With the
clock gate checks, the benches together catch 29 of 30 and 20 of 20.

The bench has these limits on the new flag:

* Its register reads go into two-state variables, and the monitor compares with ``!=``, so an unknown value on
  ``STATUS`` bit 2 would read as 0. The four-state check (``make xcheck`` on ``eco/design.json``) runs on the
  patched RTL instead.
* A refused access and a clear with no idle cycle between them depend on the order in which the register tests post
  their accesses. No test forces that timing.
* The writes that meet a configuration transfer run while ``REFUSED`` is already 1, so they would not show a flag
  set by a write that waits while it would be refused. The RTL raises ``apb_pslverr`` only together with
  ``apb_pready``, which sign-off's equivalence check holds the netlist to.
* The APB reset sweep covers refused reads only, not a clear or a refused write in the reset.

Release 1.5 bench
~~~~~~~~~~~~~~~~~

Release 1.5 holds ``COMMIT`` and ``LOADS`` at 0 while ``CORE_READY`` reads 0 (*Bukoba-DRW interface*, section
*Resets*). ``eco/core_reset.patch`` changes the copy after ``eco/refused.patch``. Sign-off allows twelve runs, so the
new test runs first in ``+test=core_reset +seed=6``, ahead of the core reset cases above, and ``+test=reset_commit``
runs it alone.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - checks
   * - failing case
     - configuration A committed with no first beat offered (``STATUS`` = 0x003), a core reset of 16 ``apb_pclk``
       cycles with the next picture's first beat offered during it, ``STATUS`` polled back to back until
       ``CORE_READY`` reads 1 (0x001 expected), the commit of that picture, and the picture after it programmed with
       configuration B once ``COMMIT`` reads 0. Then the same with a reset of 6 cycles and ``STATUS`` read again 20
       ``apb_pclk`` cycles after ``CORE_READY`` reads 1. Each picture is checked against its own values.
   * - transfer sweep
     - a core reset of 4 to 6 ``apb_pclk`` cycles falling 0 to 27 ``clk`` edges after a committed first beat is
       offered, each followed by the driver's recovery and a second picture
   * - commits in reset
     - eight core resets with one ``CTRL.COMMIT`` write inside and one completing 10 to 30 ns after the rise, and six
       APB resets whose first access is a commit completing at the fifth to seventh edge after the rise
   * - every run
     - every read that returns ``CORE_READY`` = 0 must return ``COMMIT`` and ``LOADS`` as 0, ``LOADS`` restarts at
       every core reset, and the bench's software commits a waiting picture again once ``CORE_READY`` reads 1, as
       the interface's rule asks, without reading ``COMMIT``

``make eco-bench-reset-case`` applies ``tests/cases/core_reset_commit_kept.patch``, which takes the core reset out of
``clear_commit``, and expects ``test=core_reset`` to fail with ``STATUS`` read wrong at the first ``CORE_READY`` = 1
and a picture written at an address outside its own configuration. The same bench fails ``test=core_reset``,
``test=config`` and ``test=random_resets`` on release 1.4's RTL.

The bench has these limits on the change:

* The failing case commits the picture unconditionally, as a driver must, but the general software model decides
  from the bench's own knowledge whether a picture has started.
* The transfer sweep cannot tell, from the ports, a transfer that completed on the APB side just before the reset
  from one that the reset cut short. It covers that window in steps of one ``clk`` edge but does not count it.
* The commits placed right after a core reset and at the fifth and sixth edge after the APB reset depend on when the
  bench starts an access.
* Core resets shorter than four ``clk`` cycles plus four ``apb_pclk`` cycles (109 ns at the rated clocks) are outside
  the interface's rule. The release 1.5 bench uses such resets too, the transfer sweep's of 4 and 5 ``apb_pclk``
  cycles (80 and 100 ns) among them. Before each commit after a reset the bench's driver polls ``STATUS`` from four
  ``clk`` cycles plus four ``apb_pclk`` cycles after ``rst_n`` falls, so no commit of the bench follows a read of the
  ``CORE_READY`` = 1 from before a reset that reaches the APB side late. No test runs that case.
* No mutant of sign-off's draw falls on the new line. ``make eco-bench-reset-case`` stands in for its main mutant.

In run 36's sign-off of the release 1.5 revision the main bench catches 28 of 30 and 18 of 20, as in release 1.4. The
control draw sets aside 104 instead of 105, so release 1.4's survivors 107 and 108 are 106 and 107 now, and 25 and 27
keep their numbers. With the clock gate checks the benches catch 29 of 30 and 20 of 20, survivor 27.

Own sign-off scripts
--------------------

Sign-off does not trace scan chains, does not simulate with unknown values, does not hold the clock tree to the
specification's insertion and skew caps or its clock transition limit, does not judge the hand-off abstract's pin
edges or the timing models against the layout and does not look at spare cells, so six scripts in ``scripts/`` cover
these. You run them with make through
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
     - ``SCAN_DB`` (``3_place.odb``), written out with ``write_verilog``, or a netlist as ``SCAN_NETLIST``, and the
       netlist without scan as ``SCAN_REFERENCE`` (``1_2_yosys.v``)
     - ``scan_bad_chains.py`` shortens chain 3 and breaks chain 5 in a copy of the netlist (``scan-sim-case``).
       ``scan_capture_bad_gate.py`` turns one gate into its complement (``scan-capture-case``).
       ``scan_constants_bad.py`` leaves a flop out of a copy of the constant list and adds a toggling one
       (``scan-constants-case``).
   * - ``xcheck``
     - the RTL of ``design.json`` and the case ``XCHECK_CASE`` (``frame_1x1``)
     - ``xcheck_missing_reset.patch`` removes the reset of ``wr_valid`` in a copy of ``drw_writer.sv``
       (``xcheck-case``). ``xcheck_input_on_apb_reset.patch`` resets the input stage's port register from the APB
       reset in a copy of ``drw.sv`` (``xcheck-reset-case``).
   * - ``clock-check``
     - ``CLOCK_DB`` (``4_cts.odb``), with ``CLOCK_SPEF`` if you have one
     - the limits in ``clock_tight_limits.mk``, and ``3_place.odb``, which has no tree (``clock-check-case``)
   * - ``spare-report``
     - ``SPARE_DB`` (the ECO stage's ``6_final.odb``) and the spare settings of ``flow/config.mk``
     - ``spare_bad_cells.py`` connects a spare inverter's output to a spare NAND input and removes a spare
       multiplexer in a copy of the database (``spare-report-case``). On the revision, with ``SPARE_USED``,
       ``spare_used_bad_list.py`` leaves the first used spare out of a copy of the list and lists a free one
       (``spare-report-used-case``)
   * - ``lef-check``
     - the views in ``CHECKS_VIEWS`` (``build/views``): ``drw.lef`` against ``drw.gds`` and ``drw.v``
     - ``lef_moved_pin.py`` moves ``wr_valid`` to the west edge and obstructs TopMetal2 in a copy of the abstract
       (``lef-check-case``)
   * - ``port-timing``
     - the views in ``CHECKS_VIEWS``: both models, ``drw.v`` with ``drw_slow.spef`` and ``drw_fast.spef``, and the four
       constraint files
     - ``port_timing_bad_views.py`` lowers the setup arc of ``in_valid`` by 100 ps in a copy of the slow model and
       moves the late ``clk`` arrival 100 ps later in a copy of ``drw_func_slow.sdc`` (``port-timing-case``)

The default databases are those of the flow under ``build/flow/results/ihp-sg13g2/drw/base``. Work files go to
``build/scripts``. ``make test`` runs the scan targets on ``3_3_place_gp.odb``. ``make signoff`` runs ``scan-sim``
and ``clock-check`` on the final database (``clock-check`` with the slow SPEF of the views that it writes, whose
capacitance is scaled to the slow corner as sign-off's is) and ``xcheck`` on the RTL. Up to release 1.1 the clock
check read the flow's nominal ``6_final.spef``, which put run 28's worst clock pin 0.022 ns faster, under the limit. It
also runs ``lef-check`` and ``port-timing`` with their bad inputs on the views that it writes, and ``spare-report``
with its bad input on the final database, since CI builds no routed database. ``make slew-report`` prints the
transition distribution at the slow corner (counts over 0.5, 0.7 and 1.0 ns, the ten worst data and clock pins)
and judges nothing.

From release 1.4, ``make signoff`` runs every script on both databases: release 1.3's, with its views under
``build/views_release_1_3``, and the revision's, with its views under ``build/views``. On the revision, ``scan-sim``
takes the patched RTL's synthesis as its reference, ``xcheck`` the patched RTL through ``XCHECK_DESIGN``, and
``spare-report`` the list of used spares in ``eco/spares_used.txt`` through ``SPARE_USED``. A used spare must have
its output and every input but a flop's ``SCE`` and ``SCD`` on the revision's nets, and every other spare must be as
placed. ``make revision-paths`` lists the worst setup and hold path through each net that the revision routed again,
at both corners in both modes, and judges nothing.

Scan shift and capture simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are found in the netlist itself. ``scripts/scan_chains.py`` follows each ``scan_in[n]`` through buffers and
inverters to the ``SCD`` pin of one scan flop, from its ``Q`` to the next, and so on until it reaches ``scan_out[n]``. It
traces the clock pin of every flop back to its port to find the chain's domain. It fails when a chain does not reach
its scan output, mixes domains or ends on a synchronizer's first stage, when a scan flop is on no chain, when a scan
output has more than one driver, when the chains are not eleven on ``clk`` followed by one on ``apb_pclk``, or when a
chain is shorter than 95% of the longest. It also records the inversions between ``scan_in[n]`` and each flop.

Spare cells for metal-only changes are on no chain by design, with their outputs open and their inputs, the clock pin
too, tied. The script skips every cell whose instance name begins with ``spare_`` and prints their count and how many
of them are scan flops. A spare scan flop on a chain fails. ``make scan-spare-case`` adds a ``sg13g2_sdfrbpq_1``
named ``spare_0_sdfrbp_0`` with its inputs on a tie net to a copy of the netlist (``scan_spare_flop.py``) and passes
only when the chain check accepts it and counts it.

Release 1.4 uses one spare flop, ``spare_25_sdfrbpq_1_0``, for ``STATUS.REFUSED``. Its ``SCE`` and ``SCD`` stay
tied, so it is the one flop of the design outside the chains, and in shift it takes its functional input at every
``apb_pclk`` edge. ``scripts/scan_outside.txt`` names it, the reference netlist's flop that it stands for
(``u_apb_regs.refused_flag_q``) and the reason. The reference's flop then follows the scan netlist's in capture, so
that the capture of ``apb_prdata[2]``, which reads the flag in a read of ``STATUS``, compares like with like. Without
the list, run 34's simulation failed on the reference's flop being on no chain and on three captures of
``apb_prdata[2]``. The flag's own next-state logic (three spare gates and the inverter) is therefore not tested by
the capture, and no bad-input case for the list is kept.

``scripts/scan_tb.sv`` then runs the netlist in Verilator in cycles of 40 ns with ``test_mode`` at 1, as in shift
mode. The inputs change while both clocks are low, ``clk`` rises 10 ns into the cycle and ``apb_pclk`` 10 ns after it,
so each chain shifts on its own clock. The cells are modelled from the kit's typical Liberty with Yosys at run time.
The clock gate, whose Liberty gives no function, and the SRAM macro are modelled in ``scripts/scan_cells.v``.

The shift test comes first. With ``scan_en`` at 1, every chain gets its own random pattern, 64 bits longer than the
longest chain, and each ``scan_out[n]`` must repeat its ``scan_in[n]`` exactly the chain's length later. When it does
not, the bench reports the delay that does fit, if any.

The capture test follows. For each pattern the bench chooses a state for every flop and shifts it in, while the
previous pattern's result shifts out. It then sets ``scan_en`` to 0 and drives every functional input, and gives one
cycle with one edge of each clock. Every flop must unload the value that the synthesized netlist (``1_2_yosys.v``),
which has no scan, computes from the same state and inputs. Before the capture edge, every output of the two netlists
except ``scan_out`` must also agree. In every eighth pattern ``rst_n`` is held low through the capture, and two
patterns later ``apb_presetn``, so the reset wiring of test mode is compared too.

Even patterns are uniform, with every flop and every input random. Random states seldom reach the enables of the
stores and counters, though. A column store row, for example, is written only with a valid token in the first pass at
one of 32 row indexes. Odd patterns are therefore biased. In a biased pattern ``wr_ready`` is 1, an APB access to one
of the 20 register offsets is either a write in its access phase (data mostly ones) or a read in its setup phase, and
half of the patterns offer a picture's first beat. The flops are loaded from one profile of ``scripts/scan_bias.txt``,
and the biased patterns take the profiles in turn. A rule there gives the flops whose names match a pattern a chance of
a 1, or a bit of the profile's turn count, so that successive turns step through every row index in both polarities
or put a counter just below each of its carries.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - profile
     - reaches
   * - ``store``
     - a write of each of the 32 column store rows, all ones over zeros and the reverse, and an idle tracker loading
       a picture's structure
   * - ``rows``
     - every row index leaving the horizontal lanes, into the bank data registers and the vertical fill and held rows,
       in both polarities
   * - ``deferred``
     - the deferred right-edge column of each plane, in both polarities
   * - ``vertical``
     - the vertical token pipeline and the writer's request, line and address stages, with the line offset near its
       carry out
   * - ``states``
     - every combination of the one-hot picture state at the last beat of a one-macroblock picture, with the pipeline
       empty
   * - ``mb_columns``
     - the macroblock column counter and the transfer count below each carry
   * - ``mb_rows``
     - the macroblock row counter below each carry, at the last column

Each profile has 64 turns, so the test runs 896 patterns. ``make scan-sim SCAN_PATTERNS=N`` runs another number, and
``SCAN_SEED`` (1) sets Verilator's seed, so a netlist gets the same patterns in every run.

A flop captures 0 when a capture edge takes it from 1 to 0, and 1 when an edge takes it from 0 to 1. A change counts
only while the flop's reset pin is high, which the reference flop reports, so a 0 from a held reset does not count.
Every chain flop must capture both values or be listed in ``scripts/scan_constants.txt`` under the reason of its group.
``scripts/scan_coverage.py`` prints the figures of each chain and the total. It fails on an unlisted flop that did
not capture both values, on a listed flop that did, on a listed name that is on no chain, and on a rule of
``scan_bias.txt`` that matches no flop, since both lists go stale when the flops are renamed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - listed constant
     - reason
   * - ``u_tracker.pass$_DFF_PN0_``
     - With four lanes a row has a single pass, so the pass phase is 0 in every reachable state. From a loaded 1 it
       returns to 0 at the next running edge and never rises.

``scripts/scan_reference.py`` prepares the reference. It turns each flop of the synthesized netlist into one whose state
the bench loads directly, numbered in chain order, and fails when a flop of either netlist has no counterpart of the
same instance name in the other. Both netlists are built into one simulation.

The SRAM read register is on no chain, so its state cannot be loaded. The model therefore stores nothing, and its
``A_DOUT`` is a random word for each pattern, mixed with a key from the instance path. Each macro therefore gives the
same word in both netlists, and a different word from the other macros. The macro inputs at the capture edge are
compared between the netlists instead: ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_DLY`` and ``A_BIST_EN`` always, the address when the macro
is enabled, and the data and mask on a write. No read after a write within the macro is modelled.

These are the figures of ``make scan-sim`` on ``3_place.odb`` of the release 1.0 flow rebuilt (run 22's), with
``1_2_yosys.v`` of the same build as the reference. Every chain shifts, and the 896 captures of 5,666 flops and the
7,168 SRAM capture edges (2,527 enabled, 1,262 of them writes) agree with the reference. The run took 127 s, of which
79 s were the Verilator build of both netlists and about 40 s the patterns. Seeds 2 and 3 give the same coverage.
Run 25, the release run of 1.1, gave the same figures on its final netlist, with the 56 spare scan flops counted on
no chain. Run 32 gave the same chain and capture figures on the netlist of its ECO database, where 2,431 of the SRAM
capture edges were enabled and 1,222 of them were writes.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 26 26

   * - chain
     - clock
     - flops
     - captured 0 and 1
     - listed constant
   * - 0 to 3, 6 to 9
     - ``clk``
     - 472 each
     - 472 each
     - 0
   * - 4
     - ``clk``
     - 472
     - 471
     - 1
   * - 5 and 10
     - ``clk``
     - 473 each
     - 473 each
     - 0
   * - 11
     - ``apb_pclk``
     - 472
     - 472
     - 0
   * - total
     -
     - 5,666
     - 5,665
     - 1

Before the biased patterns, the 64 uniform captures of run 20 changed 3,918 flops (69%) at least once.

``scan_capture_bad_gate.py`` takes the first flop from the 101st of chain 2 whose ``D`` pin is driven, through
buffers of fanout one, by a gate that has a complement on the same inputs (``nand2`` and ``and2``, ``a21oi`` and
``a21o``, and so on). It replaces that gate by its complement. ``scan-capture-case`` passes only when the capture fails
at that flop and at no other. On ``3_place.odb`` of run 22's flow the gate was ``_40715_``, which fed
``u_cfg_sync.cfg[255]``, and the capture failed in the 784 patterns without a core reset. With the configuration copy
behind its clock gate that multiplexer is gone, and on the globally placed design that CI builds the script takes
``_36624_`` (``sg13g2_a21oi_1``), which feeds ``u_tracker.state_q[2]``.

``scan_constants_bad.py`` leaves the first flop out of a copy of ``scan_constants.txt`` and lists the first flop of
chain 0 as a constant. ``scan-constants-case`` runs the coverage check on the capture record of the last
``make scan-sim`` with that copy, and passes only when the check fails on exactly these two flops.

The chain check skips the spare cells (names beginning ``spare_``), counts them and fails when a spare flop is on a
chain. ``scan_spare_flop.py`` renames the tenth flop of chain 7 as a spare in a copy of the netlist, and
``scan-spare-case`` passes only when the chain check names that spare on a chain.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``scripts/xcheck_tb.sv`` runs the RTL in Icarus (``iverilog -g2012``) with the kit's model of ``sg13g2_slgcp_1`` and
the SRAM's behavioural model (``-DFUNCTIONAL``). Every register starts unknown. The run takes under a second and
consists of these steps.

#. Both resets are asserted from time 0 with both clocks running and released between edges. The registers are
   programmed over APB while the picture's first beat waits, the picture in ``XCHECK_CASE`` is sent, and ``STATUS`` is
   read after it.
#. Each reset is asserted alone while the block is idle. Every register is read after the core reset and after the
   APB reset, the first access starting in the first cycle after ``apb_presetn`` rises.
#. ``rst_n`` is asserted alone in mid-picture, once when half of the beats have been taken and once when half of the
   requests have gone out. ``STATUS`` is read four ``apb_pclk`` cycles after ``rst_n`` falls. In the first cycle after
   ``rst_n`` rises, a beat is offered (the rest of the picture, or in the second case the next picture's first beat)
   and ``wr_ready`` is low for three cycles. Software then commits again, and the picture is sent again.
#. ``apb_presetn`` is asserted alone when half of the beats have been taken, and an access to ``PIC_SIZE`` starts in
   the first cycle after it rises. Every register is read after the picture. The next picture's first beat is then
   offered for 200 ``clk`` cycles without a commit before software programs and commits it.

From the second edge of its own clock after its reset pin falls, each of ``in_ready``, ``wr_valid``, ``apb_pready``,
``apb_pslverr`` and ``scan_out`` must be 0 or 1 at 0.1 ns after every edge. ``wr_addr`` and ``wr_data`` must be known
whenever ``wr_valid`` is high, and ``apb_prdata`` whenever a read completes. Each request must be a word of the
case's picture, written once in that picture, and a picture that is not abandoned must write all of its words within
20 us. The check also holds each reset alone to what *Bukoba-DRW interface*, section *Resets*, says it does:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - core reset alone
     - APB reset alone
   * - ports of the domain
     - ``in_ready`` and ``wr_valid`` are 0 from the second ``clk`` edge after ``rst_n`` falls to the second edge after
       it rises. ``wr_addr`` and ``wr_data`` are 0 from the third edge after it falls to the same edge.
     - ``apb_pready`` and ``apb_pslverr`` are 0 from the second ``apb_pclk`` edge after ``apb_presetn`` falls to the
       second edge after it rises. ``apb_prdata`` is 0 from the third edge after it falls to the same edge.
   * - state
     - The beats of the abandoned picture are discarded without a request, and the picture sent again after a new
       commit writes every word once.
     - Every register reads 0, and ``STATUS`` shows ``COMMIT`` and ``LOADS`` at 0. The access that starts in the first
       cycle after the reset completes, and in mid-picture it reads ``PIC_SIZE`` as 0.
   * - the other domain
     - ``STATUS.CORE_READY`` reads 0 in the reset. Every register keeps its programmed value.
     - The core finishes the current picture and writes every word of it. The next picture waits for a commit.

In every register check, ``STATUS`` must also show ``CORE_READY`` at 1 and ``COMMIT`` at 0. In run 20, ``xcheck``
checked 2,440 ``clk`` and 886 ``apb_pclk`` edges with no unknown output and no wrong request, and every check passed.

``xcheck_missing_reset.patch`` gives an unknown ``wr_valid`` from the first edges on, so ``xcheck-case`` expects that
report. ``xcheck_input_on_apb_reset.patch`` leaves ``in_ready`` high for one edge into a core reset that meets a
picture, which neither an idle reset nor the start of the run shows, so ``xcheck-reset-case`` expects that report in
the first mid-picture core reset.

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
   * - transition at every input pin of the ``clk`` and ``apb_pclk`` networks
     - the constraints' ``set_max_transition -clock_path`` (0.22 ns)
     - ``CLOCK_MAX_SLEW``
   * - largest fanout of a clock net, to tell a built tree
     - 32
     -

The clock transition item stands in for sign-off here. OpenSTA applies a clock's ``-clock_path`` limit only while
the clock is ideal, so once the tree is propagated sign-off's electrical check holds the clock network to the 1.0 ns
data limit, and its clock check holds only the flop and SRAM clock pins, at the typical corner. A session on run
23's ECO database showed it: with 0.335 ns at a flop's clock pin and the constraints' 0.22 ns clock limit,
``report_check_types -max_slew`` listed no violation. The check fails when the constraints set no clock limit.

The port registers are the flops that the block inputs and ``wr_ready`` reach and the flops that drive ``in_ready`` and
the write port. The check also fails when ``clk`` reaches a pin that is neither a sink nor a tree cell, or when any SRAM
clock pin is not on the tree. Antenna diodes on clock nets are counted and printed, and count neither as foreign pins
nor towards the fanout.

In run 32, whose views release 1.3 carries, every item passed on the ECO database with the views' slow SPEF. ``clk``
reached 5,194 flops and 8 SRAM clock pins through 2,490 buffers and 160 clock gates (the RTL's 109 and their clones,
two of them the configuration copy's), with no foreign pin and a widest clock net of 8 pins. The worst of the 8,431
clock network pins was 0.191 ns. The 114 input port registers lay from -0.102 to +0.063 ns of the mean arrival, and
the 65 output port registers from -0.075 to +0.064 ns. In run 31, the release run of 1.2, the worst clock network pin
was 0.187 ns, and in run 25, the release run of 1.1, on the nominal SPEF, 0.171 ns. The insertion and skew are given
in *Integrating Bukoba-DRW*, section *Views*.

Abstract check
~~~~~~~~~~~~~~

``scripts/lef_check.py`` reads the abstract, and the GDS with KLayout's Python module (``$PYTHON_EXE``). It takes the
drawing layers from the platform's stream map (``sg13g2.map``) and the ports from the netlist. It fails unless:

* the macro's size equals the layout's extent, and the signal pins are exactly the netlist's ports with their
  directions;
* every signal pin is one rectangle on its edge of *Bukoba-DRW floorplan* (block input and ``rst_n`` west on Metal3,
  write port east on Metal3, APB, ``test_mode`` and scan north on Metal2), and ``clk`` sits on the west edge within
  20 um of the south edge;
* every signal pin is drawn in the GDS on its layer;
* ``VDD`` is a power pin and ``VSS`` a ground pin, each with all its shapes on TopMetal1;
* neither the abstract nor the layout has anything on TopMetal2 or TopVia2;
* each metal layer that the layout uses is covered by its obstructions and pins, and a layer that it leaves empty has
  no obstruction;
* TopMetal1 is open only within 1.64 um (the kit's minimum TopMetal1 space, TM1.b) of its pins, and no TopMetal1
  obstruction lies within those bands.

It takes about 2 s. In run 20 it passed on the views, with 88 pins on the west edge, 66 on the east edge and 109 on
the north edge, and with 66 TopMetal1 shapes each for ``VDD`` and ``VSS``. ``lef-check-case`` passed, since the check
refused the bad abstract on four items (the moved pin on its edge and in the layout, and the TopMetal2 obstruction
twice). On run 32's views the check passed with the same pin and shape counts. Both abstracts committed before
release 1.5 fail the TopMetal1 item (1,720,585 um2 open, 94.15% of the outline), and ``lef-check-case`` now also
removes the TopMetal1 obstruction and expects that item to fail, five refused items in all. The second TopMetal1
item was seen to fail once, on the writer's own abstract with one TopMetal1 rectangle over the whole die, and has no
kept bad input.

Port timing of the models
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/port_timing.py`` times each timing model against the flat block at the model's corner, in plain OpenSTA
(``sta``) with four threads. The flat block is ``drw.v`` with that corner's SPEF and the SRAMs by their Liberty. The
model sits alone under a wrapper with the block's ports. Both get the same setting (``scripts/port_timing.tcl``): the
clocks at their pins and propagated, ``test_mode`` at 0, ``sg13g2_buf_4`` on every other input, the specified output
loads, no derate and no uncertainty, and no hold check from the reset pins, as in the block's own constraints. Each
port is then put at the edge of each clock in turn, and the script takes:

* for each input, setup as the period less the worst slack and hold as the negated worst slack;
* for each output, the latest and the earliest arrival;
* for the flat block, the earliest and latest clock arrival at the registers of each clock, which the model gives as
  its clock tree paths.

Every arc that exists on one side only fails, and every pair more than 10 ps apart fails. 10 ps is a fifth of the
specification's 50 ps hold uncertainty, which a model error would spend at the SoC without anyone seeing it.

Before that, for each mode and corner, ``scripts/port_timing_sdc.tcl`` times the flat block once with the block's own
constraints and once with the hand-off copy, and takes the worst setup and hold slack at every port. The hand-off copy
must read in plain OpenSTA without a warning, and every slack must agree within 1 ps, since the copy rounds the
arrivals to 0.1 ps.

Every session writes a report that starts with its side and corner and ends with ``end``. A report that is missing,
cut short or has a line that does not parse fails the test. Both corners take about 3.5 minutes.

Results on run 32's ECO database, from ``make port-timing`` on the views that it wrote. The test compared 520 arcs at
each corner and passed. The widest difference was 3.1 ps at slow, at ``scan_out[6]``, and 2.8 ps at fast, at
``scan_out[10]`` and ``scan_out[7]`` (clock to output). The hand-off constraints gave the port slacks of the block's
own within 0.2 ps at slow and 0.1 ps at fast, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - arc (ns)
     - slow, flat
     - slow, model
     - fast, flat
     - fast, model
   * - ``clk`` clock tree, earliest
     - 1.6227
     - 1.6227
     - 0.7234
     - 0.7234
   * - ``clk`` clock tree, latest
     - 1.9692
     - 1.9692
     - 0.8653
     - 0.8653
   * - ``in_valid`` setup
     - 1.6112
     - 1.6113
     - 0.4797
     - 0.4797
   * - ``in_valid`` hold
     - 0.8463
     - 0.8462
     - 0.4421
     - 0.4421
   * - ``wr_valid`` latest arrival
     - 2.4322
     - 2.4318
     - 1.0483
     - 1.0480
   * - ``wr_valid`` earliest arrival
     - 2.4130
     - 2.4129
     - 1.0405
     - 1.0402
   * - ``in_ready`` latest arrival
     - 2.8720
     - 2.8713
     - 1.1991
     - 1.1978
   * - ``in_ready`` earliest arrival
     - 2.7190
     - 2.7183
     - 1.1422
     - 1.1407

The first models, written from the routed database of run 14 with ``make run-views`` and compared with
``make port-timing``, failed the test at both corners. Every arc agreed within 3.8 ps except at the three ports below
and at ``in_hdr[17]``, which behaved like ``in_hdr[18]``. The hand-off constraints then agreed with the block's own
within 0.4 ps at slow and 0.1 ps at fast.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - arc in run 14 (ns)
     - slow, flat
     - slow, model
     - fast, flat
     - fast, model
   * - ``in_ready`` earliest arrival (FAIL)
     - 2.8932
     - 3.1166
     - 1.2532
     - 1.3208
   * - ``scan_in[9]`` hold (FAIL)
     - 1.6055
     - 1.5813
     - 0.7729
     - 0.7563
   * - ``in_hdr[18]`` hold (FAIL at slow)
     - 1.2274
     - 1.2146
     - 0.6229
     - 0.6147

The cause of each miss was then found and fixed in the view writer. A model gives each output only its latest
clock-to-output, and ``in_ready`` is the AND of two registers, so its earliest arrival was missing.
``flow/model_arcs.py`` now adds early arcs taken from the flat block. The long input nets failed because the model
was written with an ideal edge at the pin, which gave each net its whole Elmore delay and slew degradation. The model
is now written with the specified driver on each data input, and the driver's delay into the lumped pin is taken back
out of the checks. The test has passed at both corners since run 18's ECO database, and the figures of run 32 are
given above. The correction holds for ``sg13g2_buf_4`` as the driver, the one that the specification gives.

Spare cells
~~~~~~~~~~~

``scripts/spare_report.py`` reads the database in OpenROAD's Python and the planned clusters from the settings
``DRW_SPARE_CLUSTERS``, ``DRW_SPARE_MIX`` and ``DRW_TIE_FANOUT`` in ``flow/config.mk``. It fails when a cluster lacks a
planned cell or holds one too many, when a spare's output reaches any other pin or port, when a spare's input is not
on a tie-low net that only a tie cell of its own cluster drives, when a tie cell drives more than eight pins or a pin
outside its cluster, and when a spare is not fixed (``FIRM``) or not ``dont_touch``. It writes ``spares.txt`` with
every spare's type, location and nearest unit, where the unit of each placed cell comes from ``flow/units.py``, and
for each cluster the nearest ``clk`` leaf net with fewer than eight clock pins, which a metal change can take. It also
prints each unit's share of the placed cells beside its share of the clusters.

Not covered by these scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Fault coverage of the scan patterns. The capture test shows that every flop but the listed constant captures both
  values, which is not a stuck-at figure for the logic between the flops. The bias rules follow synthesized names and
  bit positions, so after a new synthesis a rule that still matches but means another bit would show only as lost
  coverage, and part of the vertical window's coverage comes from the random patterns, not from a rule.
* Capture in any other order than one ``clk`` edge followed by one ``apb_pclk`` edge, capture with ``test_mode`` at 0,
  and any delay. Both netlists are simulated with zero delays and the same cell models, so a fault in a model is not
  seen.
* The SRAM contents. Logic that only SRAM outputs reach is tested with the model's words, not with stored data.
* The four-state check on a netlist. It runs on the RTL with one small picture, and its APB reset in mid-picture does
  not meet a configuration transfer. The bench covers that case with two states.
* The ``apb_pclk`` tree, whose insertion and skew no target limits.
* Insertion and skew at the fast corner, and early arrivals.
* The abstract's antenna figures and the pins' exact positions along their edges.
* The models at the typical corner, which are not written, and the models' slews and pin capacitances, which the port
  timing only uses through the specified driver and loads.
* The shift mode in the port timing of the models, which are written from the functional constraints. The hand-off
  constraints of both modes are compared with the block's own.
