Clock tree run 4: the tree that was routed
==========================================

Run of the clock tree stage of commit cbcf085 on the placement of place-r5, with eight threads, in 24 minutes (the tree in one minute, setup and hold repair in 19). The tree hooks reported:

::

   [INFO FLW-0951] Took 18 SRAM clock pins off core_clk for the tree
   [INFO FLW-0954] Took 25 delay buffers out of the configuration clock branch
   [INFO FLW-0953] u_fill.u_line_low.u_macro clocked from delaynet_62_core_clk, 336 ps at the slow corner against 374
   [INFO FLW-0953] g_bank\[0\].u_tile_bank.u_sram.u_macro clocked from delaynet_75_core_clk, 319 ps at the slow corner against 374

Repair at SS and FF together, with hold from and to ``lite_clk`` left out (see cts-r1):

::

   [INFO RSZ-0094] Found 653 endpoints with setup violations.
   [INFO RSZ-0046] Found 13281 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 15750 hold buffers.
   worst slack max 10.1
   worst slack min -93.3
   tns max 0.0

Hold repair ended by itself this time, with 31.5 ns of hold TNS (against the 10 ps margin) that it could not fix. The worst endpoint is a scan input fed from a flop on a gated branch: the launching flop is clocked at 333 ps and the capturing one at 490 ps at SS, because the leaf of the ungated register tree that clocks it is overloaded (49 fF, 89 ps slew). The tree balances gated and ungated branches only coarsely.

Clock arrivals from ``scripts/check_clock_skew.py`` on this database, with placement parasitics (the check itself fails on such figures, since it asks for the flow's SPEF):

.. list-table::
   :header-rows: 1

   * - corner
     - sinks
     - pins
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
   * - SS
     - ``core_clk`` registers
     - 21,658
     - 372.4
     - 429.3
     - 532.8
     - 160.4
   * - SS
     - ``lite_clk`` registers
     - 72
     - 376.3
     - 378.8
     - 380.6
     - 4.4
   * - SS
     - SRAM clock pins
     - 18
     - 383.3
     - 399.7
     - 417.7
     - 34.3
   * - FF
     - ``core_clk`` registers
     - 21,658
     - 223.3
     - 274.8
     - 356.5
     - 133.2
   * - FF
     - ``lite_clk`` registers
     - 72
     - 232.8
     - 235.6
     - 237.6
     - 4.8
   * - FF
     - SRAM clock pins
     - 18
     - 239.7
     - 254.7
     - 272.1
     - 32.4

The SRAMs are clocked 30 ps ahead of the mean register at SS, half the 60 ps aimed at, because the buffer delay and the wire to the chosen net were estimated short. The configuration registers are 50 ps ahead of the mean.

The database holds 133,208 instances (126,584 cells, 6,610 taps, 14 macros), at 49.2 % utilization of the core, with 707 SLVT cells (0.6 %).

A second tree built with ``-balance_levels`` gave the same arrivals to the picosecond, so that option was dropped. A third, with sink clusters of at most 12 flops and 25 um, spread the core registers over 346 to 483 ps at SS instead of 359 to 508 ps before repair, but left as much hold to repair at FF (8,250 endpoints and -118 ns, against -109 ns), so it was not taken either. The skew between gated and ungated branches is the next thing to reduce, since it causes most of the hold buffers.

Hold left after repair, by endpoint kind
----------------------------------------

The clock tree database of this run (``4_cts.odb`` with the flow's SDC, which leaves hold from and to ``lite_clk`` out, placement parasitics, clock wires on M5) was timed again with one corner loaded at a time, and every endpoint with negative hold slack was sorted by the kind of its pin. ``SI`` is the scan input of a scan flop, timed because the flow leaves ``scan_en`` free; ``D`` is the data input.

.. list-table::
   :header-rows: 1

   * - corner
     - pin
     - endpoints
     - worst (ps)
     - TNS (ns)
   * - SS
     - ``SI``
     - 1,347
     - -93.3
     - -22.5
   * - SS
     - ``D``
     - 27
     - -53.8
     - -0.1
   * - FF
     - ``SI``
     - 1,819
     - -69.1
     - -24.9
   * - FF
     - ``D``
     - 805
     - -60.1
     - -5.4

No SRAM input misses hold at either corner. Four fifths of the hold TNS that repair left is on scan inputs, that is, on shift paths between neighbours of a chain. The chains are stitched by location before the tree exists, so neighbours often hang on different branches, and a neighbour on an ungated branch clocks up to about 150 ps before one behind a clock gate. Repair ran out of moves on ``g_bank[0].u_tile_bank.shader_read_done`` (SI, -93.8 ps) and stopped there with 15,750 buffers. Stitching each chain so that neighbours share a clock gate, or ordering the flops of a gate's group together, would remove most of these misses at their cause; it needs the flow rerun from placement and has not been done.

A scratch estimate on the same database weighed restitching after the tree. It read each scan flop's clock arrival and QN arrival at FF, took each pair of chain neighbours as short when the launch QN arrives less than 25 ps after the capture clock, and summed the shortfall. The chain members stayed as stitched; only their order within each chain changed, with the flops grouped by clock arrival in bands of W ps, latest band first, and in stitched order within a band:

.. list-table::
   :header-rows: 1

   * - order
     - short pairs
     - shortfall (ns)
     - scan wire (mm)
   * - as stitched
     - 2,853
     - 30.3
     - 35.0
   * - bands of 20 ps
     - 1,570
     - 5.9
     - 47.9
   * - bands of 10 ps
     - 832
     - 1.4
     - 58.1
   * - bands of 5 ps
     - 280
     - 0.2
     - 70.8

Bands of 10 ps remove more than nine tenths of the shortfall for 23 mm more scan wire, about 2 % of the routed wire length. This is an estimate from arrivals, without the SI path delays or the hold buffers; the restitching itself has not been written or run.
