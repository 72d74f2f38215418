# Bukoba-DRW

Bukoba-DRW is the reference writer of a low-cost HD set-top decoder. It takes each reconstructed 8x8 block of a
4:2:0 MPEG-2 picture, decimates it 2:1 in both directions with a separable 6-tap filter that matches the reference
model bit for bit, and writes the quarter-size result to the frame store as the decoder's only reference picture. It
is one flat block, `drw`, in IHP SG13G2 at 137.5 MHz, with eight 256x32 single-port SRAMs, four filter lanes in each
direction and about 35,000 placed cells.

![drw after routing](runs/drw_route.png)

The block is **not signed off**. Closed: the full RTL, with the writer's address pipeline reworked after run 14, its
bench (including pitches up to 0xFFFC), coverage and mutants; the floorplan with the channels between the banks
holding only the banks' own registers; scan with capture simulation; hold at every corner in both modes; shift-mode
setup; routing with no overflow; an ECO round that routes only what it changed, inside the router's session; LVS;
the hand-off views with an abstract that passes its own check. Open: setup in functional mode on the scan enable's
buffer chain that the ECO round added, the clock insertion and skew caps (the channel registers' leaves), the
router-checker markers that the ECO round's reroute left, the clock-pin slew limit, electrical limits, four ports of
the timing models, and the committed views, which come from run 14. Every open item is listed in
`signoff/pending`.

## Targets and results

The RTL is frozen at commit `33457c1`, with one change since: the writer forms each address from a row base per
slot that advances by one macroblock row, instead of multiplying the line by the pitch for every request (commit
`4e73b0f`). The reason was run 14's setup miss of 1.974 ns on the writer's address stages, whose 188 registers
spread over 1 mm and whose product nets went round the north banks. The write requests at the port are unchanged.
The specification's section *RTL freeze* gives the details.

The figures of run 16 come from `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit `890a62e`, which
stopped after both detailed routes on two flow faults. From the same global route, the stages after it were run by
hand at commit `b5780af` as the target runs them (`runs/16_clean_checkout_eco_in_route.rst`), and sign-off judged the
ECO database. Commit `10580ca` changes the clock tree of the channels after this run and has been judged at global
route only.

| target | specification | result | from |
|---|---|---|---|
| core clock at slow (1.08 V, 125 C) with 5% OCV | 7.2727 ns, 220 ps setup uncertainty | WNS -1.010 ns, 38 of 17,644 endpoints missing by 11.67 ns in all, the worst from `scan_en` through the ECO round's fanout buffers (open); +1.545 ns at typical, +2.773 ns at fast | run 16 |
| hold at slow, typical and fast | 50 ps uncertainty | met in both modes: +0.135 ns at slow, +0.077 ns at typical, +0.021 ns at fast | run 16 |
| APB clock and shift mode | 20 ns and 40 ns, 400 ps uncertainty | met; shift-mode setup +0.824 ns at slow (run 14's `apb_presetn` miss is gone) | run 16 |
| throughput | `block_cycles * lanes` at most 32 | 8.000 x 4 = 32.0 over a whole macroblock row; 16.0 x 2 = 32.0 at `LANES = 2` | bench `test=workload`, `make bench-lanes2` |
| outline | die area at most 1,827,430 um2, fixed at RTL freeze | 1655.64 x 1103.76 um die (1,827,430 um2), 53.26% at the floorplan with the reworked writer | run 04, `make floorplan-check` |
| scan | balanced chains over both domains | 11 chains of 472 or 473 flops on `clk`, 1 of 472 on `apb_pclk`; shift and 64 captures pass on the final netlist | `make floorplan-check`, `make scan-sim` (run 16) |
| pins | input west, write port east, APB and scan north, `clk` at the south-west corner | held by `make floorplan-check` and `make lef-check` | CI, run 16 |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | held by `make floorplan-check`, `make lef-check` and sign-off's routing check | CI, run 16 |
| clock insertion at slow | at most 2.7 ns from the corner pin, skew at most 0.6 ns | 2.926 ns and 1.024 ns with the ECO database's SPEF (open); trunk 0.743 ns and taps 0.477 ns within their budgets, leaves 1.911 ns over; port registers within -0.104/+0.074 ns of the mean | run 16, `make clock-check` |
| clock pins and port registers | 150 ps at typical; port registers within 0.5 ns of the mean | 23 of 5,666 clock pins over, worst 327.2 ps at `u_banks.g_bank[0].g_pass[0].data_q[0]`; luma capture registers 0.973 ns from the mean at slow (open) | run 16 |
| routing | no overflow, no violation | no overflow (29.15% of capacity); the router's checker finds 9,662 markers on the ECO database, none on the database before the round (open) | run 16 |
| DRC and LVS | the kit's decks, no waiver | LVS clean; DRC fails on the ECO database with 37,461 minimum-area markers on Metal2 to Metal4 and 4 Metal2 spacing markers, left by the ECO round's reroute (open) | run 16 |
| antennas | the kit's rules | none after the ECO round's three antenna rounds | run 16 |
| static IR drop | at most 3% per rail | 0.11% on VDD and on VSS | run 16 |
| power | on the bench workload | 56.19 mW at 7.2727 ns | run 16 |
| planned size | about 32,000 placed cells | 33,917 cells (without fill), 689,797 um2 of cell area | run 16 |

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
