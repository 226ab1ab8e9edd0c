# Organetto-GSP

Organetto-GSP is the gather-scatter stream prefetcher and tile memory of a mobile GPU shader core. It takes 16-lane gather groups from the load unit, fetches the 64-byte lines they touch from L2 over AXI4, merges requests to the same line, converts each lane from FP32, FP16, UNORM8 or SNORM8 to FP32 and writes it into a 16 KB tile memory that the shader reads and writes through its own eight-bank port. It also carries the texture unit's 272-bit return bus through two fixed pipeline stages. The block is one flat hardened level in ASAP7 at 800 MHz (1.25 ns at SS, 0.63 V, 100 C), with 14 SRAM macros.

![Routed layout of route-r6](runs/layout.png)

The block is **not signed off**. The first whole sign-off run (`runs/signoff-r4.rst`) showed every class of violation. Since then the grid has been rebuilt from an IR budget, the placement spread, repair moved to global route, the `rtl` check passes on synthesis, and the router converges. On the route of route-r6, finished without the ECO stage, sign-off's routing, DRC and LVS checks pass and the scan shift passes on every chain; open are timing (setup -17.4 ps, hold -51.0 ps before the ECO stage, which could not route its changes in the session), VSS IR at 2.43 % against 2.4 %, the clock checks and slew (`runs/signoff-r6.rst`). Rows that name no later run are still those of route-r4.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| four-line group throughput (`bench_group_cycles`) | at most 8 cycles | 7.75 | bench `+test=throughput`; sign-off signoff-r4 | 151e815, ee45349 |
| last beat to first tile write | at most 7 edges | 7 (fence at 8) | bench `+test=interleave`, `+test=formats` | 151e815 |
| placed setup slack at SS and FF, with OCV and uncertainty (ideal clocks) | no worse than -62 ps (5 % of the period) | -9.3 ps, TNS -92.3 ps | place-r5 | a52f435 |
| setup slack after the clock tree (placement parasitics, SS and FF) | met | -4.9 ps (TNS -18.5 ps); +10.1 ps in cts-r4 | cts-r6 | 1ce2e5b |
| hold slack after the clock tree (placement parasitics, SS and FF, `lite_clk` left to sign-off) | met | +9.8 ps after 10,459 hold buffers with the chains ordered by clock gate and leaf (cts-r7, a trial of the tree stage, setup -6.0 ps); -72.4 ps after 15,397 with the chains ordered by arrival (cts-r6) | cts-r7, cts-r6 | 5256f07, 1ce2e5b |
| global route overflow, M2 to M7 | 0 | 0 on every layer, highest use M2 at 43.1 % (1.44 m of wire) with the lower density and the new grid | route-r6 (first global route) | 1ce2e5b |
| detailed route violations | 0 | sign-off's routing check passes (no marker, open or short); the router kept 2 markers of the clock net's double spacing at the `core_clk` pin. 16 iterations in 85 minutes, 44.1 GB peak without swap; route-r4 had 9,787 after its two | route-r6, signoff-r6 | 6a6db56 |
| setup in `func` and `shift` at SS, TT and FF, routed and extracted | met | -17.4 ps at SS in `func` (51 endpoints, TNS -0.32 ns) before the ECO stage, which repaired it to +10.8 ps but could not route its changes in the session; route-r4 had -304.0 ps | signoff-r6, eco-r2 | 6a6db56 |
| hold in `func` and `shift` at SS, TT and FF, routed and extracted | met | before the ECO stage -56.6 ps at SS, -51.0 ps at FF (1,350 endpoints, TNS -4.5 ns), removal from `core_rst_n` -56.8 ps in `shift`; the ECO repaired hold to +10.0 ps with 2,797 buffers but was not routed; route-r4 had -126.7 ps and -101.7 ps | signoff-r6, eco-r2 | 6a6db56 |
| port register skew and clock slew | 62.5 ps, 60 ps | 84.6 ps at SS (32 of 3,715 port registers), 139.8 ps at TT (70 pins) | signoff-r4 | ee45349 |
| slew and capacitance | Liberty limits | 217 pins over slew at SS, 50 at FF, before the ECO stage's design repair; route-r4 had 886 | signoff-r6 | 6a6db56 |
| DRC | no rule beyond a stock block's | every judged rule passes in the deck's 126 of 630 windows; route-r4 had 705 markers of 11 rules | signoff-r6 | 6a6db56 |
| LVS | clean | every item passes (metal and vias traced to the cell pins, as the kit has no LVS deck; SRAMs as black boxes); route-r4 had 396 shorts | signoff-r6 | 6a6db56 |
| instances | about 50,000 | 113,665 placed; 133,208 after the tree, hold repair and routing | place-r5, cts-r4, route-r4 | a52f435, cbcf085, ee45349 |
| synthesized cells (locked plan: 100,000, 1.5 times allowed) | 150,000 logic cells | 106,141 at `N_CONV` = 8 | synthesis; signoff-r4 | 151e815, ee45349 |
| utilization (cells and macros over the core) | 46 % at RTL freeze | 45.6 % at placement, 48.9 % after the tree (48.8 % in the final database of route-r4) | own check `utilization`, place-r6, cts-r6 | 1ce2e5b |
| scan | 16 chains, balanced within one flop; shift through every chain | 16 chains of 1,356 to 1,357 flops; the shift simulation passes on all 16 in the final netlist of route-r6 | `make scan-shift`, signoff-r6 | 6a6db56 |
| RTL line and branch coverage | 90 % | lines 100 %, branches 99.5 % | signoff-r4 | ee45349 |
| mutants caught | 85 % of all, 70 % in control | 30 of 30 (100 %), 17 of 20 in control (85 %); survivors 98, 102 and 103 listed in `runs/function.rst` | signoff-r4 | ee45349 |
| gate-level bench on the synthesized and final netlists | every run passes | 22 of 22 items pass | signoff-r4 | ee45349 |
| equivalence, synthesized to final netlist | proved | passed | signoff-r4 | ee45349 |
| SLVT share of cells | at most 25 % | 1.4 % (1,841 of 128,685 cells) | own check `slvt_share`, signoff-r6 database | 6a6db56 |
| clock skew and insertion of the `core_clk` registers | reported | SS: 383 to 564 ps, skew 181 ps; FF: skew 134 ps; SRAM clock pins 22 ps ahead of the mean register at SS (tree of cts-r6) | own check `clock_skew`, signoff-r6 database | 6a6db56 |
| power in the workload run | reported | 83.6 mW over the peak window of the workload (58.1 mW in the macros) | signoff-r6 | 6a6db56 |
| static IR drop per rail at the workload's power | 2.4 % (3 % at 1.25 times) | VDD 2.08 % (14.6 mV) at the tag macro, VSS 2.43 % (17.0 mV) at a clock buffer in the south-east bank channel, at 83.6 mW of the peak workload; 2.60 % and 3.04 % at 1.25 times (own check `ir_125`, maps `runs/ir_vdd.png`, `runs/ir_vss.png`); route-r4 had 3.88 % and 3.79 % | signoff-r6 (route-r6 without the ECO stage) | 6a6db56 |
| static IR drop per rail at 79.4 mW, new grid, estimate at placement (not sign-off) | 2.4 % | VDD 1.93 % (13.5 mV), VSS 2.10 % (14.7 mV) at the tag macros | `flow/ir_estimate.tcl`, grid-r1 | e614940 |
| static IR drop per rail with core M5 at 5.4 um, estimate on the route of route-r6 with sign-off's instance power (not sign-off) | 2.4 % | VDD 13.7 mV, VSS 14.7 mV (estimate 4 % below sign-off on the same database), worst at the tag macro | `flow/ir_estimate.tcl`, grid-r2 | eba4b1f |
| SRAM duty in the peak workload (RTL) | every macro active as far as the design allows | line buffers 90.8 % and 67.4 %, tags 99.0 %, waiters 44.8 % and 1.4 %, tile banks 92.3 % | `make workload-duty`, workload-r1 | ce464d2 |
| RTL against the final netlist (sign-off `rtl`) | every register and macro input matches | every item passes on the synthesized netlist, with the 33 flops that synthesis ties high listed | rtlcheck-r2 | 80f8dcf |

Figures that rest on the SRAMs' typical-only Liberty are estimates. The run records are in `runs/`, and `runs/runs.rst` is their table. The sign-off figures come from the whole run `signoff run signoff/organetto_gsp.toml --record` on the routed database of route-r4, except power and IR, which come from `--only power,ir` on the same route finished again with the scan output buffers renamed (`runs/signoff-r4.rst`). The own-check figures come from `make check-utilization`, `check-slvt-share` and `check-clock-skew` on that database.

## RTL freeze

The RTL is frozen at commit 151e815 (`rtl/` has not changed since). At that RTL, with `N_CONV` = 8:

| figure | value |
|---|---|
| synthesized cells | 106,141, 14,500 um² |
| scan swap | 21,722 flops, 1,584 um² more |
| cell area for the outline | 16,084 um² |
| macro area | 9,496 um² (14 macros) |
| core | 336.96 x 168.48 um (56,771 um²) |
| die | 341.28 x 172.80 um, `die_area_um2` 58,973 |

The outline comes from 46 % utilization at about 2:1, (16,084 x 1.03 + 9,496) / 0.46, with each side rounded up to the 2.16 um grid, and is derived in the specification (Floorplan, Outline). Later RTL changes need a reason from a report, a review or a failing test, named in the commit.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review tables, Murphi models of the merge table (`make model`), the Python reference model, the full RTL at the planned size, the top-level bench with eleven runs and a peak workload that uses every SRAM macro (`runs/workload-r1.rst`), coverage and mutants in CI, constraints for both modes, the floorplan, pin plan and bump map, a power grid designed from an IR budget by layer (`runs/grid-r1.rst`, the specification's Power section), scan insertion with 16 chains and its shift simulation on the final netlist, placement, the clock tree, global routing without overflow, a detailed route to GDS, the hand-off views and their read-back checks (`make views`, `make views-check`, `runs/views-r1.rst`), and the `rtl` check on the synthesized netlist (`runs/rtlcheck-r2.rst`).

Open, each with its figure in `signoff/pending` and its cause in the run records. In the order we would take them:

* The ECO stage at full size. On route-r6 sign-off's routing, DRC and LVS pass, and setup and hold miss by 17.4 and 51.0 ps before the ECO stage (`runs/signoff-r6.rst`). The ECO repaired both to the margins, but its legalization touched 25,748 nets, which could not be routed again within the session (`runs/eco-r2.rst`). The router's two markers at the `core_clk` pin, which sign-off does not count, are now kept apart by the pin placement.
* Hold repair. Ordering each scan chain by clock arrival did not cut the hold buffers (cts-r6), because the derate acts on clock paths that the gated and ungated trees do not share (`runs/cts-skew-r1.rst`). The flow now orders each chain by clock gate and leaf, which in a trial of the tree stage (cts-r7) repaired hold completely with 10,459 buffers instead of 15,397, 229 of them in front of scan inputs instead of 7,155; the flow has not yet routed such a tree.
* Clock skew between gated and ungated branches (140 ps at SS in route-r4), which breaks the port register skew limit and the clock slew limit and drives the hold repair. The tree is still built as in cts-r4.
* Hold from and to `lite_clk`, which the flow cannot repair with both corners loaded (the specification, Clock tree), and hold at the first flop of each chain and at the west pass-through stage, from input ports whose budget the flow's timing does not let repair meet.
* The ECO stage now also repairs design rules and setup, and delays `core_rst_n` at its synchronisers for the removal check in `shift`. On route-r6 it repaired setup and hold to the margins in six minutes, but legalizing its 2,797 hold buffers moved 15,440 cells, and the 25,748 nets to route again could not be routed within the session (`runs/eco-r2.rst`). A tree that needs less hold repair (cts-r7) and legalization that leaves unchanged cells in place are the next steps.
* IR on VSS. With the new grid sign-off gives VDD 2.08 % and VSS 2.43 % (3.04 % at 1.25 times) at the peak workload on route-r6; the VSS peak sits in the south-east bank channel, whose rows reached only one pair of core M5 straps (`runs/signoff-r6.rst`). The core M5 straps are now at 5.4 um, which the estimate with sign-off's own instance power puts at 14.7 mV on VSS, back at the tag macro (`runs/grid-r2.rst`); the grid is frozen only when sign-off confirms it on a route.
* The cell count is about twice the requirements' estimate of 50,000 instances; `runs/synth-n16.rst` records the count and the choice of `N_CONV`.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/organetto_gsp.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation (`tests/reset_xcheck.sh`, Icarus), the reference model's self-test and vector check, the scan shift simulation's self-test on a small netlist, the peak workload's macro duty check and its self-test, the track-use report's self-test, the flow through placement with scan, `signoff run --early` on the placed database, and the floorplan and scan check (`scripts/check_floorplan.tcl`). On eight threads it took 24 minutes 46 seconds from a clean clone of f98ca69, with the machine shared with sign-off runs.

The whole sign-off, from a clean checkout to GDS:

    make signoff

It runs the flow to GDS (synthesis, floorplan with the scan swap, placement with the chain stitching, the clock tree with the chain ordering, global routing with repair, detailed routing, the ECO stage and finishing), the scan shift simulation through every chain of the final netlist (`make scan-shift`), `signoff run signoff/organetto_gsp.toml`, and the project's own checks (`make own-checks`: utilization, SLVT share, clock skew and insertion delay, and the drop at 1.25 times the peak power) with their self-test. On twelve threads synthesis took 6 minutes, floorplan and placement 17, the clock tree 20 and global routing with repair 40 (place-r6, cts-r6, route-r6); the detailed route, the ECO stage, finishing and sign-off (117 minutes in signoff-r4) come on top. The flow's stage stamps include the thread count, so a target run with another `NUM_CORES` than the flow's builds its stages again. The committed flow has not yet been run end to end by one `make signoff`.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` (the flow, under `build/flow`), `make views` and `views-check` (the hand-off views under `build/views` and their read-back checks), `make workload-duty` (each SRAM macro's duty in the peak workload, in CI), `make track-use` (signal and grid track use per layer from a routed DEF), `make model` (the Murphi models; needs the Debian package `rumur`, not run in CI), `make refmodel`, `make bump-map`, `make place-picture`, `layout-picture` and `route-picture` (need ImageMagick).

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`, KLayout, Verilator, Icarus Verilog, Python 3, and jemalloc (the Debian package `libjemalloc2`) for routing and the stages after it.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `organetto_gsp` |
| `tb/` | the top-level bench and the SRAM models |
| `tests/` | the four-state reset check, the scan shift self-test, cell models, generated test vectors and own check inputs |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the ORFS configuration and the flow's Tcl: settings, floorplan, macros, pins, power grid, scan swap and stitching, placement, clock tree |
| `scripts/` | bump map generator, floorplan and scan check, scan shift simulation, own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, merge-table models, integration notes |
| `model/` | Murphi models and the Python reference model |
| `runs/` | run table, run records, pictures and the sign-off figures |
