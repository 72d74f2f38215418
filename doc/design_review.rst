Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers it. Runs named ``test=...`` are runs of the
top-level testbench (see *Bukoba-DRW verification*). Rows V1 to V4 come from a second reading of the plan and the
requirements. Row C1 is a change made after the RTL freeze. Rows C2 to C4 are changes of release 1.1, which keeps
the RTL of release 1.0. Row C5 is the RTL change of release 1.3, whose gating plan was read for failing cases before
it landed. Row C6 is the metal-only change of release 1.4: before the patch was written, an independent reading that
had only the change request, *Bukoba-DRW interface* with the new rule and the planned RTL and layout patch looked for
failing cases in it. Row C7 is the change of release 1.5, a second metal-only revision.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the horizontal output one column behind the block, the vertical window of Y1 spans two bank words, and the
       byte that it needs from the first word was never read and then overwritten. Every fourth column was wrong below
       the first block row.
     - high
     - Bank words are stored in window alignment (word ``b`` holds columns ``4b-1`` to ``4b+2``), one whole read and one
       whole write per block. The last column of each plane is held in flops. The writer realigns to frame-store words.
     - ``test=frames``, ``test=wide`` and the model cases ``frame_*`` and ``wide_128x1``, all three planes
   * - R2
     - The configuration transfer started at a picture's first beat completed after Y0 and Y1 had been filtered with
       the previous picture's sets.
     - high
     - The first beat is held until the previous picture has drained and the core's copy is loaded.
     - ``test=config`` (coefficient change between pictures), ``test=core_reset`` (first picture after a reset),
       ``test=frames`` (one macroblock after 2,048 samples)
   * - R3
     - One coefficient load per block switched the horizontal lanes to the chroma set while Y3's last rows were still
       in them.
     - medium
     - The set travels with every row, and each lane loads its own copy when a block's first row reaches its multiply
       stage.
     - ``test=frames`` with a different set per plane and structure, right-edge and bottom blocks included
   * - R4
     - Three lanes need two cycles for a row's four window columns, so the throughput target fails.
     - low
     - ``LANES`` is 2 or 4, and elaboration stops on any other value.
     - elaboration check in ``drw_pkg``, and the workload's ``FIGURE lanes``
   * - R5
     - The transfer changed the base and size under the previous picture's last outputs.
     - high
     - The transfer starts only after the previous picture's last request.
     - ``test=frames`` (back-to-back pictures with different bases and sizes)
   * - R6
     - An asynchronously asserted reset changed ``wr_valid`` and ``apb_pready`` between edges.
     - medium
     - Both resets are synchronized on assertion too, and the port registers reset one edge before the rest.
     - ``test=core_reset`` and ``test=apb_reset``, with resets between edges and port checks on every edge
   * - R7
     - An APB reset inside the transfer window gave the core cleared values that software never wrote.
     - medium
     - The register file clears on an ``apb_pclk`` edge and never during a transfer, which completes first.
     - ``test=apb_reset`` (reset swept across the transfer window)
   * - R8
     - ``STATUS`` could not report a core reset.
     - low
     - ``CORE_READY`` crosses through ``drw_sync2``.
     - ``test=config`` (status read during and just after a core reset)
   * - R9
     - The stall was thought to have a spare cycle. The queue's allowance of two requests is used in full, so any
       register added on the stall loses a request.
     - low
     - Every copy of ``wr_ready_q`` samples the port directly, and the queue model fails a late request.
     - ``test=stalls`` (stalls of every length started in every cycle of a block)
   * - R10
     - The outline was sized without scan flops, leaving the placed block near 69% of its core.
     - medium
     - Starting utilization counts the first synthesis with its flops as scan flops, plus the macros.
     - the floorplan check in CI, and the cell count of the first synthesis in *Bukoba-DRW floorplan*
   * - R11
     - The floorplan sketch drew four macros in a row, wider than the core.
     - low
     - Two 2 x 2 stacks, north and south.
     - the floorplan script and the macro placement and orientation check in CI
   * - R12
     - The outer macros' interface nets could leave their channel only through a 40 um gap.
     - high
     - 60 um channels for the outer rows' registers and an 80 um gap between columns, budgeted in tracks.
     - global route of the first placement with no overflow, and its congestion map in ``runs/``
   * - R13
     - The clock insertion budget summed to exactly 2.7 ns before the 5% derate.
     - high
     - The tree is planned at 2.3 ns and the cap is checked with derates.
     - ``make clock-check`` with the routed SPEF of the ECO database: insertion 2.035 ns and skew 0.411 ns in runs 21
       and 22 (2.060 ns and 0.432 ns in run 18), within both caps; trunk 0.737 ns, taps 0.450 ns and leaves 0.960 ns,
       each within its budget (closed)
   * - R14
     - ``in_ready`` driven from the east edge spent its 4.15 ns on clock latency and 1.5 mm of wire.
     - high
     - A west copy of ``wr_ready_q`` samples the port and drives ``in_ready``.
     - the ``in_ready`` path at the slow corner with the routed SPEF, +2.94 ns against its 2.9 ns budget (run 14), and
       ``test=stalls``
   * - V1
     - A picture could start with half-written registers: the transfer loaded whatever software had written so far, or
       the cleared values after an APB reset.
     - high
     - ``CTRL.COMMIT``: the APB side answers a transfer only while it is set. Configuration writes are refused while it
       is set, and the transfer and the APB reset clear it.
     - ``test=config`` (picture waiting for COMMIT, refusal), ``test=apb_reset`` (next picture waits after an APB reset)
   * - V2
     - A core reset between edges cleared ``wr_addr`` and ``wr_data`` while ``wr_valid`` was still high, so the queue
       took a write of 0 to address 0. ``in_ready`` also stayed high while the logic behind it was in reset.
     - high
     - The reset is synchronized on assertion. ``in_ready`` and ``wr_valid`` clear at the second edge and the data one
       edge later.
     - ``test=core_reset`` (reset between edges, every request checked against the model)
   * - V3
     - After a core reset in mid-picture the block could not find a block or picture boundary, because the header had
       no row mark.
     - high
     - The header codes the block in three bits and marks row 0. After a reset the core discards beats until a picture's
       first beat.
     - ``test=core_reset`` (reset in the middle of a block, decoder continues)
   * - V4
     - The right-edge blocks needed a second horizontal pass, 32 cycles a macroblock row, which broke the throughput
       target, while a workload that left out the last macroblock hid it.
     - medium
     - The right-edge column is computed in lane 0 of the next macroblock row's left-edge block, which is otherwise
       idle, and flushed at picture end. The workload measures a whole macroblock row.
     - ``test=workload`` (``FIGURE block_cycles`` over a whole row)
   * - C1
     - Run 14 missed setup at the slow corner by 1.974 ns on 35 endpoints (TNS -25.95 ns), all on the writer's
       address stages, from ``u_writer.request_line_q[1]`` to ``u_writer.product_low_q[14]``. The 188 address
       registers spread over 1 mm, and the nets of the line times pitch product went round the north banks.
     - high
     - A change after the RTL freeze. The writer forms each address from a row base per slot that advances by one
       macroblock row, with three times each pitch held in a register, so no stage multiplies (*Bukoba-DRW
       specification*, section *Output stage*). The write requests at the port are unchanged.
     - every bench run, with ``test=pitches`` and the cases ``pitch_*`` for pitches up to 0xFFFC and addresses that
       wrap past 2^32, the coverage and mutant checks of sign-off, and ``make xcheck``. Its timing after the clock tree
       and routing is not measured yet.

   * - C2
     - Both modes' constraints left the transition limit at the kit's default of 2.507 ns. Run 22's ECO database had
       1,011 data pins over 1.0 ns at slow, the worst 2.441 ns on the enable of
       ``u_vfilt.u_read_gate.u_cell_core_2`` (``sg13g2_nor3_1`` driving 126 fF), a third of the ``clk`` period in one
       edge and past the kit's last but one table index.
     - medium
     - 1.0 ns on data pins and 0.22 ns on the clock network in both modes' constraints and the hand-off constraints
       (*Bukoba-DRW specification*, section *Transition limits*). Fanout trees start at ``sg13g2_buf_2``, and
       repair keeps a fifth of the limit in hand.
     - sign-off's ``sdc`` and ``electrical`` checks and ``make slew-report``, before and after in runs 23 and 25
       (no data pin over 1.0 ns in the release run of 1.1)
   * - C3
     - With the clock limit set, run 23 found 11 clock pins over 0.22 ns at slow (0.335 ns behind a balancing
       ``sg13g2_buf_2``, 0.257 ns at a clock gate driving a distant buffer). OpenSTA applies a clock's
       ``-clock_path`` limit only while the clock is ideal, so sign-off's electrical check did not see them.
     - medium
     - The clock step repairs both clock networks to 0.13 ns on placement parasitics before and after balancing.
       ``make clock-check`` holds every clock network pin to the constraints' clock limit.
     - ``make clock-check`` and ``clock-check-case`` (``CLOCK_MAX_SLEW``); run 25 read 0.171 ns at worst
   * - C4
     - The block had no spare cells, so any logic change after tape-out needed new base layers.
     - low
     - 336 spare cells in 28 clusters, tied low, fixed and ``dont_touch`` (*Bukoba-DRW specification*, section
       *Spare cells*), with a procedure for a metal-only change.
     - ``make spare-report`` and ``spare-report-case``, the scan chain check's spare rule (``scan-spare-case``),
       and sign-off's ``equiv``, ``gatesim``, ``lvs`` and ``drc`` checks on the layout with the spares (runs 23
       and 25)
   * - C5
     - The core's configuration copy (420 flops) held its value through a feedback multiplexer on the free clock and
       took 2.51 mW of release 1.2's 56.10 mW, while it changes once a picture. Gating it risks a load in a different
       cycle, data from the ``apb_pclk`` domain changing at the gated edge, flops that scan cannot shift, and a
       gated clock running while the core reset is asserted or released.
     - low
     - A clock gate on the copy's load enable (``request_q & ack_sync``, both ``clk`` registers), with its test
       enable on ``scan_en``, and the copy's asynchronous reset kept (*Bukoba-DRW specification*, section *Scan and
       clock gating*). The enable's latch is closed while the clock is high, the APB side holds the registers from
       the acknowledge's rise until after its fall, and in shift mode the gate is open in every cycle.
     - sign-off's ``bench``, ``mutants``, ``equiv``, ``crossings`` and ``slack`` checks, ``make scan-sim``, ``make
       xcheck`` and ``make power-table``, in the release run of 1.3
   * - C6
     - ``STATUS.REFUSED`` must count every refused access exactly once. The cases read were: a refused access and a
       clear back to back in either order, an access or a clear that waits while a configuration transfer holds
       the registers, the APB reset alone at 45 points across a refused access and during a transfer, the first
       access after the reset, a core reset alone, ``CTRL`` bit 1 reading 0, and the layout's gates against the RTL
       over all 32 input combinations. No failure was found in the flag's logic. Three risks were named: a flag set
       from ``pslverr_q`` alone would count a refused write that waits and then succeeds, if ``apb_pslverr`` could
       be high while ``apb_pready`` is low; a hold miss at fast on the flag's short input paths could lose a clear,
       and a metal-only change has no cell to mend it; the flag is on no scan chain, so the capture of
       ``apb_prdata[2]`` depends on a flop that the patterns do not load. The page gave no rule for the first and
       no note on writes to ``CTRL`` with bit 1 set.
     - medium
     - The RTL raises ``apb_pslverr`` only with ``apb_pready`` (``pslverr_next = pready_next & refused``), which the
       page now states together with the advice to commit with ``CTRL`` = 0x1 inside a checked sequence (section
       *Refused accesses (release 1.4)*). The flag's paths are timed at every corner and listed. The flop is named
       in ``scripts/scan_outside.txt`` as the one flop outside the chains, and the scan simulation follows it in
       capture. The bench's two-state reads, the order of back-to-back accesses and the reset sweep's limits are
       listed in *Bukoba-DRW verification*, section *Release 1.4 bench*.
     - ``test=config`` and ``test=apb_reset`` of the patched bench, sign-off's ``equiv``, ``slack`` and
       ``gatesim`` checks, ``make revision-paths`` and ``make scan-sim`` in run 34, and the release run of 1.4
   * - C7
     - After a core reset, ``COMMIT`` = 0 with ``CORE_READY`` = 1 had two meanings that need opposite actions. A
       transfer that the reset cut short counted as completed (``transfer_done = ack_q & ~request_sync``) and
       cleared ``COMMIT``, so software had to commit again, while a first beat offered during the reset took the
       standing commit before any read could return ``CORE_READY`` = 1, so a second commit went to the picture after
       it. Every later picture was then written one configuration behind.
     - high
     - ``COMMIT`` and ``LOADS`` are held at 0 while the ``CORE_READY`` synchronizer reads 0, so a core reset always
       cancels the pending commit and a cut-short transfer is never counted. Software commits the next picture once
       ``CORE_READY`` reads 1 (*Bukoba-DRW interface*, section *Resets*).
     - ``test=core_reset`` of the release 1.5 bench with the failing case, the transfer sweep and commits while
       ``CORE_READY`` reads 0, ``make eco-bench-reset-case``, sign-off's ``equiv``, ``gatesim`` and ``slack``
       checks on the release 1.5 revision
