# Bukoba-DRW

Bukoba-DRW is the reference writer of a low-cost HD set-top decoder. It takes each reconstructed 8x8 block of a
4:2:0 MPEG-2 picture, decimates it 2:1 in both directions with a separable 6-tap filter that matches the reference
model bit for bit, and writes the quarter-size result to the frame store as the decoder's only reference picture. It
is one flat block, `drw`, in IHP SG13G2 at 137.5 MHz, with eight 256x32 single-port SRAMs, four filter lanes in each
direction and about 33,000 placed cells.

![drw after routing: SRAMs, cells and Metal4 to TopMetal1, fill hidden](runs/drw_route.png)

**Release 1.2 is commit `f5dab54`.** Its release run, run 31, is a plain `make signoff` on a clean checkout of that
commit. It rebuilt the block from RTL to GDS with the ECO round and the views, which came out equal byte for byte to
the committed ones, ended `SIGNOFF PASS` with the figures compared against `runs/signoff.csv`, and passed the
project's own scripts. The whole `signoff run signoff/drw.toml --release` on the same build passed too. Release 1.2
keeps the RTL, the outline, the pins and the constraints of release 1.1. Its flow builds the scan enable's and the
resets' fanout trees without `sg13g2_buf_1`, puts repeaters on long nets of failing paths in the ECO round, and
repairs the clock network there on the routed wires; the clock check now reads the slow corner's SPEF. The release
note, *Bukoba-DRW release notes*, lists the views, the figures and the known limits of each release.

| release | commit | release run | what changed |
|---|---|---|---|
| 1.2 | `f5dab54` | run 31 | no `sg13g2_buf_1` in the scan enable and reset trees, ECO repeaters and clock round, clock check on the slow SPEF |
| 1.1 | `a4dc851` | run 25 | transition limits of 1.0 ns (data) and 0.22 ns (clock network), spare cells, clock slew repair, mutant and scan capture checks |
| 1.0 | `bcfb516` | run 22 | first signed-off release |

| figure | release 1.2 (run 31) | release 1.1 (run 25) | release 1.0 (run 22) |
|---|---|---|---|
| placed cells, without fill | 33,726; 33,278 without the 336 spares and their 112 tie cells | 33,763; 33,315 without them | 33,093 (no spares) |
| cell area, utilization | 703,432 um2, 61.77% | 696,898 um2, 61.40% | 685,555 um2, 60.76% |
| power at typical | 56.10 mW | 56.17 mW | 55.04 mW |
| setup WNS at slow | +0.104 ns | +0.111 ns | +0.082 ns |
| hold WNS at fast | +0.070 ns | +0.043 ns | +0.066 ns |
| worst slew at slow, data and clock network | 0.889 ns and 0.187 ns | 0.980 ns and 0.177 ns | 2.441 ns and 0.228 ns |

## Targets and results

The RTL is frozen at commit `33457c1`, with one change since: the writer forms each address from a row base per
slot that advances by one macroblock row, instead of multiplying the line by the pitch for every request (commit
`4e73b0f`). The reason was run 14's setup miss of 1.974 ns on the writer's address stages, whose 188 registers
spread over 1 mm and whose product nets went round the north banks. The write requests at the port are unchanged.
The specification's section *RTL freeze* gives the details.

| target | specification | release 1.2 (run 31) | release 1.1 (run 25) |
|---|---|---|---|
| core clock at slow (1.08 V, 125 C) with 5% OCV | 7.2727 ns, 220 ps setup uncertainty | setup WNS +0.104 ns at slow, +2.053 ns at typical, +2.744 ns at fast | +0.111, +1.923, +2.750 ns |
| hold at slow, typical and fast | 50 ps uncertainty | hold WNS +0.070 ns at fast, +0.115 ns at typical, +0.181 ns at slow, in both modes | +0.043, +0.109, +0.118 ns |
| APB clock and shift mode | 20 ns and 40 ns, 400 ps uncertainty | met; shift-mode setup +0.745 ns at slow | met; +0.864 ns |
| throughput | `block_cycles * lanes` at most 32 | 8.000 x 4 = 32.0 over a whole macroblock row; 16.0 x 2 = 32.0 at `LANES = 2` (`make bench-lanes2`, CI) | the same |
| outline | die area at most 1,827,430 um2, fixed at RTL freeze | 1655.64 x 1103.76 um die (1,827,429 um2); 61.77% utilization after routing | the same die; 61.40% |
| transitions at slow | 1.0 ns on data pins, 0.22 ns on the clock network (the constraints) | worst data pin 0.889 ns, 200 pins over 0.7 ns (`make slew-report`); worst clock network pin 0.187 ns with the slow SPEF (`make clock-check`); no `sg13g2_buf_1` in the scan enable or reset trees | 0.980 ns, 628 over 0.7 ns; 0.177 ns (run 24); 903 `sg13g2_buf_1` in the scan enable tree |
| scan | balanced chains over both domains | 11 chains of 472 or 473 flops on `clk`, 1 of 472 on `apb_pclk`; shift and 896 captures pass on the final netlist, and every flop but one listed constant captures both 0 and 1 (`make scan-sim`) | the same |
| pins | input west, write port east, APB and scan north, `clk` at the south-west corner | held (`make lef-check`, `make floorplan-check` in CI) | the same |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | held (sign-off's routing check, `make lef-check`) | the same |
| clock insertion at slow | at most 2.7 ns from the corner pin, skew at most 0.6 ns | 2.116 ns and 0.590 ns with the slow SPEF of the views; trunk 0.755 ns, taps 0.468 ns, leaves 0.936 ns, each within its budget of 0.8, 0.5 and 1.0 ns (`make clock-check`) | 2.105 and 0.569 ns with the same SPEF (run 24); 2.049 and 0.549 ns on the nominal SPEF |
| clock pins and port registers | 150 ps at typical; port registers within 0.5 ns of the mean | worst clock pin 95.4 ps; `clk` port registers within 0.317 ns of the mean | 102.3 ps; 0.310 ns |
| routing | no overflow, no violation | no global-route overflow (28.12% of capacity); no router marker | 27.21% |
| capacitance, fanout | the kit's and the constraints' limits | no pin over | the same |
| DRC and LVS | the kit's decks, no waiver | DRC clean (862 KLayout rules and the extra rules), LVS clean | DRC clean (862 KLayout rules), LVS clean |
| antennas | the kit's rules | none | none |
| static IR drop | at most 3% per rail | 0.102% (VSS), 0.111% (VDD) | 0.106% (VSS), 0.096% (VDD) |
| power | on the bench workload | 56.10 mW at the typical corner, 7.2727 ns | 56.17 mW |
| planned size | about 32,000 placed cells | 33,278 cells without the spares, 33,726 with the 336 spare cells and their 112 tie cells (without fill); 703,432 um2 of cell area | 33,315 and 33,763 cells, 696,898 um2 |
| mutants | 26 of 30 drawn, 14 of 20 in control logic | 28 and 18 by the main bench, which binds at a release; 29 and 20 with the clock gate checks (survivor 25); RTL unchanged | the same |
| hand-off views | committed views equal a fresh build | `rebuilt` passes on the abstract, both timing models and the four constraint files; port timing of the models within 6.6 ps of the flat block (`make port-timing`) | within 3.9 ps |

Closed: every target above and each finding of *Design review*. Open: nothing in `signoff/pending`, and no listed
miss. The known limits, among them the weaknesses found by reasoning and the test gaps, are listed in the release
note and in *Bukoba-DRW verification*. The run records are in `runs/`, one for each run that decided something, and
`runs/runs.csv` lists them.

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
| `make signoff` | rebuilds the block from a clean build to GDS, the ECO round and the views, and runs `signoff run` whole with the own scripts; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars, which compare the figures with that file, so the two options go in separate runs |
| `make run-views VIEWS_SOURCE=FOLDER` | writes the hand-off views from the routed database in a results folder, without running the flow |
| `make scan-sim`, `xcheck`, `clock-check`, `lef-check`, `port-timing`, `spare-report` | the project's own sign-off scripts; each has a `-case` target that runs it on a bad input |
| `make slew-report` | the transition distribution at the slow corner and the scan enable's buffers, a report that judges nothing |
| `make power-table` | sign-off's power split by group (clock network, sequential, combinational, SRAM), by unit and over the clock tree's levels, with the clock gates' enable activity; it fails when its groups differ from sign-off's figures, and `power-table-case` runs it on a bad input |
| `make bench-lanes2` | the bench at `LANES = 2`, with its bad input in `bench-lanes2-case` |
| `make unit-image`, `route-image` | the placement coloured by unit (`runs/drw_units.png`) and the routed block without fill (`runs/drw_route.png`) |
| `python3 model/drw_model.py generate` | writes the vectors in `tests/cases` |

## Hand-off views

`views/` holds the small views: the abstract `drw.lef`, the timing models `drw_slow.lib` and `drw_fast.lib`, and the
stand-alone constraints `drw_func_slow.sdc`, `drw_func_fast.sdc`, `drw_shift_slow.sdc` and `drw_shift_fast.sdc`. They
were written from run 30's ECO database (`build/flow/results/ihp-sg13g2/drw/eco/6_final.odb`), and run 31, the release
run of 1.2, rebuilt them equal. Sign-off compares each of them with the copy that
`make signoff` writes under `build/views/` (`[[rebuilt]]` in `signoff/drw.toml`), so you commit them again whenever
the final database changes.

The GDS, the netlist and the SPEF files are built, not committed. `make views` runs the flow through the ECO round and
writes every view under `build/views/`. To write them from a database that you have already built, run for example
`make run-views VIEWS_SOURCE=build/flow/results/ihp-sg13g2/drw/base`, which gives `drw.gds`, `drw.v`,
`drw_slow.spef`, `drw_fast.spef` and the small views above. `VIEWS=FOLDER` sends them elsewhere. *Integrating
Bukoba-DRW* describes each view.

## Documents

- `doc/spec.rst`: the specification, with the data flow, the filter arithmetic, the clocking, the transition limits and the spare cells.
- `doc/interface.rst`: ports, registers, resets and the write-port rule.
- `doc/floorplan.rst`: the outline, banks, pins, grid and clock plan, with their derivation.
- `doc/design_review.rst`: the review of the plan and what covers each finding.
- `doc/verification.rst`: the bench's runs, the own scripts and the surviving mutants.
- `doc/integration.rst`: what the SoC needs to place the block.
- `doc/release.rst`: releases 1.2, 1.1 and 1.0, with their views, figures and known limits.
- `runs/`: one record for each run that decided something, and `runs/runs.csv`.
