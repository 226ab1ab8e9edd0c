Clock tree skew 1: gated branches and shift-path hold
=====================================================

The clock tree database of cts-r6 (``4_cts.odb`` with the flow's ``4_cts.sdc``) was timed again on a copy, one corner at a time, with placement parasitics and the clock wires on M5 as in the flow's clock step. Arrivals below are the late arrivals of the rising clock edge as OpenSTA reports them, so they carry the SDC's 5 % late derate. This is also the figure that the chain ordering in ``flow/cts.tcl`` reads. Arrivals and slews were read with ``get_property`` (``arrival_max_rise``, ``slew_max_rise``) on ``all_registers -clock_pins``, leaf loads with ``report_net``, and hold with ``slack_min`` on every ``SI`` and ``D`` pin and ``report_checks -path_delay min -format full_clock_expanded``. Nothing was written to the flow's build folder, and no flow stage was rerun.

Arrivals by clock gate
----------------------

Every register clock pin was traced up to the first clock gate (``ICGx1``) above it, or to the port for the ungated registers. Gates of one kind are pooled in the table (``[*]``), and the per-gate figures are in the same range as the pooled ones. Leaf load and slew are the worst over the group's leaf nets, the span is the half perimeter of a leaf net's pins, and the depth counts the cells from the port to the pin (buffers and the gate).

.. list-table::
   :header-rows: 1

   * - group
     - gates
     - sinks
     - SS min / mean / max (ps)
     - FF mean (ps)
     - depth
     - delay buffers
     - worst leaf (fF)
     - worst slew (ps)
     - worst span (um)
   * - ``u_address.u_stage_gate``
     - 1
     - 866
     - 429 / 444 / 465
     - 256
     - 9
     - 1
     - 17.4
     - 27
     - 39
   * - ``u_line_sort.u_dedup_gate``
     - 1
     - 877
     - 433 / 445 / 454
     - 260
     - 9
     - 0
     - 18.7
     - 29
     - 42
   * - ``u_passthrough.u_east_gate``
     - 1
     - 272
     - 451 / 455 / 458
     - 266
     - 12
     - 3
     - 18.4
     - 29
     - 21
   * - ``u_issue.g_buffer[*].u_gate``
     - 2
     - 1,616
     - 449 / 465 / 480
     - 271
     - 10
     - 1
     - 15.0
     - 26
     - 31
   * - ``u_line_sort.u_output_gate``
     - 1
     - 808
     - 450 / 467 / 478
     - 272
     - 10
     - 1
     - 16.5
     - 27
     - 41
   * - ``u_ingress.u_skid_gate``, ``u_main_gate``
     - 2
     - 1,532
     - 464 / 483 / 515
     - 278
     - 12
     - 4
     - 19.9
     - 30
     - 47
   * - ``g_bank[*].u_tile_bank`` ``u_rdata_gate``, ``u_wdata_gate``, ``u_rmw_gate``
     - 24
     - 1,536
     - 453 / 482 / 520
     - 283
     - 11 to 14
     - 3 to 7
     - 13.3
     - 29
     - 38
   * - ``g_bank[*].u_tile_bank.g_entry[*].u_entry_gate``
     - 16
     - 1,248
     - 455 / 488 / 535
     - 285
     - 11 to 16
     - 3 to 9
     - 29.3
     - 159
     - 142
   * - ``u_fill`` gates (``beat``, ``job``, ``fresh``, ``job_data``)
     - 4
     - 1,352
     - 474 / 497 / 514
     - 291
     - 12 to 14
     - 4 to 6
     - 28.4
     - 57
     - 80
   * - ``u_passthrough.u_west_gate``
     - 1
     - 272
     - 477 / 480 / 483
     - 280
     - 13
     - 6
     - 18.0
     - 29
     - 29
   * - ``u_line_sort.g_layer[*].g_register.u_gate``
     - 5
     - 3,138
     - 450 / 497 / 532
     - 287
     - 10 to 15
     - 3 to 7
     - 19.8
     - 34
     - 65
   * - ``u_group_table.g_entry[*].u_gate``
     - 16
     - 4,640
     - 479 / 498 / 518
     - 298
     - 11
     - 3
     - 17.7
     - 32
     - 74
   * - ``u_bank_xbar.g_bank[*].u_bank_gate``, ``u_set_gate``
     - 9
     - 752
     - 452 / 502 / 546
     - 292
     - 12 to 16
     - 4 to 10
     - 28.0
     - 97
     - 124
   * - ungated (``core_clk_regs``)
     - 
     - 2,111
     - 495 / 517 / 589
     - 299
     - 15 to 16
     - 7
     - 23.7
     - 42
     - 96
   * - ``u_fanout.g_slot[*].u_convert.u_value_gate``
     - 8
     - 256
     - 475 / 526 / 556
     - 306
     - 14 to 18
     - 6 to 12
     - 11.5
     - 19
     - 32
   * - ``u_fanout.g_slot[*].u_lane_gate``
     - 8
     - 368
     - 509 / 535 / 574
     - 315
     - 15 to 16
     - 8 to 9
     - 32.1
     - 117
     - 139
   * - ``lite_clk`` registers (``u_lite_clock``)
     - 1
     - 72
     - 522 / 523 / 524
     - 307
     - 15
     - 9
     - 8.4
     - 16
     - 9
   * - SRAM clock pins
     - 
     - 18
     - 438 / 460 / 476
     - 267
     - 11 to 13
     - 5 to 9
     - 
     - 68
     - 82

All 21,644 ``core_clk`` register pins together span 429 to 589 ps at SS (mean 489, 1st and 99th percentiles 436 and 545) and 246 to 360 ps at FF. The gated registers average 486 ps and the ungated ones 517 ps.

The builder's log shows the split that matters here:

::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 100 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2111 sinks.
   [INFO CTS-0102]  Path depth 3 - 3
   [INFO CTS-0102]  Path depth 6 - 7
   [INFO CTS-0033] Balancing latency for clock core_clk

The spread comes from how the builder put the tree together, not from the gates themselves:

* The builder splits ``core_clk`` at the port into two trees. The 2,111 ungated pins get a register tree of six to seven levels (``core_clk_regs``, 135 leaf buffers). The 100 gate clock pins are treated like macro pins and get a tree of their own, three levels deep, with clusters of up to four gates within 94 um. The gated registers then hang below each gate on a small tree of two to four levels.
* Latency balancing (``CTS-0033``) then adds ``delaybuf_*`` cells: seven at the root of the register tree, and 0 to 12 in front of each gate, 88 distinct buffers shared by clusters of gates. Their number comes from the builder's own delay estimate of the trees below, and the result suggests that this estimate is short for the large gated groups and long for the small ones. ``u_address`` (866 flops, four levels below the gate, one delay buffer) and ``u_line_sort.u_dedup_gate`` (877 flops, none) arrive at 444 ps. The ``u_fanout`` lane and value gates (32 to 46 flops, two levels, 6 to 12 delay buffers) arrive at 526 to 535 ps on average and up to 574 ps.
* The gate's own delay is 26 to 36 ps at SS (14 to 18 ps at FF) for every ``ICGx1`` here, because each drives a single buffer. It shifts all gated groups alike.
* Leaf load is not the cause. No leaf net carries more than 32.1 fF. The slew faults are long leaves. 23 leaf nets give more than 60 ps at 142 pins, and each drives 6 to 9 flops spread over 90 to 142 um. The worst, ``clknet_3_5__leaf_g_bank[0].u_tile_bank.g_entry[1].entry_clk``, reaches flops from x = 11 um to x = 177 um, 29.3 fF, with 159 ps of slew and 52 ps of wire delay at FF. The ``u_fanout`` lane gates (84 to 117 ps) and ``u_bank_xbar.g_bank[0..1]`` (71 to 97 ps) are of the same kind.
* The ungated registers are late as a whole because of the seven root delay buffers (about 20 ps each at SS). Their tail of about 105 flops in the west of the die (x below 120 um) arrives at 536 to 589 ps through long trunk wires that the builder's wire repair split with SLVT ``BUFx16f`` cells. In one report a leaf buffer there (``clkbuf_leaf_6_core_clk_regs``) has 71 ps of delay at FF, most of it wire.

The ``lite_clk`` registers arrive at 523 ps, 34 ps after the mean core register, with nine delay buffers left in front of their gate after the flow took 22 out. The SRAM clock pins arrive 29 ps ahead of the mean register at SS instead of the 60 ps aimed at. The tag and waiter macros see 67 to 68 ps of slew, because one ``BUFx8`` drives both ``rclk`` and ``wclk`` of each.

Hold on shift paths
-------------------

To see plain shift paths, the 15,397 hold buffers (``hold*``) were removed from a second copy, each buffer's loads moved back to its input net. The chain order is that of the database (the ``scan_chains.tsv`` now in the results folder belongs to the placement of the run in progress and matched only 14,287 of the pairs, so it was not used). 21,610 of the 21,626 scan inputs are then fed straight from the previous flop's ``QN``. The hops were sorted by how much of the clock path the two flops share.

.. list-table::
   :header-rows: 1

   * - hop (same 10 ps band at SS unless stated)
     - hops
     - FF, slack below 0
     - FF, below 10 ps
     - SS, below 0
     - SS, below 10 ps
   * - same leaf net
     - 10,038
     - 0
     - 0
     - 0
     - 0
   * - same gate, other leaf
     - 3,459
     - 4
     - 349
     - 0
     - 0
   * - different gates, or gated and ungated
     - 7,185
     - 4,344
     - 6,643
     - 771
     - 3,898
   * - neighbouring bands
     - 928
     - 407
     - 590
     - 115
     - 363

The misses are almost entirely between flops under different gates. Three hops at FF, taken from ``report_checks -path_delay min -format full_clock_expanded`` on the copy without hold buffers (times in ps, clock times read at the flop clock pin):

.. list-table::
   :header-rows: 1

   * - launch, capture
     - SS arrivals
     - launch clock (early)
     - clock to QN and wire
     - capture clock (late)
     - CRPR
     - SI hold
     - slack
   * - ``u_address.gt_wr_dest[73]``, ``[81]`` (same leaf)
     - 452.3, 452.7
     - 224.35
     - 33.78
     - 258.42
     - -33.62
     - 4.96
     - +20.36
   * - ``u_line_sort.g_layer[3].key_out[355]``, ``g_layer[5].key_out[534]`` (two gates)
     - 524.3, 528.5
     - 263.62
     - 29.55
     - 313.73
     - -8.91
     - 5.50
     - -25.15
   * - ``u_line_sort.g_layer[7].key_out[28]`` (gated), ``u_merge_table.bypass_tag[4]`` (ungated)
     - 491.2, 498.2
     - 243.04
     - 29.04
     - 285.29
     - 0.00
     - 5.46
     - -26.67

The lines of the third hop that decide it:

::

                 12.10    0.41  243.04 ^ u_line_sort.g_layer[7].key_out[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    1.29   14.14   29.01  272.05 v u_line_sort.g_layer[7].key_out[28]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                 13.47    0.94  285.29 ^ u_merge_table.bypass_tag[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          8.00  293.29   clock uncertainty
                          0.00  293.29   clock reconvergence pessimism
                          5.46  298.75   library hold time
                                -26.67   slack (VIOLATED)

The slack is the launch clock plus clock to ``QN`` and wire, less the capture clock, the 8 ps uncertainty and the ``SI`` hold time, plus the CRPR credit. The flow's repair then asks for 10 ps more (``HOLD_SLACK_MARGIN``). In numbers:

* ``SDFHx1`` clock to ``QN`` at FF is 29 to 34 ps in these reports (35 ps on average over all hops), and the wire to the next ``SI`` adds almost nothing.
* The ``SI`` hold time at FF is 4 to 6 ps at normal slews and 8 to 13 ps where the capture clock slew is 90 to 155 ps.
* With the 8 ps uncertainty and the 10 ps margin, a hop with no clock skew and no derate needs 22 to 24 ps of clock to ``QN``, which every flop has. Same-leaf hops therefore pass with about 20 ps to spare.
* The 5 % derate makes the late capture clock and the early launch clock about 10 % of the latency apart, 35 to 45 ps at FF. CRPR takes back only the part of the two clock paths that is shared. On one leaf that is nearly all of it (33.6 ps in the first row). Between two gates the paths often share only ``clkbuf_0_core_clk`` (8.9 ps back), and between a gated and an ungated flop they share nothing after the port (0 ps back), because the builder split the two trees there.
* The real skew of such pairs is small. Read at FF with the same late derate on both, the capture flop of a same-band pair between two gates arrives within 4.4 ps of the launching one in 80 % of the pairs (largest 20.6 ps). The 10 ps band therefore costs up to 10 ps, while the derate on unshared clock paths costs 30 to 40 ps.

The ordering itself is not wrong. It reads SS arrivals (with both corners loaded, the maximum is the SS one) and puts the latest band first, which is the safe direction for hold. In the database, 21,212 of the 21,610 hops still launch in the same or a later SS band than they capture. The other 398 capture a band later, by 5.3 ps on average, because the database changed after the ordering (hold repair, sizing and placement). At FF about half of the same-band pairs swap order, but only by a few ps. The weakness is the criterion. Two flops with the same arrival are not a safe shift pair when their clock paths part near the port, and the ordering made 7,185 such hops.

The ten scan inputs with the worst hold slack at FF in ``4_cts.odb`` as built, with its hold buffers:

.. list-table::
   :header-rows: 1

   * - scan input
     - slack (ps)
     - launched from
     - hold buffers
     - launch / capture clock (ps)
     - CRPR (ps)
   * - ``u_fanout.g_slot[3].lane_format[0]``
     - -47.86
     - ``scan_in[9]``
     - 2
     - 251.55 / 339.53
     - 0.00
   * - ``u_fanout.g_split.served[9]``
     - -38.14
     - ``scan_in[5]``
     - 2
     - 251.55 / 356.65
     - 0.00
   * - ``u_fill.job_valid``
     - -37.50
     - ``scan_in[7]``
     - 2
     - 251.55 / 349.54
     - 0.00
   * - ``u_fanout.g_split.served[4]``
     - -22.15
     - ``scan_in[3]``
     - 2
     - 251.55 / 359.83
     - 0.00
   * - ``u_fanout.g_slot[4].lane_element[0]``
     - -18.57
     - ``u_line_sort.g_layer[5].key_out[354]``
     - 1
     - 262.87 / 318.45
     - -8.91
   * - ``g_bank[0].u_tile_bank.g_entry[1].entry_q[76]``
     - -18.15
     - ``u_bank_xbar.g_bank[3].bank_entry[14]``
     - 1
     - 267.70 / 325.58
     - -18.06
   * - ``u_fanout.g_slot[5].lane_element[4]``
     - -18.00
     - ``u_line_sort.g_layer[5].key_out[356]``
     - 1
     - 264.53 / 318.07
     - -8.91
   * - ``g_bank[1].u_tile_bank.g_entry[1].entry_q[76]``
     - -17.98
     - ``u_line_sort.g_layer[5].valid_out``
     - 1
     - 255.99 / 311.34
     - 0.00
   * - ``g_bank[2].u_tile_bank.g_entry[0].entry_q[76]``
     - -15.09
     - ``g_bank[2].u_tile_bank.head``
     - 1
     - 266.01 / 306.26
     - 0.00
   * - ``u_fanout.g_slot[4].lane_element[13]``
     - -14.74
     - ``u_line_sort.g_layer[5].key_out[427]``
     - 1
     - 263.71 / 318.78
     - -8.91

The first four are the heads of chains. Their ``scan_in`` ports carry a minimum input delay of 0 ps referred to ``g_bank[6].u_tile_bank.rmw_row[0]``, one of the earliest flops (251.55 ps at FF). Ordering latest first puts the latest flop of each chain at its head, which is the worst place for that check. The other six are hops between gates. All six capture on ``g_entry`` or ``u_fanout`` lane leaves with 50 to 159 ps of clock slew at SS, which raises their ``SI`` hold time to 8 to 13 ps.

Proposed changes
----------------

We tried three changes, and a fourth for the slew, on copies of the database without its hold buffers, each placed after the tree as a step of ``flow/cts.tcl`` would be, and timed the result as above. The hold figures count the endpoints whose slack at SS or FF is below the repair's 10 ps margin, which is what repair works on. The stripped copy gives 13,308 such endpoints, close to the 13,945 that repair reported in cts-r6 before it inserted its 15,397 buffers. The change in buffers is therefore estimated from the change in endpoints, and no repair was run.

1. **Scan chains ordered by clock gate and leaf** (a new key for the SCAN CHAIN ORDER section of ``flow/cts.tcl``). Each chain keeps its flops. They are sorted by the mean SS arrival of their gate, latest first, then by the mean arrival of their leaf net, latest first, and nearest neighbour inside a leaf. The ungated registers count as one gate. A chain then changes leaf only a few hundred times, and changes gate only where it has to.
2. **Clock gate balance** (a new step of ``flow/cts.tcl`` after the configuration clock gate). One of the seven delay buffers at the root of the register tree is taken out. Each gate is then moved towards the mean register arrival by whole buffers (about 20 ps at SS), stepping over a buffer in front of a late gate or adding a ``BUFx12f`` in front of an early one, in two passes. The trial used a fixed target of 495 ps and moved 54 gate inputs up past a buffer and added 53 buffers. It also swapped 37 leaf drivers above 55 ps of slew one size up, which did nothing for the long leaves.
3. **Long clock wires** (``repair_clock_nets -max_wire_length 60`` before the balance, and ``BUFx16f`` for the SRAM clock buffers). This put 130 buffers into 87 clock nets:

::

   [WARNING RSZ-0065] max wire length less than 173u increases wire delays.
   [INFO RSZ-0047] Found 87 long wires.
   [INFO RSZ-0048] Inserted 130 buffers in 87 nets.

.. list-table::
   :header-rows: 1

   * - figure
     - as built, no hold buffers
     - 1 alone
     - 1 and 2
     - 1, 2 and 3
   * - ``core_clk`` registers at SS, min / mean / max (ps)
     - 429 / 489 / 589
     - same
     - 469 / 496 / 573
     - 436 / 490 / 564
   * - same, 1st to 99th percentile (ps)
     - 436 to 545 (109)
     - same
     - 475 to 520 (45)
     - 446 to 534 (88)
   * - gate means at SS (ps)
     - 444 to 555
     - same
     - 485 to 505
     - 469 to 509
   * - ``core_clk`` registers at FF, 1st to 99th percentile (ps)
     - 251 to 322 (70)
     - same
     - 273 to 312 (39)
     - 262 to 316 (54)
   * - ``lite_clk`` and SRAM mean at SS (ps)
     - 523, 460
     - same
     - 500, 458
     - 509, 440
   * - clock pins above 60 ps at SS, worst (ps)
     - 142, 159
     - same
     - 88, 156
     - 19, 63
   * - scan wire, sum of pin distances (mm)
     - 64.5
     - 100.4
     - 100.9
     - 101.4
   * - ``SI`` endpoints below 10 ps, SS or FF
     - 7,589
     - 221
     - 224
     - 210
   * - ``D`` endpoints below 10 ps, SS or FF
     - 5,719
     - 5,675
     - 4,755
     - 4,198
   * - shortfall against 10 ps, FF / SS (ns)
     - 180.3 / 95.0
     - 91.8 / 65.6
     - 97.1 / 84.9
     - 73.0 / 77.0
   * - worst hold slack, FF / SS (ps)
     - -85.0 / -114.4
     - -85.0 / -114.4
     - -77.3 / -100.1
     - -71.8 / -97.0

What we take from the trial:

* The chain order is the change that cuts the hold buffers. Scan inputs below the margin drop from 7,589 to 221, and the endpoints left for repair from 13,308 to 5,896. At cts-r6's rate of 1.16 buffers an endpoint, that is roughly 6,800 buffers instead of 15,397. The 7,155 buffers that sat last in front of a scan input should mostly go. It costs 36 mm of scan wire against the ordering by bands, about 3.6 % of the block's estimated wire length.
* The gate balance meets the skew aim for the bulk of the registers. At SS the gate means come within 20 ps of each other and 98 % of the registers within 45 ps, with the ungated registers (mean 501) among them. What is left outside are about 105 ungated flops in the west (up to 573 ps) and the flops on the long leaves (up to 532 ps). On its own the balance does not reduce hold work. It takes 920 ``D`` endpoints off the list, but the shortfall at SS grows from 65.6 to 84.9 ns, presumably because late groups that used to protect short paths into early groups are now level with them.
* A blanket ``repair_clock_nets -max_wire_length 60`` brings the clock slews down to 63 ps at SS (19 pins above 60 ps) and none above 60 ps at FF. It also gives the fewest hold endpoints of the trials (4,408). But it buffers trunk and branch wires unevenly inside the gated trees, and the balance by whole gates cannot take that spread out again (88 ps between the 1st and 99th percentiles at SS). We do not propose it in this form.
* Splitting only the slow leaves works better. After the balance, every clock pin above 50 ps of slew was moved to a new ``BUFx8`` at the centre of the slow pins of its leaf, 39 buffers in all. The pins above 60 ps went from 89 to 4 (worst 64.6 ps, from 156 ps), while the 1st to 99th percentiles at SS widened from 475 to 520 ps to 475 to 528 ps. Hold was not timed on this copy.

::

   before: 89 pins above 60 ps, worst 156.0; core min 468.7 p1 474.6 p99 519.9 max 573.1
   split 39 leaves
   after split: 4 pins above 60 ps, worst 64.6; core min 468.7 p1 475.0 p99 527.6 max 573.1

* Neither change touches the main cause of the remaining ``D`` misses. The gated and ungated trees part at the port, so every path between them carries the full 5 % derate of about 290 ps of clock at FF with no CRPR credit. We also moved the root of the gate tree three delay buffers down the register tree's root chain before balancing, so that both trees share about 40 ps at FF. That left the counts where they were (4,730 ``D`` endpoints, 224 ``SI``) and improved only the worst slacks (-49.7 ps at FF, -59.3 ps at SS). A real gain needs a common trunk over most of the latency, for example building the gate clock pins and the ungated registers as one tree, or a shorter tree with fewer delay buffers. We have not found a setting of the builder that does this.

For ``flow/config.mk`` we propose no change. The builder already runs with ``-repair_clock_nets`` (its limit is 173 um, above the 90 to 142 um leaves), and cts-r4 found that ``-balance_levels`` and smaller sink clusters did not change the picture.

Not checked
-----------

* No flow stage was rerun, and no hold repair was run on any trial database. The buffer figures are estimates from endpoint counts.
* All figures use placement parasitics with clock wires on M5. The project's skew check, which needs the flow's SPEF, was not run.
* The proposed flow code was not run as written. The trial used scratch scripts with the same keys, which read the chains from the netlist instead of ``scan_chains.tsv`` and leave the buffers of the old shift paths unconnected. The balance script computes its target as the mean register arrival, where the trial used a fixed 495 ps.
* Setup was not timed on the trial databases. The balance moves gates by up to 60 ps, and cts-r6 already ended 4.9 ps short of setup. The SRAM clock buffer step was not rerun after the balance, so the SRAMs stay about 40 ps ahead of the registers.
* Scan shift (setup of the longer scan wires at 100 MHz) and the scan shift simulation were not run on the reordered chains.
* Hold from and to ``lite_clk`` is left out by the flow's SDC and was not looked at here.
* The database in the results folder dates from 14:41, before the placement now in that folder. The figures belong to that tree, which is the one cts-r6 describes.
