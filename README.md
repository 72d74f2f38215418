# Bukoba-DRW

Bukoba-DRW is the reference writer of a low-cost HD set-top decoder. It takes each reconstructed 8x8 block of a
4:2:0 MPEG-2 picture, decimates it 2:1 in both directions with a separable 6-tap filter that matches the reference
model bit for bit, and writes the quarter-size result to the frame store as the decoder's only reference picture. It
is one flat block, `drw`, in IHP SG13G2 at 137.5 MHz, with eight 256x32 single-port SRAMs, four filter lanes in each
direction and about 33,000 placed cells.

![drw after routing: SRAMs, cells and Metal4 to TopMetal1, fill hidden](runs/drw_route.png)

**Release 1.5 is commit `993fd05`.** It is the block's second metal-only revision, made on release 1.4's
database, and it mends two faults of release 1.4. After a core reset `COMMIT` and `LOADS` are now held at 0 until
`CORE_READY` reads 1, so a commit still pending at the reset, or written during it, is never used and every picture
after it waits for a new commit (*Bukoba-DRW interface*, section *Resets*). Release 1.4's rule could commit twice and leave every later
picture one configuration behind. The abstract now obstructs TopMetal1 over the block except the supply stripes, so
no SoC wire can run over the block's Metal5 routes. The change uses four more spare cells of cluster 25 and moves nine
pins of existing gates. No cell is added, moved, removed or resized, and the pins are unchanged. Release 1.3
(commit `6a12e10`) stays the frozen design, and `make` still rebuilds its database and release 1.4's revision
exactly. Release 1.4's revision scripts all still run in the build, since release 1.5 is made on that revision's
database, so none of them is retired. The release run of 1.5, run 37, is a plain `make signoff` on a clean checkout of
that commit. It rebuilt release 1.3's database with run 32's digests at every stage, both revisions with run 36's,
and both sets of views equal to the committed ones, and ended `SIGNOFF PASS` for `drw` (32 checks) and for `drw_eco`
(33 checks), with the own scripts passing on both databases. `signoff run --release` passed for both configurations on
the same build.
The release note, *Bukoba-DRW release notes*, lists the views, the figures and the known limits of each release.

| release | commit | release run | what changed |
|---|---|---|---|
| 1.5 | `993fd05` | run 37 | second metal-only revision: `COMMIT` and `LOADS` held at 0 while `CORE_READY` reads 0, on four more spares; TopMetal1 obstructed in the abstract |
| 1.4 | `f03fa38` | run 35 | metal-only revision: `STATUS.REFUSED` and `CTRL.CLEAR_REFUSED` on five spare cells, 19 nets routed again on Metal1 to Metal3, abstract unchanged |
| 1.3 | `6a12e10` | run 33 | clock tree sized for power and balanced by driver size, configuration copy behind a clock gate, power table |
| 1.2 | `f5dab54` | run 31 | no `sg13g2_buf_1` in the scan enable and reset trees, ECO repeaters and clock round, clock check on the slow SPEF |
| 1.1 | `a4dc851` | run 25 | transition limits of 1.0 ns (data) and 0.22 ns (clock network), spare cells, clock slew repair, mutant and scan capture checks |
| 1.0 | `bcfb516` | run 22 | first signed-off release |

| figure of release 1.5 | release 1.5 (run 36, run 37) | release 1.4 (run 35) |
|---|---|---|
| for the driver | after a core reset, wait until `CORE_READY` reads 1 and commit the picture that the decoder offers next (`CTRL.COMMIT` = 1 alone if it is the one last programmed), without reading `COMMIT`; after the APB reset, commit only once `CORE_READY` reads 1; `LOADS` restarts at 0 after either reset | after a core reset, read `COMMIT` once `CORE_READY` reads 1 and commit again if it is 0 |
| for the SoC | hold `rst_n` low for at least four `clk` cycles plus four `apb_pclk` cycles (109 ns at the rated clocks); take the new `views/drw.lef`, whose pins are unchanged, and keep every SoC wire off TopMetal1 over the block; new GDS, netlist, SPEF, models and constraints | abstract with TopMetal1 open between the stripes |
| spares used | 9 of 336 (release 1.4's five, and `sg13g2_inv_2`, two `sg13g2_nand2_1` and `sg13g2_buf_2` of cluster 25), and ten pins of existing gates | 5 and one pin |
| nets routed again against release 1.3, cells changed | 36 (19 of each revision, two tie nets in both), no cell added, removed, moved or resized | 19 |
| layers changed | new wires on Metal1 to Metal3, old wires removed on Metal1 to Metal5 (one Via4 of `core_ready_sync`), TopVia1 and up unchanged | Metal1 to Metal4 |
| setup WNS at slow, func and shift | +0.187 ns, +1.022 ns | +0.187 ns, +1.033 ns |
| hold WNS at fast, func and shift | +0.071 ns, +0.071 ns | +0.071 ns, +0.071 ns |
| worst path through a net of either revision | setup +0.929 ns at slow in shift mode (`net7198`), +4.754 ns in func mode; hold +0.218 ns at fast (`make revision-paths`, run 36) | setup +2.019 ns (shift), hold +0.217 ns |
| power at typical on the bench workload | 42.12 mW | 42.12 mW |
| TopMetal1 open over the block in the abstract | 159,295 um2 (8.72% of the outline), all within 1.64 um of the stripes (`make lef-check`) | 1,720,585 um2 (94.15%) |

![the release 1.5 revision's 19 rerouted nets on Metal1 (violet), Metal2 (blue) and Metal3 (red), with its four used spares of cluster 25 (green) and the placed cells (grey), run 36](runs/drw_revision_1_5.png)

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
freeze* gives the details. Releases 1.4 and 1.5 change none of these files. Their RTL changes are the patches
`eco/refused.patch` and `eco/core_reset.patch`, which `make eco-source` applies to a copy in that order.

The targets of release 1.5, the revision, are these. The table after it gives release 1.3's, which the revisions
keep.

| target of release 1.5 | result |
|---|---|
| `SIGNOFF PASS` for `drw_eco` and for `drw` from one clean build | run 37: `SIGNOFF PASS drw: 32 passed` and `SIGNOFF PASS drw_eco: 33 passed`, DRC with the extra rules clean (2473 s), and `--release` passed for both |
| each picture written with its own values after a core reset, the failing case and the recovery in the project's own bench, failing on release 1.4 | `test=core_reset` starts with the failing case (16 and 6 `apb_pclk` cycles), a transfer sweep and commits while `CORE_READY` reads 0; it fails on release 1.4's RTL, and `make eco-bench-reset-case` keeps that bad input in CI |
| equivalence with the patched RTL's synthesis, patched bench on the RTL and the revision's netlist | sign-off's `equiv` and `gatesim` pass (run 36, run 37) |
| mutants on the patched RTL not below release 1.3's | 28 of 30 and 18 of 20 by the main bench (run 36); no mutant of the draw falls on the new line, and `make eco-bench-reset-case` stands in for it |
| abstract obstructs TopMetal1 except around the supply stripes, and `make lef-check` fails on one that leaves it open | 45 rectangles 1.64 um (TM1.b) clear of the 44 stripes, 8.72% of the outline open; both earlier abstracts fail the new item, and `lef-check-case` keeps a bad input (run 36) |
| setup WNS at slow and hold WNS at fast at least +0.05 ns in both modes | setup +0.187 ns (func) and +1.022 ns (shift), hold +0.071 ns in both; every rerouted net's paths listed by `make revision-paths` (run 36) |
| cells added, removed, moved, resized 0; nets routed again recorded (aim below 40) | 0, 0, 0, 0; 36 nets (sign-off's `frozen` and `goals`) |
| transitions, capacitance, fanout, IR drop, DRC with the extra rules, LVS, antennas as in release 1.3 | no transition, capacitance or fanout miss (sign-off's `electrical`), worst clock network pin 0.191 ns (`make clock-check`), IR 0.092% VSS and 0.098% VDD, DRC with the extra rules clean, LVS clean, no antenna violation (run 36, run 37) |
| models and constraints committed and rebuilt equal | `rebuilt` passes for both sets (run 36, run 37); the abstract of both sets is the new one |
| own scripts on the revision's database | all passed in run 36, each with its bad input: `scan-sim` after one new bias rule, `xcheck` on the patched RTL, `clock-check`, `lef-check`, `port-timing` (within 2.8 ps), `spare-report` with the used spares of both revisions |
| CI applies the patches and runs the lock, design and bench checks of `drw_eco` | `make test` runs `make eco-function`, `make eco-bench-case` and `make eco-bench-reset-case` |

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

Closed: every target of release 1.5 above, every target of the table above, the power, clock network and skew
targets of release 1.3, and each finding of *Design review*, rows C6 and C7 included. Open: nothing in
`signoff/pending`, and no listed miss. The known limits are listed in the release note and in *Bukoba-DRW
verification*. Among them are release 1.5's two more changed masks (Via4 and Metal5, for one via of
`core_ready_sync`), the bench's limits on the core reset cases, release 1.4's flag outside the scan chains and its
593 um copy of `apb_pwdata[1]`, the moved signal pins, the balancing's 1,157 small delay and sized-down buffers in the
clock tree and the second ECO round. The run records are in `runs/`, one for each run that decided something (release
1.5: `runs/36_revision_1_5.rst` and `runs/37_release_1_5.rst`), and `runs/runs.csv` lists them.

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
| `make eco-source`, `eco-synth`, `revision`, `revision-1-5` | the revisions: the RTL and bench with both patches in `build/eco/source`, their synthesis for the equivalence check, release 1.4's metal-only change on release 1.3's final database (`eco/refused.tcl`, `eco/refused_route.py`) and release 1.5's on that (`eco/core_reset.tcl`) |
| `make eco-bench`, `eco-bench-case`, `eco-bench-reset-case` | the patched bench in Verilator outside sign-off, and its two bad inputs |
| `make revision-paths` | the worst setup and hold path through each net that either revision routed again, at both corners in both modes, a report that judges nothing |
| `make signoff` | rebuilds the block from a clean build to GDS, the ECO round, both revisions and both sets of views, and runs `signoff run` whole on `signoff/drw.toml` and `signoff/drw_eco.toml` with the own scripts on both databases; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars, which compare the figures with that file, so the two options go in separate runs |
| `make run-views VIEWS_SOURCE=FOLDER` | writes the hand-off views from the routed database in a results folder, without running the flow |
| `make scan-sim`, `xcheck`, `clock-check`, `lef-check`, `port-timing`, `spare-report` | the project's own sign-off scripts; each has a `-case` target that runs it on a bad input, and `spare-report-used-case` refuses a wrong list of the revision's used spares |
| `make slew-report` | the transition distribution at the slow corner and the scan enable's buffers, a report that judges nothing |
| `make power-table` | sign-off's power split by group (clock network, sequential, combinational, SRAM), by unit and over the clock tree's levels, with the clock gates' enable activity; it fails when its groups differ from sign-off's figures, and `power-table-case` runs it on a bad input |
| `make bench-lanes2` | the bench at `LANES = 2`, with its bad input in `bench-lanes2-case` |
| `make unit-image`, `route-image`, `revision-image` | the placement coloured by unit (`runs/drw_units.png`), the routed block without fill (`runs/drw_route.png`) and release 1.5's rerouted nets (`runs/drw_revision_1_5.png`) |
| `python3 model/drw_model.py generate` | writes the vectors in `tests/cases` |

## Hand-off views

`views/` holds the small views of the hand-off set, which is release 1.5's: the abstract `drw.lef`, the timing models
`drw_slow.lib` and `drw_fast.lib`, and the stand-alone constraints `drw_func_slow.sdc`, `drw_func_fast.sdc`,
`drw_shift_slow.sdc` and `drw_shift_fast.sdc`. Run 36 wrote them from the release 1.5 revision's database
(`build/flow/results/ihp-sg13g2/drw/revision_1_5/6_final.odb`). `views/release_1_3/` holds the same views of
release 1.3's database, written by run 32 except the abstract, which run 36 wrote with the TopMetal1 obstruction.
Sign-off compares each set with the copy that `make signoff` writes, under `build/views/` for `signoff/drw_eco.toml`
and under `build/views_release_1_3/` for `signoff/drw.toml` (`[[rebuilt]]`), so you commit them again whenever a
final database changes.

The GDS, the netlist and the SPEF files are built, not committed. `make views` runs the flow through both revisions
and writes every view of the hand-off set under `build/views/`. To write them from a database that you have already
built, run for example `make run-views VIEWS_SOURCE=$PWD/build/flow/results/ihp-sg13g2/drw/revision_1_5` (an
absolute path), which gives `drw.gds`, `drw.v`, `drw_slow.spef`, `drw_fast.spef` and the small views above.
`VIEWS=FOLDER` sends them elsewhere. *Integrating Bukoba-DRW* describes each view and what releases 1.4 and 1.5 change
in them.

## Documents

- `doc/spec.rst`: the specification, with the data flow, the filter arithmetic, the clocking, the transition limits and the spare cells, with what their procedure met in releases 1.4 and 1.5.
- `doc/interface.rst`: ports, registers, resets and the write-port rule.
- `doc/floorplan.rst`: the outline, banks, pins, grid and clock plan, with their derivation.
- `doc/design_review.rst`: the review of the plan and what covers each finding.
- `doc/verification.rst`: the bench's runs, the own scripts and the surviving mutants.
- `doc/integration.rst`: what the SoC needs to place the block, and what it and the driver do with releases 1.4 and 1.5.
- `doc/release.rst`: releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0, with their views, figures and known limits.
- `runs/`: one record for each run that decided something, and `runs/runs.csv`.
