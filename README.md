# Bukoba-DRW

Bukoba-DRW is the reference writer of a low-cost HD set-top decoder. It takes each reconstructed 8x8 block of a
4:2:0 MPEG-2 picture, decimates it 2:1 in both directions with a separable 6-tap filter that matches the reference
model bit for bit, and writes the quarter-size result to the frame store as the decoder's only reference picture. It
is one flat block, `drw`, in IHP SG13G2 at 137.5 MHz, with eight 256x32 single-port SRAMs, four filter lanes in each
direction and about 35,000 placed cells.

![drw after routing](runs/drw_route.png)

The block is **not signed off**. Closed: the full RTL with its bench, coverage and mutants, the floorplan, scan and
placement, the clock trunk, routing with no overflow, router violation or antenna violation, a GDS that passes DRC and
LVS, the hand-off views with an abstract that passes its own check, and a whole `signoff run` in both modes from a
clean checkout. Open: setup on the writer's address stages, the clock insertion and skew caps, the clock-pin slew
limit, an ECO round that routes cleanly, and four ports where the timing models stand more than 10 ps from the flat
block. Every open item is listed in `signoff/pending` or below.

## Targets and results

The RTL is frozen at commit `33457c1`. One change has been made since. The writer now forms each address from a row
base per slot that advances by one macroblock row, instead of multiplying the line by the pitch for every request.
The reason is run 14's setup miss of 1.974 ns on the writer's address stages, whose 188 registers spread over 1 mm and
whose product nets went round the north banks. The write requests at the port are unchanged, and the specification's
section *RTL freeze* gives the details. The change has been through the bench, coverage, mutants, synthesis and
global placement, but not yet through the clock tree or routing, so the rows below still describe the frozen RTL.

The figures of run 14 come from `make signoff` on a clean checkout of commit `8c85fba`, whose ECO script was brought
to `f3553c8` before the ECO stage began. Its ECO round failed, so the routed database before it was judged and handed
off.

| target | specification | result | from |
|---|---|---|---|
| core clock at slow (1.08 V, 125 C) with 5% OCV | 7.2727 ns, 220 ps setup uncertainty | WNS -1.974 ns, TNS -25.95 ns on 35 endpoints, all on the writer's address stages (open) | run 14 |
| hold at slow and fast | 50 ps uncertainty | -0.031 ns at slow, -0.015 ns at typical and -0.033 ns at fast, on 2 to 12 scan endpoints (open) | run 14 |
| APB clock | 20 ns, 400 ps uncertainty | met in func; in shift, setup -0.008 ns from `apb_presetn` to `apb_prdata[13]` (open) | run 14 |
| throughput | `block_cycles * lanes` at most 32 | 8.000 x 4 = 32.0 over a whole macroblock row | bench `test=workload` |
| outline | 3:2 at 53% starting utilization, fixed at RTL freeze | 1655.64 x 1103.76 um die, 53.01% at sizing, 53.18% with the frozen RTL | run 04, `make floorplan-check` |
| scan | balanced chains over both domains | 11 chains of 467 flops on `clk`, 1 of 472 on `apb_pclk` (within 1.1%) | `make floorplan-check`, `make scan-sim` on the final netlist (run 14) |
| pins | input west, write port east, APB and scan north, `clk` at the south-west corner | held by `make floorplan-check` | CI |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | held by `make floorplan-check` and sign-off's routing check | CI, run 14 |
| clock insertion at slow | at most 2.7 ns from the corner pin, skew at most 0.6 ns | 2.826 ns and 0.713 ns with the flow's SPEF (open); the port registers lie within -0.173/+0.193 ns of the mean, and sign-off's port-register check finds the luma capture registers 0.563 ns from the mean (open) | run 14, `make clock-check` |
| clock pins | 150 ps at typical | 3 of 5,609 pins at up to 157.4 ps (open) | run 14 |
| routing | no overflow, no violation | no overflow (27.96% of capacity), 0 router violations, no antenna violation | run 14 |
| DRC and LVS | the kit's decks, no waiver | 0 DRC markers, LVS clean | run 14 |
| static IR drop | at most 3% per rail | 0.19% (2.3 mV) | run 14 |
| power | on the bench workload | 57.94 mW at 7.2727 ns | run 14 |
| planned size | about 32,000 placed cells | 34,897 placed cells, 61.5% utilization with the banks | run 14 |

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
| `python3 model/drw_model.py generate` | writes the vectors in `tests/cases` |

## Hand-off views

`views/` holds the small views: the abstract `drw.lef`, the timing models `drw_slow.lib` and `drw_fast.lib`, and the
stand-alone constraints `drw_func_slow.sdc`, `drw_func_fast.sdc`, `drw_shift_slow.sdc` and `drw_shift_fast.sdc`. They
were written from the routed database of run 14 before its ECO round
(`build/flow/results/ihp-sg13g2/drw/base/6_final.odb`). Sign-off compares each of them with the copy that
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
