# Bukoba-DRW

Bukoba-DRW is the reference writer of a low-cost HD set-top decoder. It takes each reconstructed 8x8 block of a
4:2:0 MPEG-2 picture, decimates it 2:1 in both directions with a separable 6-tap filter that matches the reference
model bit for bit, and writes the quarter-size result to the frame store as the decoder's only reference picture. It
is one flat block, `drw`, in IHP SG13G2 at 137.5 MHz, with eight 256x32 single-port SRAMs, four filter lanes in each
direction and about 33,000 placed cells.

![drw after routing: SRAMs, cells and Metal4 to TopMetal1, fill hidden](runs/drw_route.png)

**Release 1.0 is commit `bcfb516`.** Its release run, run 22, is a plain `make signoff` on a clean checkout of that
commit. It rebuilt the block from RTL to GDS with the ECO round and the views, which came out equal byte for byte to
the committed ones, ended `SIGNOFF PASS drw: 32 passed; not applicable: frozen, levels` with the figures compared
against `runs/signoff.csv`, and passed the project's own scripts: the scan simulation, the four-state reset check, the
clock check on the routed SPEF, the abstract check and the port timing of the models. The whole `signoff run
signoff/drw.toml --release` on the same build passed too. `runs/signoff.csv` was written with `--record` from run 21,
a clean-checkout build of `ed3b631`, and again from run 22's build, equal byte for byte; since then only documents and run records changed, and runs 20, 21 and 22 gave
the same figures. `signoff/pending` is empty. Every figure in the table below comes from run 22. The release note,
*Bukoba-DRW release 1.0*, lists the views, the figures and the known limits.

## Targets and results

The RTL is frozen at commit `33457c1`, with one change since: the writer forms each address from a row base per
slot that advances by one macroblock row, instead of multiplying the line by the pitch for every request (commit
`4e73b0f`). The reason was run 14's setup miss of 1.974 ns on the writer's address stages, whose 188 registers
spread over 1 mm and whose product nets went round the north banks. The write requests at the port are unchanged.
The specification's section *RTL freeze* gives the details.

| target | specification | result (run 22) |
|---|---|---|
| core clock at slow (1.08 V, 125 C) with 5% OCV | 7.2727 ns, 220 ps setup uncertainty | setup WNS +0.082 ns at slow, +1.728 ns at typical, +2.623 ns at fast |
| hold at slow, typical and fast | 50 ps uncertainty | hold WNS +0.066 ns at fast, +0.128 ns at typical, +0.168 ns at slow, in both modes |
| APB clock and shift mode | 20 ns and 40 ns, 400 ps uncertainty | met; shift-mode setup +0.701 ns at slow |
| throughput | `block_cycles * lanes` at most 32 | 8.000 x 4 = 32.0 over a whole macroblock row; 16.0 x 2 = 32.0 at `LANES = 2` (`make bench-lanes2`, CI) |
| outline | die area at most 1,827,430 um2, fixed at RTL freeze | 1655.64 x 1103.76 um die (1,827,429 um2); 60.76% utilization after routing |
| scan | balanced chains over both domains | 11 chains of 472 or 473 flops on `clk`, 1 of 472 on `apb_pclk`; shift and 64 captures pass on the final netlist (`make scan-sim`) |
| pins | input west, write port east, APB and scan north, `clk` at the south-west corner | held (`make lef-check`, `make floorplan-check` in CI) |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | held (sign-off's routing check, `make lef-check`) |
| clock insertion at slow | at most 2.7 ns from the corner pin, skew at most 0.6 ns | 2.035 ns and 0.411 ns on the ECO database's SPEF; trunk 0.737 ns, taps 0.450 ns, leaves 0.960 ns, each within its budget of 0.8, 0.5 and 1.0 ns (`make clock-check`) |
| clock pins and port registers | 150 ps at typical; port registers within 0.5 ns of the mean | worst clock pin 95.7 ps; `clk` port registers within 0.213 ns of the mean |
| routing | no overflow, no violation | no global-route overflow (27.04% of capacity); no router marker |
| slew, capacitance, fanout | the kit's and the constraints' limits | no pin over; worst capacitance 299.1 fF against 300 fF |
| DRC and LVS | the kit's decks, no waiver | DRC clean (862 KLayout rules), LVS clean |
| antennas | the kit's rules | none |
| static IR drop | at most 3% per rail | 0.105% (VSS), 0.102% (VDD) |
| power | on the bench workload | 55.04 mW at the typical corner, 7.2727 ns |
| planned size | about 32,000 placed cells | 33,093 cells without fill, 685,555 um2 of cell area |
| hand-off views | committed views equal a fresh build | `rebuilt` passes on the abstract, both timing models and the four constraint files; port timing of the models within 3.6 ps of the flat block (`make port-timing`) |

Closed: every target above, each finding of *Design review*, and the hand-off views with their checks. Open:
nothing in `signoff/pending`, and no listed miss. The known limits, among them the weaknesses found by reasoning and
the test gaps, are listed in the release note and in *Bukoba-DRW verification*. The run records are in `runs/`, one
for each run that decided something, and `runs/runs.csv` lists them.

## Use

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the IHP SG13G2 kit,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: the model's self test, the committed vectors against their generator, the bench, coverage and mutants through `signoff`, the flow through global placement with its gates, `signoff run --early`, the floorplan and scan check, the four-state check and the scan shift simulation, each check also on its bad input |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `route`, `final`, `eco`, `views` | the flow by stage; a stage reruns when the content of its inputs changes |
| `make signoff` | rebuilds the block from a clean build to GDS, the ECO round and the views, and runs `signoff run` whole with the own scripts; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars, which compare the figures with that file, so the two options go in separate runs |
| `make run-views VIEWS_SOURCE=FOLDER` | writes the hand-off views from the routed database in a results folder, without running the flow |
| `make scan-sim`, `xcheck`, `clock-check`, `lef-check`, `port-timing` | the project's own sign-off scripts; each has a `-case` target that runs it on a bad input |
| `make bench-lanes2` | the bench at `LANES = 2`, with its bad input in `bench-lanes2-case` |
| `make unit-image`, `route-image` | the placement coloured by unit (`runs/drw_units.png`) and the routed block without fill (`runs/drw_route.png`) |
| `python3 model/drw_model.py generate` | writes the vectors in `tests/cases` |

## Hand-off views

`views/` holds the small views: the abstract `drw.lef`, the timing models `drw_slow.lib` and `drw_fast.lib`, and the
stand-alone constraints `drw_func_slow.sdc`, `drw_func_fast.sdc`, `drw_shift_slow.sdc` and `drw_shift_fast.sdc`. They
were written from run 20's ECO database (`build/flow/results/ihp-sg13g2/drw/eco/6_final.odb`), and runs 21 and 22
rebuilt them equal. Sign-off compares each of them with the copy that
`make signoff` writes under `build/views/` (`[[rebuilt]]` in `signoff/drw.toml`), so you commit them again whenever
the final database changes.

The GDS, the netlist and the SPEF files are built, not committed. `make views` runs the flow through the ECO round and
writes every view under `build/views/`. To write them from a database that you have already built, run for example
`make run-views VIEWS_SOURCE=build/flow/results/ihp-sg13g2/drw/base`, which gives `drw.gds`, `drw.v`,
`drw_slow.spef`, `drw_fast.spef` and the small views above. `VIEWS=FOLDER` sends them elsewhere. *Integrating
Bukoba-DRW* describes each view.

## Documents

- `doc/spec.rst`: the specification, with the data flow, the filter arithmetic and the clocking.
- `doc/interface.rst`: ports, registers, resets and the write-port rule.
- `doc/floorplan.rst`: the outline, banks, pins, grid and clock plan, with their derivation.
- `doc/design_review.rst`: the review of the plan and what covers each finding.
- `doc/verification.rst`: the bench's runs, the own scripts and the surviving mutants.
- `doc/integration.rst`: what the SoC needs to place the block.
- `doc/release.rst`: release 1.0, with its views, figures and known limits.
- `runs/`: one record for each run that decided something, and `runs/runs.csv`.
