# Bukoba-DRW

Bukoba-DRW is the reference writer of a low-cost HD set-top decoder. It takes each reconstructed 8x8 block of a
4:2:0 MPEG-2 picture, decimates it 2:1 in both directions with a separable 6-tap filter that matches the reference
model bit for bit, and writes the quarter-size result to the frame store as the decoder's only reference picture. It
is one flat block, `drw`, in IHP SG13G2 at 137.5 MHz, with eight 256x32 single-port SRAMs, four filter lanes in each
direction and about 33,000 placed cells.

![drw after routing: SRAMs, cells and Metal4 to TopMetal1, fill hidden](runs/drw_route.png)

**Release 1.4 is commit `f03fa38`.** It is the block's first metal-only revision of release 1.3: the register map
gains `STATUS.REFUSED`, a sticky flag of accesses that completed with `apb_pslverr` high, and `CTRL.CLEAR_REFUSED`,
which clears it (*Bukoba-DRW interface*, section *Refused accesses (release 1.4)*), so the driver can see refusals
that the SoC's APB bridge does not pass on. The change is made on five spare cells and one pin of an existing gate
of release 1.3's final database, only in the wires and vias. No cell is added, moved, removed or resized, and the
abstract is equal to release 1.3's, so the SoC keeps the block's place and routing and takes the new GDS, netlist,
parasitics, models and constraints. Release 1.3 (commit `6a12e10`) stays the frozen design, and `make` still
rebuilds its database exactly. Its release run, run 35, is a plain `make signoff` on a clean checkout of that commit. It rebuilt release 1.3's database with run 32's digests at every stage, the revision with its 19 rerouted nets, and both sets of views equal to the committed ones, and ended `SIGNOFF PASS` for `drw` (32 checks) and for `drw_eco` (33 checks), with the own scripts passing on both databases. `signoff run --release` passed for both configurations on the same build. The release note, *Bukoba-DRW release notes*, lists the views,
the figures and the known limits of each release.

| release | commit | release run | what changed |
|---|---|---|---|
| 1.4 | `f03fa38` | run 35 | metal-only revision: `STATUS.REFUSED` and `CTRL.CLEAR_REFUSED` on five spare cells, 19 nets routed again on Metal1 to Metal3, abstract unchanged |
| 1.3 | `6a12e10` | run 33 | clock tree sized for power and balanced by driver size, configuration copy behind a clock gate, power table |
| 1.2 | `f5dab54` | run 31 | no `sg13g2_buf_1` in the scan enable and reset trees, ECO repeaters and clock round, clock check on the slow SPEF |
| 1.1 | `a4dc851` | run 25 | transition limits of 1.0 ns (data) and 0.22 ns (clock network), spare cells, clock slew repair, mutant and scan capture checks |
| 1.0 | `bcfb516` | run 22 | first signed-off release |

| figure of release 1.4 | release 1.4 (run 34, run 35) | release 1.3 (run 33) |
|---|---|---|
| for the driver | `STATUS` bit 2 `REFUSED`, `CTRL` bit 1 `CLEAR_REFUSED`; every other bit, the transfer and the write port unchanged | |
| for the SoC | abstract equal to release 1.3's `views/drw.lef`; new GDS, netlist, SPEF, models and constraints; APB input setup arcs up to 0.36 ns longer at slow | |
| spares used | 5 of 336: `sg13g2_inv_2`, two `sg13g2_nor2_1`, `sg13g2_a21oi_1` and `sg13g2_sdfrbpq_1` of cluster 25, and one pin of an existing gate | none |
| nets routed again, cells changed | 19 (15 changed, 4 neighbours), no cell added, removed, moved or resized | |
| layers changed | new wires on Metal1 to Metal3, old wires removed on Metal1 to Metal4, Via4 and up unchanged | |
| setup WNS at slow, func and shift | +0.187 ns, +1.033 ns | +0.187 ns, +1.036 ns |
| hold WNS at fast, func and shift | +0.071 ns, +0.071 ns | +0.071 ns, +0.071 ns |
| worst path through a rerouted net | setup +2.019 ns at slow (shift), hold +0.217 ns at fast | |
| power at typical on the bench workload | 42.12 mW | 42.11 mW |

![the revision's 19 rerouted nets on Metal1 (violet), Metal2 (blue) and Metal3 (red), with the five used spares of cluster 25 (green) and the placed cells (grey), run 34](runs/drw_revision.png)

| figure | release 1.3 (run 33) | release 1.2 (run 31) | release 1.1 (run 25) |
|---|---|---|---|
| power at typical on the bench workload | 42.11 mW | 56.10 mW | 56.17 mW |
| clock network, sequential, combinational, SRAM | 9.48, 19.72, 8.92, 4.00 mW | 20.52, 22.40, 9.19, 4.00 mW | not split |
| `clk` clock buffers and gates | 2,490 buffers (42 `sg13g2_buf_16`, 523 `sg13g2_buf_8`, 768 `sg13g2_buf_4`, 321 `sg13g2_buf_2`, 836 `sg13g2_buf_1`), 160 gates | 2,005 (1,664 `sg13g2_buf_16`, 291 dummy loads), 150 gates | not counted |
| `clk` skew and insertion at slow | 0.367 ns and 2.150 ns | 0.590 ns and 2.116 ns | 0.569 ns and 2.105 ns |
| placed cells, without fill | 33,133; 32,685 without the 336 spares and their 112 tie cells | 33,726; 33,278 | 33,763; 33,315 |
| cell area, utilization | 642,962 um2, 58.37% | 703,432 um2, 61.77% | 696,898 um2, 61.40% |
| setup WNS at slow | +0.187 ns | +0.104 ns | +0.111 ns |
| hold WNS at fast | +0.071 ns | +0.070 ns | +0.043 ns |
| worst slew at slow, data and clock network | 0.867 ns and 0.191 ns | 0.889 ns and 0.187 ns | 0.980 ns and 0.177 ns |

## Targets and results

The RTL is frozen at commit `33457c1`, with two changes since. The writer forms each address from a row base per
slot that advances by one macroblock row, instead of multiplying the line by the pitch for every request (commit
`4e73b0f`). The reason was run 14's setup miss of 1.974 ns on the writer's address stages, whose 188 registers
spread over 1 mm and whose product nets went round the north banks. The write requests at the port are unchanged.
The core's configuration copy is clocked through its own clock gate (commit `2e45f32`), because release 1.2's power
table gave its 420 free-running flops 2.51 mW while they change once a picture. The specification's section *RTL
freeze* gives the details. Release 1.4 changes none of these files. Its RTL change is the patch `eco/refused.patch`,
which `make eco-source` applies to a copy.

The targets of release 1.4, the revision, are these. The table after it gives release 1.3's, which the revision keeps.

| target of release 1.4 | result |
|---|---|
| `SIGNOFF PASS` for `drw_eco` and for `drw` from one clean build | run 35: `SIGNOFF PASS drw: 32 passed` and `SIGNOFF PASS drw_eco: 33 passed`, and `--release` passed for both |
| equivalence with the patched RTL's synthesis, patched bench on the RTL and the revision's netlist | sign-off's `equiv` and `gatesim` pass (run 34, run 35); the new register tests are in `test=config` and `test=apb_reset` |
| mutants on the patched RTL not below release 1.3's | 28 of 30 and 18 of 20 by the main bench, the new logic's one mutant caught (run 34) |
| setup WNS at slow and hold WNS at fast at least +0.05 ns in both modes | setup +0.187 ns (func) and +1.033 ns (shift), hold +0.071 ns in both; every rerouted net's paths listed by `make revision-paths` (run 34) |
| cells added, removed, moved, resized 0; nets routed again recorded (aim below 40) | 0, 0, 0, 0; 19 nets (sign-off's `frozen` and `goals`) |
| transitions, capacitance, fanout, IR drop, DRC with the extra rules, LVS, antennas as in release 1.3 | no transition, capacitance or fanout miss (sign-off's `electrical`), worst clock network pin 0.191 ns (`make clock-check`), IR 0.092% VSS and 0.098% VDD, DRC with the extra rules clean (2567 s), LVS clean, no antenna violation (run 35) |
| abstract equal to release 1.3's, models and constraints committed and rebuilt equal | `views/drw.lef` equals `views/release_1_3/drw.lef`; `rebuilt` passes for both sets (run 35) |
| own scripts on the revision's database | all passed in run 35, each with its bad input: `scan-sim` with the one flop outside the chains, `xcheck` on the patched RTL, `clock-check`, `lef-check`, `port-timing`, `spare-report` with the list of used spares, `power-table` |
| CI applies the patch and runs the lock, design and bench checks of `drw_eco` | `make test` runs `make eco-function` and `make eco-bench-case` |

| target | specification | release 1.3 (run 33) | release 1.2 (run 31) |
|---|---|---|---|
| power of release 1.3 | at most 51.0 mW at typical on the bench workload, and the clock network at least 25% below release 1.2's | 42.11 mW; clock network 9.48 mW, 53.8% below (`make power-table`, from sign-off's own figures) | 56.10 mW; 20.52 mW |
| clock skew of release 1.3 | `clk` skew at most 0.50 ns and insertion at most 2.7 ns at slow, views' slow SPEF | 0.367 ns and 2.150 ns (`make clock-check`) | 0.590 ns and 2.116 ns |
| core clock at slow (1.08 V, 125 C) with 5% OCV | 7.2727 ns, 220 ps setup uncertainty; for release 1.3, WNS at least +0.05 ns in both modes | setup WNS +0.187 ns at slow, +1.912 ns at typical, +2.766 ns at fast | +0.104, +2.053, +2.744 ns |
| hold at slow, typical and fast | 50 ps uncertainty; for release 1.3, WNS at least +0.05 ns in both modes | hold WNS +0.071 ns at fast, +0.122 ns at typical, +0.162 ns at slow, in both modes | +0.070, +0.115, +0.181 ns |
| ECO round | record the routed database before it, aim at one round | before: setup +0.203 ns (TNS 0) at slow, hold -0.006 ns (TNS -0.006 ns) at fast; two rounds | three rounds (run 30) |
| APB clock and shift mode | 20 ns and 40 ns, 400 ps uncertainty | met; shift-mode setup +1.036 ns at slow | met; +0.745 ns |
| throughput | `block_cycles * lanes` at most 32 | 8.000 x 4 = 32.0 over a whole macroblock row; 16.0 x 2 = 32.0 at `LANES = 2` (`make bench-lanes2`, CI) | the same |
| outline | die area at most 1,827,430 um2, fixed at RTL freeze | 1655.64 x 1103.76 um die (1,827,429 um2); 58.37% utilization after routing | the same die; 61.77% |
| transitions at slow | 1.0 ns on data pins, 0.22 ns on the clock network (the constraints) | worst data pin 0.867 ns, 184 pins over 0.7 ns (`make slew-report`); worst clock network pin 0.191 ns with the slow SPEF (`make clock-check`); no `sg13g2_buf_1` in the scan enable tree | 0.889 ns, 200 over 0.7 ns; 0.187 ns |
| scan | balanced chains over both domains | 11 chains of 472 or 473 flops on `clk`, 1 of 472 on `apb_pclk`; shift and 896 captures pass on the final netlist, and every flop but one listed constant captures both 0 and 1 (`make scan-sim`) | the same |
| pins | input west, write port east, APB and scan north, `clk` at the south-west corner | held (`make lef-check`, `make floorplan-check` in CI) | the same |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | held (sign-off's routing check, `make lef-check`) | the same |
| clock insertion at slow | at most 2.7 ns from the corner pin, skew at most 0.6 ns | 2.150 ns and 0.367 ns with the slow SPEF of the views; trunk 0.757 ns and taps 0.457 ns within their budgets of 0.8 and 0.5 ns, leaves 1.149 ns over their planning budget of 1.0 ns (`make clock-check`) | 2.116 and 0.590 ns; trunk 0.755, taps 0.468, leaves 0.936 ns |
| clock pins and port registers | 150 ps at typical; port registers within 0.5 ns of the mean | worst clock pin 92.6 ps; `clk` port registers within 0.233 ns of the mean | 95.4 ps; 0.317 ns |
| routing | no overflow, no violation | no global-route overflow (26.99% of capacity); no router marker | 28.12% |
| capacitance, fanout | the kit's and the constraints' limits | no pin over | the same |
| DRC and LVS | the kit's decks, no waiver | DRC clean (862 KLayout rules and the extra rules), LVS clean | the same |
| antennas | the kit's rules | none | none |
| static IR drop | at most 3% per rail | 0.092% (VSS), 0.098% (VDD) | 0.102% (VSS), 0.111% (VDD) |
| planned size | about 32,000 placed cells | 32,685 cells without the spares, 33,133 with the 336 spare cells and their 112 tie cells (without fill); 642,962 um2 of cell area | 33,278 and 33,726 cells, 703,432 um2 |
| mutants | 26 of 30 drawn, 14 of 20 in control logic | 28 and 18 by the main bench, which binds at a release; 29 and 20 with the clock gate checks (survivor 26 of the gated RTL's draw) | 28 and 18; 29 and 20 (survivor 25 of the earlier draw) |
| hand-off views | committed views equal a fresh build | `rebuilt` passes on the abstract, both timing models and the four constraint files; port timing of the models within 3.1 ps of the flat block (`make port-timing`) | within 6.6 ps |

Closed: every target of release 1.4 above, every target of the table above, the power, clock network and skew targets
of release 1.3, and each finding of *Design review*, row C6 included. Open: nothing in `signoff/pending`, and no listed miss. The known limits, among them release 1.4's flag outside the scan chains and its 593 um copy of `apb_pwdata[1]`, the moved signal pins,
the balancing's 1,157 small delay and sized-down buffers in the clock tree and the second ECO round, are listed in
the release note and in *Bukoba-DRW verification*. The run records are in `runs/`, one for each run that decided
something (release 1.4: `runs/34_revision.rst` and `runs/35_release_1_4.rst`), and `runs/runs.csv` lists them.

Note that sign-off's electrical check does not see the clock network's 0.22 ns limit. OpenSTA applies a clock's
`-clock_path` limit only while the clock is ideal, so with the tree propagated every pin is held to the 1.0 ns data
limit. `make clock-check` stands in and holds every pin of both clock networks to the limit in the constraints.

## Use

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the IHP SG13G2 kit,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: the model's self test, the committed vectors against their generator, the bench, coverage and mutants through `signoff`, the flow through global placement with its gates, `signoff run --early`, the floorplan and scan check, the four-state check and the scan shift simulation, each check also on its bad input |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `route`, `final`, `eco`, `views` | the flow by stage; a stage reruns when the content of its inputs changes |
| `make eco-source`, `eco-synth`, `revision` | the release 1.4 revision: the patched RTL and bench in `build/eco/source`, its synthesis for the equivalence check, and the metal-only change on release 1.3's final database (`eco/refused.tcl`, `eco/refused_route.py`) |
| `make eco-bench`, `eco-bench-case` | the patched bench in Verilator outside sign-off, and its bad input |
| `make revision-paths` | the worst setup and hold path through each net that the revision routed again, at both corners in both modes, a report that judges nothing |
| `make signoff` | rebuilds the block from a clean build to GDS, the ECO round, the revision and both sets of views, and runs `signoff run` whole on `signoff/drw.toml` and `signoff/drw_eco.toml` with the own scripts on both databases; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars, which compare the figures with that file, so the two options go in separate runs |
| `make run-views VIEWS_SOURCE=FOLDER` | writes the hand-off views from the routed database in a results folder, without running the flow |
| `make scan-sim`, `xcheck`, `clock-check`, `lef-check`, `port-timing`, `spare-report` | the project's own sign-off scripts; each has a `-case` target that runs it on a bad input, and `spare-report-used-case` refuses a wrong list of the revision's used spares |
| `make slew-report` | the transition distribution at the slow corner and the scan enable's buffers, a report that judges nothing |
| `make power-table` | sign-off's power split by group (clock network, sequential, combinational, SRAM), by unit and over the clock tree's levels, with the clock gates' enable activity; it fails when its groups differ from sign-off's figures, and `power-table-case` runs it on a bad input |
| `make bench-lanes2` | the bench at `LANES = 2`, with its bad input in `bench-lanes2-case` |
| `make unit-image`, `route-image` | the placement coloured by unit (`runs/drw_units.png`) and the routed block without fill (`runs/drw_route.png`) |
| `python3 model/drw_model.py generate` | writes the vectors in `tests/cases` |

## Hand-off views

`views/` holds the small views of the hand-off set, which is release 1.4's: the abstract `drw.lef`, the timing models
`drw_slow.lib` and `drw_fast.lib`, and the stand-alone constraints `drw_func_slow.sdc`, `drw_func_fast.sdc`,
`drw_shift_slow.sdc` and `drw_shift_fast.sdc`. Run 34 wrote them from the revision's database
(`build/flow/results/ihp-sg13g2/drw/revision/6_final.odb`). `views/release_1_3/` holds the same views of release 1.3,
written by run 32 from its ECO database. Sign-off compares each set with the copy that `make signoff` writes, under
`build/views/` for `signoff/drw_eco.toml` and under `build/views_release_1_3/` for `signoff/drw.toml` (`[[rebuilt]]`),
so you commit them again whenever a final database changes.

The GDS, the netlist and the SPEF files are built, not committed. `make views` runs the flow through the revision and
writes every view of the hand-off set under `build/views/`. To write them from a database that you have already
built, run for example `make run-views VIEWS_SOURCE=build/flow/results/ihp-sg13g2/drw/revision`, which gives
`drw.gds`, `drw.v`, `drw_slow.spef`, `drw_fast.spef` and the small views above. `VIEWS=FOLDER` sends them elsewhere.
*Integrating Bukoba-DRW* describes each view and what release 1.4 changes in them.

## Documents

- `doc/spec.rst`: the specification, with the data flow, the filter arithmetic, the clocking, the transition limits and the spare cells, with what their procedure met in release 1.4.
- `doc/interface.rst`: ports, registers, resets and the write-port rule.
- `doc/floorplan.rst`: the outline, banks, pins, grid and clock plan, with their derivation.
- `doc/design_review.rst`: the review of the plan and what covers each finding.
- `doc/verification.rst`: the bench's runs, the own scripts and the surviving mutants.
- `doc/integration.rst`: what the SoC needs to place the block, and what it and the driver do with release 1.4.
- `doc/release.rst`: releases 1.4, 1.3, 1.2, 1.1 and 1.0, with their views, figures and known limits.
- `runs/`: one record for each run that decided something, and `runs/runs.csv`.
