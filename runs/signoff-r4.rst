Sign-off run 4: the whole run on the first routed database
==========================================================

The first whole sign-off run, on the database of route-r4 (two router iterations, 9,787 router violations, fill, GDS), with both modes (``func``, ``shift``) at SS, TT and FF and every group. It is not signed off, and was not expected to be: it was made so that every class of violation is known.

Run
---

``signoff run signoff/organetto_gsp.toml -j 9 --record`` on the working tree after 30d780a, whose flow changes are committed as ee45349. It took 117 minutes; the timing audit of the ports at SS (one thread for each mode) took most of it. ``runs/signoff.csv`` holds its 15 recorded figures.

::

   SIGNOFF FAIL organetto_gsp (not signed off): 14 passed; failed: placement, macros, grid, antenna, corners, record; open: rtl, routing, power, ir, drc, lvs, parasitics, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The six checks that failed failed only because their pending rows had nothing left under them: placement, macros, grid, antenna, corners and record now pass, and their rows have been removed. Passed: lock, size, structure, design, bench, coverage (lines 100 %, branches 99.5 %), crossings, equiv, gatesim (22 of 22 on the final netlist), mutants (30 of 30, 17 of 20 in control), exceptions, constrained, sdc and goals.

Open items
----------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -304.0 ps at SS in ``func``, 594 endpoints, TNS -72.9 ns; +46.2 ps at TT, +226.3 ps at FF. Hold -126.7 ps at SS, -111.7 ps at TT, -101.7 ps at FF (2,803 endpoints, -42.1 ns) in both modes. Removal from ``core_rst_n`` to ``u_core_reset.u_sync_a1`` -4.8 ps at FF in ``shift``.
     - Setup: long routed wires that the skipped repair at global route would have buffered; the worst path has a 305 ps AND2 cell driving 22.9 fF and crosses the centre. Hold: mostly scan inputs between chain neighbours on different clock branches (cts-r4).
   * - clocks
     - port register skew 84.6 ps at SS (at most 62.5 ps), 32 of 3,715 port registers; clock slew 139.8 ps at TT on 70 pins (at most 60 ps)
     - The tree's gated and ungated branches differ by up to 140 ps; the slowest port registers are the pass-through stages at the west edge.
   * - electrical
     - slew over 320 ps on 886 pins at SS, capacitance over on 3 pins; ``scan_in[3]``, ``[4]`` and ``[15]`` reach a flop with no port buffer
     - No repair after routing. The stitching connects a chain's first SI to its port net, which the flow had buffered only where the port had a load.
   * - routing
     - 8,787 violations by sign-off's count (9,787 by the router's)
     - Two router iterations only; the logic packed into the centre (route-r4).
   * - drc
     - 705 markers of 11 rules in the 126 windows drawn out of 630: M4.AUX.3 (231), M4.S.2 (230), M4.S.1 (164), V4.S (31), M5.S.2 (14), V3.S.2 (14), M6.S.2 (8), V3.S.1 (5), V5.S (4), M3.W.1 (2), V6.S (2); 117,230 markers of 18 rules that stock blocks also break are not judged
     - The unfinished route, clustered at 140 to 146 um east and 107 to 115 um north.
   * - lvs
     - 396 shorts, VDD to VSS among them
     - The router's 1,534 shorts.
   * - parasitics
     - 32 of 128,187 nets without full parasitics
     - The scan output buffers' names. On the renamed database (below) ``signoff run --only parasitics --out build/signoff/parasitics-r4`` passes at all three corners, so no net was left open by the route; the pending row is removed.
   * - rtl
     - 975 of 21,915 registers and 134 macro inputs differ
     - The 29 registers that differ and the 51 without a partner lie in ``u_bank_xbar``, ``u_line_sort`` and one waiter, whose netlist names do not match the RTL's (for example ``set_bank[0][3]`` to ``[0][5]`` in the netlist against ``set_bank[1][0]`` to ``[1][2]``), so the comparison pairs them wrongly. Not resolved; equiv and gatesim pass on the same netlist.
   * - power, ir
     - did not run: "the parasitics do not fit the layout (instance scan_out\[5\]_buffer:A not found)"
     - OpenSTA does not find an instance whose own name holds brackets when it reads a SPEF back. Fixed in the flow; see below.

The slowest setup path, from the sign-off report and the same at extraction in the flow::

   u_fill.queued_record[3]$_DFFE_PP_/QN  to  u_fill.job_byte[4]$_DFF_P_/D
     30   53.8   58.0  100.6  728.1 v place17299/Y (BUFx5_ASAP7_75t_L)
      1   22.9  123.9  305.0 1033.0 v _125088_/Y (AND2x2_ASAP7_75t_L)
     63   60.3  102.2   80.8 1492.3 v place15295/Y (BUFx6f_ASAP7_75t_L)
      5   28.2  142.3  146.9 1639.2 v place15294/Y (BUFx2_ASAP7_75t_L)
                            -304.0   slack (VIOLATED)

Power and IR
------------

The stitching named each scan output buffer after its port, and sign-off's power run could not read its own SPEF back. The flow now names them ``scan_out_i_buffer``, and a hook before the final report (``flow/final.tcl``) renames them in a database stitched before that. The finishing stage was run again with the hook from the same routed database into a flow variant of its own (``rename``), and power and IR were run on it:

``signoff run signoff/organetto_gsp.toml -D variant=rename --only power,ir -j 4 --out build/signoff/power-r4``

The workload run (``+test=workload``: 96 groups, 1,536 L2 reads, 29,170 shader accesses, 4,115 pass-through cycles) gave 62.1 mW over all instances in ``power/instances.tsv``, 40.8 mW of it in the macros. Each macro's total and its duty, the share of the workload in which its enables are high, from the run's activity:

.. list-table::
   :header-rows: 1

   * - macro
     - master
     - total (mW)
     - duty
   * - ``g_bank[0]`` to ``g_bank[7]`` ``u_sram``
     - ``fakeram_256x64``
     - 2.302 to 2.308 each
     - enabled 97.9 %, write enable high 48 to 50 %
   * - ``u_fill.u_line_low``
     - ``fakeram7_64x256``
     - 2.317
     - enabled 74.6 %, write enable high 37.3 %
   * - ``u_fill.u_line_high``
     - ``fakeram7_64x256``
     - 2.296
     - enabled 37.3 %, all writes; its read data never toggles in the workload
   * - ``u_merge_table.g_tag[0]``, ``[1]``
     - ``fakeregfile_32x46``
     - 4.436, 4.435
     - read enable high 85.4 %, write enable high 18.9 % and 18.4 %
   * - ``u_merge_table.g_waiter[0]``
     - ``fakeregfile_128x64``
     - 4.444
     - read and write enable high 37.3 %
   * - ``u_merge_table.g_waiter[1]``
     - ``fakeregfile_128x64``
     - 4.433
     - never enabled in the workload

``power/instances.tsv`` holds each macro's Liberty power only: the 1RW macros stand at 2.30 mW there, under the 4 mW that the specification (Macro power) charges, and ``power.macro_mw`` does not appear in the per-instance figures. The workload never reads the high line buffer and never uses the second waiter, so this run is not the peak the requirements describe for every macro; the specification's S5 case stays open.

Sign-off's power figure, with ``power.macro_mw`` added for the ten 1RW macros, is 79.3 mW (``power_mw``); the instances' sum is 62.1 mW.

::

   OPEN  ir           0 of 2 items passed, 1375 s
           fail drop/VDD: 3.8796 % (at most 2.4), 27.2 mV at u_merge_table.g_tag[0].u_tag.u_macro (158.398, 84.144)
           fail drop/VSS: 3.7933 % (at most 2.4), 26.6 mV at u_merge_table.g_tag[1].u_tag.u_macro (182.86, 83.376)
           note: static, with ideal supplies: VDD at the 112 points of power.sources; VSS at the 112 points of power.sources
   figures: power_mw=79.293

Both rails miss the limit. The project's check of the drop at 1.25 times the power (``make check-ir-125 SIGNOFF_OUT=build/signoff/power-r4``) gives VDD 4.85 % and VSS 4.74 % against 3 %, and draws each rail's map:

.. image:: ir_vdd.png

.. image:: ir_vss.png

The drop is highest in the centre channel between the tag and waiter macros, the same place where the placer packed the logic and where the router left a third of its violations. The logic packed there sits between four register files of 4.4 mW each, and all of it draws its current through the straps over that channel. Spreading the logic is the first fix to try; more M5 to M7 straps over the centre channel the second. Neither has been tried.

Own checks on the final database
--------------------------------

* ``make scan-shift``: a pattern shifted through all 16 chains of ``6_final.v`` (the chain lengths 1,357 and 1,358, inversion counted), in 274 s. PASS.
* ``make check-utilization``: 48.8 % of the core (18,215 um² of cells, 9,496 um² of macros), 45.4 % at placement. PASS.
* ``make check-slvt-share``: 0.6 %, 707 of 126,584 cells. PASS.
* ``make check-clock-skew`` with the flow's SPEF: ``core_clk`` registers at SS 349.2 to 489.2 ps, mean 396.7, skew 140.0 ps; at FF skew 116.2 ps. ``lite_clk`` registers 351.1 to 354.3 ps at SS. SRAM clock pins 337.2 to 396.3 ps at SS, mean 371.8, 25 ps ahead of the mean register. Reported only.
* ``make check-ir-125``: FAIL, as above.
