ECO run 1: hold repair on the routed database
=============================================

The first run of the ECO stage (``flow/eco_extract.tcl``, then ``flow/eco.tcl``) at full size, on ``5_3_fillcell.odb`` of route-r4 copied into a flow variant of its own (``eco``), six threads, with the settings of ee45349. It was started by a direct call into the flow, as route-r4 was.

Trial on a small design
-----------------------

The stage was first tried on the flow's own ``gcd`` design for ASAP7, routed to the end, with a hold margin raised to make work:

* Extracting with OpenRCX and routing in the same session broke it: the router's first iteration ended with "pin not visited" on nets that the ECO had not touched (DRT-0206). Extraction rewrites the wires' encoding. Extraction therefore runs in a session of its own, which writes the SPEF and no database.
* With every unchanged cell locked, legalization failed (DPL-0036) on a block at 65 % utilization. Cells are now left free, and every cell that legalization moves counts as changed, so its nets are routed again.
* With both changes the stage inserted 16 hold buffers, moved 42 cells, rerouted 105 nets to 0 violations, and both corners met hold with the margin.

Full size
---------

Extraction took 2 minutes. With the SPEF read for both corners, the first report agrees with sign-off's figures for the same database (signoff-r4) to 0.1 ps:

::

   [INFO FLW-0961] Routed, slow: setup -304.0 ps, hold -126.7 ps, hold TNS -26245.3 ps
   [INFO FLW-0961] Routed, fast: setup 166.2 ps, hold -101.7 ps, hold TNS -41477.9 ps
   [INFO RSZ-0046] Found 7299 endpoints with hold violations.
       final |       1 |       3 |            0 |    +2.7% |  10.001 |   0.000 | g_bank[0].u_tile_bank.rmw_row[33]$_DFF_P_/SI
   Took 1423 seconds: repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 100 -hold -verbose
   [INFO FLW-0962] 20236 cells added, resized or moved, 32399 nets to route again

Hold repair took 24 minutes and brought the worst hold slack over both corners to +10.0 ps, the margin, with no TNS left, for 2.7 % more cell area. The database grew from 133,208 to 140,657 instances, so about 7,450 hold buffers were added; the resizer's own count (RSZ-0032, "3") is that of its last pass. Legalization moved cells by 0.1 um on average and 19.8 um at most, and 20,236 cells count as changed: new, resized or moved. The wires of their 32,399 signal nets, a quarter of the block's, were removed. Incremental global routing of those nets took about 25 minutes.

Setup was not repaired: the stage repairs hold only, and the -304 ps at SS stays.

The detailed route took 12 minutes for pin access and 91 for its first iteration on six threads, which routes the removed nets among the wires that stay:

::

   [INFO DRT-0199]   Number of violations = 41373.
   [INFO DRT-0195] Start 1st optimization iteration.

That is four times the 9,787 that the route started with: the removed nets cross a quarter of the block, and the new wires meet the old ones in the crowded centre. The second iteration, which reroutes every net, took 81 minutes; the stage took 4 hours in all, 2 hours 52 minutes of it in detailed routing:

::

   [INFO DRT-0199]   Number of violations = 10418.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    256      0    115      0     48      0     23      0
   EOL                  0    588      0    186      0    194      0     17      0      7      0      1
   Metal Spacing      465    576      0   1481      0    226      0     24      0     12      0      1
   Recheck              1     27      0     28      0      3      0      0      0      0      0      0
   Short                0    787     26    784      4    347      1     33      0     16      0      3
   eolKeepOut           0   2643      0    574      0    813      0     72      0     33      0      3
   Total wire length = 1136503 um.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0961] After the ECO, new nets estimated, slow: setup -304.0 ps, hold 10.9 ps, hold TNS 0.0 ps
   [INFO FLW-0961] After the ECO, new nets estimated, fast: setup 118.5 ps, hold 10.0 ps, hold TNS 0.0 ps

The ECO database has 10,418 router violations, 631 more than before it, and 3.4 % more wire. With the routed parasitics of the old nets and the resizer's estimates for the new ones, hold meets the margin at both corners, and setup at SS is unchanged at -304.0 ps. These hold figures are not extracted: the new nets have no SPEF in this session.

Removing every wire of a quarter of the nets is close to a new route. An ECO this large belongs before detailed routing, at the clock tree or at global route, and the ECO stage should be kept for the last few hundred endpoints. The stage does not repair setup yet.

Sign-off timing of the ECO database
-----------------------------------

The ECO database was finished into its own flow variant (``eco``: fill, final report with the renaming hook, GDS) and its timing run by sign-off alone: ``signoff run signoff/organetto_gsp.toml -D variant=eco --only slack -j 14 --out build/signoff/eco-slack``.

::

   fail setup/func/SS: -0.28425 ns (at least 0), l2_rdata[55] to u_fill.beat_data[55]$_DFF_P_/D; 632 of 45038 endpoints miss, by 44.82 ns in all
   fail hold/func/SS: -0.064604 ns (at least 0), u_csr.cfg_rdata[23]$_SDFFE_PN0P_/QN to u_csr.hits_count[29]$_SDFF_PN0_/SI; 12 of 45032 endpoints miss, by 0.5247 ns in all
   fail setup/func/TT: -0.017943 ns (at least 0), l2_rdata[55] to u_fill.beat_data[55]$_DFF_P_/D; 1 of 45038 endpoints miss, by 0.01794 ns in all
   fail hold/func/TT: -0.054789 ns (at least 0), u_csr.cfg_rdata[23]$_SDFFE_PN0P_/QN to u_csr.hits_count[29]$_SDFF_PN0_/SI; 52 of 45032 endpoints miss, by 0.7283 ns in all
   fail hold/func/FF: -0.049605 ns (at least 0), u_csr.cfg_rdata[13]$_SDFFE_PN0P_/QN to u_csr.misses_count[14]$_SDFF_PN0_/SI; 78 of 45032 endpoints miss, by 1.276 ns in all
   fail removal/shift/SS: -0.010143 ns (at least 0), core_rst_n to u_core_reset.u_sync_a1/SETN; 2 of 4 endpoints miss, by 0.01943 ns in all

Against signoff-r4 on the database before the ECO, hold went from -126.7 ps at SS (1,570 endpoints) and -101.7 ps at FF (2,803 endpoints, -42.1 ns) to -64.6 ps at SS (12 endpoints) and -49.6 ps at FF (78 endpoints, -1.3 ns). What is left lies between configuration registers of ``u_csr``, on ``lite_clk``, whose hold the flow and the ECO stage leave out of repair. Setup at SS is -284.3 ps (632 endpoints, -44.8 ns), now worst from the ``l2_rdata`` port; removal from ``core_rst_n`` in ``shift`` went from -4.8 to -10.1 ps. Only slack was run on this database; its routing, DRC, LVS, power and IR were not judged.
