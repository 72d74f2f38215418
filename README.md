# Bukoba-DRW

Bukoba-DRW is the reference writer of a low-cost HD set-top decoder. It takes each reconstructed 8x8 block of a
4:2:0 MPEG-2 picture, decimates it 2:1 in both directions with a separable 6-tap filter that matches the reference
model bit for bit, and writes the quarter-size result to the frame store as the decoder's only reference picture. It
is one flat block, `drw`, in IHP SG13G2 at 137.5 MHz, with eight 256x32 single-port SRAMs, four filter lanes in each
direction and about 35,000 placed cells.

![drw after routing](runs/drw_route.png)

The block is **not signed off**. Closed: the full RTL, with the writer's address pipeline reworked after run 14, its
bench (including pitches up to 0xFFFC), coverage and mutants; the floorplan with the channels between the banks
holding only the banks' own registers; scan with capture simulation; setup at every corner in both modes; the clock
insertion and skew caps and the clock-pin slew limit; routing with no overflow and no router or DRC marker; an ECO
round that routes only what it changed and keeps the router's patches; LVS; the hand-off views, whose abstract and
timing models pass their own checks. Open, each in `signoff/pending`: hold at fast on one scan input path
(-0.027 ns) and one pin over the capacitance limit (315.7 fF against 300 fF), both on run 18's ECO database. No
clean-checkout `make signoff` has run since run 16; the figures below name their run.

## Targets and results

The RTL is frozen at commit `33457c1`, with one change since: the writer forms each address from a row base per
slot that advances by one macroblock row, instead of multiplying the line by the pitch for every request (commit
`4e73b0f`). The reason was run 14's setup miss of 1.974 ns on the writer's address stages, whose 188 registers
spread over 1 mm and whose product nets went round the north banks. The write requests at the port are unchanged.
The specification's section *RTL freeze* gives the details.

Run 16 is `make signoff` on a clean checkout of commit `890a62e`, finished by hand at `b5780af`. Runs 17 and 18
are working builds of commits `b58d304` and `9462631` through the ECO round. Run 17 was judged by the whole
`signoff run` on its ECO database; run 18, whose database the committed views come from, by the groups slack,
clocks, electrical and routing and by the own scripts (`runs/18_gate_moves_and_eco_at_signoff_corners.rst`).

| target | specification | result | from |
|---|---|---|---|
| core clock at slow (1.08 V, 125 C) with 5% OCV | 7.2727 ns, 220 ps setup uncertainty | WNS +0.027 ns at slow (run 18); run 17 -0.019 ns, run 16 -1.010 ns | run 18 |
| hold at slow, typical and fast | 50 ps uncertainty | -0.027 ns at fast on `scan_in[1]` to a writer register's scan input, in both modes (open); run 17 +0.008 ns | run 18 |
| APB clock and shift mode | 20 ns and 40 ns, 400 ps uncertainty | met; shift-mode setup +0.696 ns at slow | run 17 |
| throughput | `block_cycles * lanes` at most 32 | 8.000 x 4 = 32.0 over a whole macroblock row; 16.0 x 2 = 32.0 at `LANES = 2` | bench `test=workload`, `make bench-lanes2` |
| outline | die area at most 1,827,430 um2, fixed at RTL freeze | 1655.64 x 1103.76 um die (1,827,430 um2), 53.26% at the floorplan with the reworked writer | run 04, `make floorplan-check` |
| scan | balanced chains over both domains | 11 chains of 472 or 473 flops on `clk`, 1 of 472 on `apb_pclk`; shift and 64 captures pass on the final netlist | `make floorplan-check`, `make scan-sim` (run 17) |
| pins | input west, write port east, APB and scan north, `clk` at the south-west corner | held by `make floorplan-check` and `make lef-check` | CI, run 16 |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | held by `make floorplan-check`, `make lef-check` and sign-off's routing check | CI, run 16 |
| clock insertion at slow | at most 2.7 ns from the corner pin, skew at most 0.6 ns | 2.060 ns and 0.432 ns with the ECO database's SPEF; trunk 0.739 ns, taps 0.453 ns, leaves 0.953 ns, each within its budget; output port registers within -0.179/+0.114 ns of the mean | run 18, `make clock-check` |
| clock pins and port registers | 150 ps at typical; port registers within 0.5 ns of the mean | met (run 17 had 2 pins at 392.8 ps, from a clock gate left 420 um from its register) | run 18 |
| routing | no overflow, no violation | no overflow (27.05% of capacity); the router's checker finds no marker on the ECO database | run 18 |
| slew, capacitance, fanout | the kit's and the constraints' limits | one pin over: `_39733_/Y` 315.7 fF against 300 fF at slow (open) | run 18 |
| DRC and LVS | the kit's decks, no waiver | DRC and LVS clean on the ECO database | run 17 (not rerun on run 18) |
| antennas | the kit's rules | none after the ECO round's antenna rounds | run 18 |
| static IR drop | at most 3% per rail | 0.10% | run 17 |
| power | on the bench workload | 54.91 mW at 7.2727 ns | run 17 |
| planned size | about 32,000 placed cells | 32,885 cells (without fill), 682,572 um2 of cell area | run 17 |

## Use

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the IHP SG13G2 kit,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: the model's self test, the committed vectors against their generator, the bench, coverage and mutants through `signoff`, the flow through global placement with its gates, `signoff run --early`, the floorplan and scan check, the four-state check and the scan shift simulation, each check also on its bad input |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `route`, `final`, `eco`, `views` | the flow by stage; a stage reruns when the content of its inputs changes |
| `make signoff` | rebuilds the block from a clean build to GDS, the ECO round and the views, and runs `signoff run` whole with the own scripts; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make run-views VIEWS_SOURCE=FOLDER` | writes the hand-off views from the routed database in a results folder, without running the flow |
| `make scan-sim`, `xcheck`, `clock-check`, `lef-check`, `port-timing` | the project's own sign-off scripts; each has a `-case` target that runs it on a bad input |
| `make bench-lanes2` | the bench at `LANES = 2`, with its bad input in `bench-lanes2-case` |
| `make unit-image`, `route-image` | the placement coloured by unit (`runs/drw_units.png`) and the routed block without fill (`runs/drw_route.png`) |
| `python3 model/drw_model.py generate` | writes the vectors in `tests/cases` |

## Hand-off views

`views/` holds the small views: the abstract `drw.lef`, the timing models `drw_slow.lib` and `drw_fast.lib`, and the
stand-alone constraints `drw_func_slow.sdc`, `drw_func_fast.sdc`, `drw_shift_slow.sdc` and `drw_shift_fast.sdc`. They
were written from run 18's ECO database (`build/flow/results/ihp-sg13g2/drw/eco/6_final.odb`). Sign-off compares each of them with the copy that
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
- `runs/`: one record for each run that decided something, and `runs/runs.csv`.
