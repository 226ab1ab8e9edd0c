# Organetto-GSP

Organetto-GSP is the gather-scatter stream prefetcher and tile memory of a mobile GPU shader core. It takes 16-lane gather groups from the load unit, fetches the 64-byte lines they touch from L2 over AXI4, merges requests to the same line, converts each lane from FP32, FP16, UNORM8 or SNORM8 to FP32 and writes it into a 16 KB tile memory that the shader reads and writes through its own eight-bank port. It also carries the texture unit's 272-bit return bus through two fixed pipeline stages. The block is one flat hardened level in ASAP7 at 800 MHz (1.25 ns at SS, 0.63 V, 100 C), with 14 SRAM macros.

![Placed layout](runs/placement.png)

The block is **not signed off**. It has been taken through scan insertion, the clock tree and global routing at full size, and detailed routing has been started. A clean detailed route, the GDS, the whole sign-off run, power and IR have not been done yet.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| four-line group throughput (`bench_group_cycles`) | at most 8 cycles | 7.75 | bench `+test=throughput` | 151e815 |
| last beat to first tile write | at most 7 edges | 7 (fence at 8) | bench `+test=interleave`, `+test=formats` | 151e815 |
| placed setup slack at SS and FF, with OCV and uncertainty (ideal clocks) | no worse than -62 ps (5 % of the period) | -9.3 ps, TNS -92.3 ps | place-r5 | a52f435 |
| setup slack after the clock tree (placement parasitics, SS and FF) | met | +10.1 ps | cts-r4 | cbcf085 |
| hold slack after the clock tree (placement parasitics, SS and FF, `lite_clk` left to sign-off) | met | -93.3 ps, TNS -31.5 ns after 15,750 hold buffers | cts-r4 | cbcf085 |
| global route overflow, M2 to M7 | 0 | 0 on every layer, highest use M3 at 37.9 % | route-r1 | cbcf085 |
| detailed route violations | 0 | 51,054 after the first iteration; the second ran out of the machine's memory | route-r1 | cbcf085 |
| instances | about 50,000 | 113,665 placed; 133,208 after the tree and hold repair | place-r5, cts-r4 | a52f435, cbcf085 |
| synthesized cells (locked plan: 100,000, 1.5 times allowed) | 150,000 logic cells | 106,141 at `N_CONV` = 8 | synthesis | 151e815 |
| utilization (cells, taps and macros over the core) | 46 % at RTL freeze | 45.7 % at placement, 49.2 % after the tree and hold repair | place-r5, cts-r4 | a52f435, cbcf085 |
| scan | 16 chains, balanced within one flop | 16 chains of 1,357 to 1,358 flops; shift simulation passes on all 16 | place-r5 | a52f435 |
| RTL line and branch coverage | 90 % | passed | sign-off `coverage` | a85d4e6 |
| mutants caught | 85 % of all, 70 % in control | 30 of 30 (100 %), 17 of 20 in control (85 %); survivors 98, 102 and 103 listed in `runs/function.rst` | sign-off `mutants` | a85d4e6 |
| gate-level bench on the synthesized and placed netlists | every run passes | 22 of 22 items pass (11 tests on each netlist, each from three random starts and all ones) | sign-off `gatesim` on the placed database | a85d4e6 |
| SLVT share of cells | at most 25 % | 0.6 % after the tree (707 of 126,584 cells) | cts-r4 | cbcf085 |
| static IR drop per rail at the workload's power | 2.4 % (3 % at 1.25 times) | not run | | |
| setup and hold in `func` and `shift` at SS and FF, routed | met | not run | | |
| DRC and LVS | clean | not run | | |

Figures that rest on the SRAMs' typical-only Liberty are estimates. The run records are in `runs/`, and `runs/runs.rst` is their table. Coverage and mutants come from the sign-off run `--only lock,design,bench,coverage,mutants` on the working tree of a85d4e6, and the gate-level figures from a run of `gatesim` on a copy of the configuration pointed at the placed database.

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

Closed: the specification and interface (`doc/`), the review tables, Murphi models of the merge table (`make model`), the Python reference model, the full RTL at the planned size, the top-level bench with eleven runs, coverage and mutants in CI, constraints for both modes, the floorplan, pin plan, power grid and bump map, scan insertion with 16 chains and its shift simulation, placement, the clock tree, and global routing without overflow.

Open, each with its figure in `signoff/pending`:

* Detailed routing. The router needs about 45 GB at this size whatever its thread count, and the first route was stopped by the kernel at the machine's 47 GB at the start of its second iteration, with 51,054 violations after the first.
* Hold. The clock tree leaves 160 ps of skew between gated and ungated branches at SS, and hold repair left -93 ps after 15,750 buffers. Repair at global route is skipped because it did not converge in time. The next steps are a better balanced tree and an ECO on the routed database.
* Hold from and to `lite_clk`, which the flow cannot repair with both corners loaded (the specification, Clock tree). A single-corner analysis found 11 real misses at SS and 18 at FF.
* The GDS, the whole sign-off run in both modes, power and IR with each macro's power and duty, the drop maps, and the hand-off views (`make views`, not run yet).
* The cell count is about twice the requirements' estimate of 50,000 instances; `runs/synth-n16.rst` records the count and the choice of `N_CONV`.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/organetto_gsp.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation (`tests/reset_xcheck.sh`, Icarus), the reference model's self-test and vector check, the scan shift simulation's self-test on a small netlist, the flow through placement with scan, `signoff run --early` on the placed database, and the floorplan and scan check (`scripts/check_floorplan.tcl`). On eight threads it took 31 minutes from a clean clone, over the 20 minutes CI aims at.

The whole sign-off, from a clean checkout to GDS:

    make signoff

It runs the flow to GDS, the scan shift simulation through every chain of the final netlist (`make scan-shift`), `signoff run signoff/organetto_gsp.toml`, and the project's own checks (`make own-checks`: utilization, SLVT share, clock skew and insertion delay, and the drop at 1.25 times the peak power) with their self-test. It takes several hours.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` (the flow, under `build/flow`), `make views` (LEF, Liberty at SS and FF, netlist, SPEF, GDS and SDC under `build/views`), `make model` (the Murphi models; needs the Debian package `rumur`, not run in CI), `make refmodel`, `make bump-map`, `make place-picture` and `make route-picture` (need ImageMagick).

Tools the project needs: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`, KLayout, Verilator, Icarus Verilog and Python 3.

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
