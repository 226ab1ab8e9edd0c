# Organetto-GSP

Organetto-GSP is the gather-scatter stream prefetcher and tile memory of a mobile GPU shader core. It takes 16-lane gather groups from the load unit, fetches the 64-byte lines they touch from L2 over AXI4, merges requests to the same line, converts each lane from FP32, FP16, UNORM8 or SNORM8 to FP32 and writes it into a 16 KB tile memory that the shader reads and writes through its own eight-bank port. It also carries the texture unit's 272-bit return bus through two fixed pipeline stages. The block is one flat hardened level in ASAP7 at 800 MHz (1.25 ns at SS, 0.63 V, 100 C), with 14 SRAM macros.

![Placed layout](runs/placement.png)

The block is **not signed off**. It has been taken through placement at full size; clock tree, routing, GDS and the whole sign-off run have not been done yet.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| four-line group throughput (`bench_group_cycles`) | at most 8 cycles | 7.75 | bench `+test=throughput` | 151e815 |
| last beat to first tile write | at most 7 edges | 7 (fence at 8) | bench `+test=interleave`, `+test=formats` | 151e815 |
| placed setup slack at SS and FF, with OCV and uncertainty (ideal clocks) | no worse than -62 ps (5 % of the period) | +40.4 ps, TNS 0 | place-r4 | 16bd5dd |
| placed hold slack (ideal clocks, before the clock tree and hold repair) | 0 ps after the tree | -13.7 ps | place-r4 | 16bd5dd |
| instances | about 50,000 | 112,762 placed (106,354 cells, 6,394 taps, 14 macros), `N_CONV` = 8 | place-r4 | 16bd5dd |
| synthesized cells (locked plan: 100,000, 1.5 times allowed) | 150,000 logic cells | 106,921 with buffers | synth at `N_CONV` = 8 | 7c389f9 |
| utilization (cells and macros over the core) | 46 % | 45.1 % at placement; core 328.32 x 164.16 um, die 332.64 x 168.48 um | place-r4 | 16bd5dd |
| RTL line and branch coverage | 90 % | passed | sign-off `coverage` | 151e815 |
| mutants caught | 26 of 30, 14 of 20 in control | passed, 6 survivors listed | sign-off `mutants` | 151e815 |
| SLVT share of cells | at most 25 % | 0 of 106,354 cells at placement (no repair has used SLVT yet) | place-r4 | 16bd5dd |
| static IR drop per rail at the workload's power | 2.4 % (3 % at 1.25 times) | not run | | |
| setup and hold in `func` and `shift` at SS and FF, routed | met | not run | | |
| DRC and LVS | clean | not run | | |

Figures from runs that rest on the SRAMs' typical-only Liberty are estimates. The run records are in `runs/` (`runs/runs.rst` is the table). Place-r4 was run from a clean checkout by the CI command; the bench figures come from the CI run of 151e815, whose RTL and bench are unchanged since.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review tables, Murphi models of the merge table (`make model`), the Python reference model, the full RTL at the planned size, the top-level bench with eleven runs, coverage and mutants in CI, constraints for both modes, the floorplan, pin plan, power grid and bump map, and placement.

Open: the clock tree, scan insertion and stitching, routing, the whole sign-off run, power and IR, and the hand-off views. The cell count is about twice the requirements' estimate of 50,000 instances; `runs/` records the count and the choice of `N_CONV`. Open sign-off items are listed in `signoff/pending`.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/organetto_gsp.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation (`tests/reset_xcheck.sh`, Icarus), the reference model's self-test and vector check, the flow through placement, `signoff run --early` on the placed database, and the floorplan check (`scripts/check_floorplan.tcl`).

On eight threads it takes about 35 minutes, over the 20 minutes CI aims at: the function checks take about 8 (mutants 5), synthesis to detailed placement about 20, and the early sign-off about 4.

Other targets: `make synth`, `make floorplan`, `make place` (the flow, under `build/flow`), `make model` (the Murphi models; needs the Debian package `rumur`, not run in CI), `make refmodel`, `make bump-map`.

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `organetto_gsp` |
| `tb/` | the top-level bench and the SRAM models |
| `tests/` | the four-state reset check, cell models for it, generated test vectors |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the ORFS configuration and the flow's Tcl (settings, floorplan, macros, pins, power grid, placement) |
| `scripts/` | bump map generator, floorplan check |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, merge-table models, integration notes |
| `model/` | Murphi models and the Python reference model |
| `runs/` | run table, run records and the layout picture |
