Route run 6: repair at global route, and the router to convergence
==================================================================

Global and detailed routing of the clock tree of cts-r6, by ``make finish`` on twelve threads, on the flow of commit 6a6db56 (with the resizer's buffer-limit error caught, as committed after it). The machine had a 24 GB swap file beside its 47 GB, added by hand as a safeguard; the router's memory is given below so that the need for it can be judged.

Global route and repair
-----------------------

Global routing itself took 5 minutes and left no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1242038        535048           43.08%             0 /  0 /  0
   M3             1748585        672303           38.45%             0 /  0 /  0
   M4             1329155        422236           31.77%             0 /  0 /  0
   M5             1358219        213803           15.74%             0 /  0 /  0
   M6              927368        207262           22.35%             0 /  0 /  0
   M7              859968         27048            3.15%             0 /  0 /  0
   Total          7465333       2077700           27.83%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1437563 um

Against route-r1, M5 has 10 % more resource (the straps at 10.8 um) and M7 11 % less (the straps at 5.4 um). The wire is 8 % longer, from the lower density and the longer scan chains, and M2 use rose from 36.2 to 43.1 %.

The repair at global route took four attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - repair
     - result
   * - 1
     - the flow's own (``SKIP_INCREMENTAL_REPAIR = 0``)
     - setup from -167.0 to +6.6 ps (1,316 endpoints) in 17 minutes; hold from -11.1 ns TNS (6,854 endpoints) to -0.54 ns after about 1,500 iterations and 3,000 buffers, then no change for 900 more iterations while buffers were still inserted; stopped after 67 minutes
   * - 2
     - ``flow/grt_repair.tcl``, hold with ``-max_iterations 1000``
     - the limit did not apply to hold; stopped at iteration 1,120
   * - 3
     - hold with ``-max_buffer_percent 0.5``
     - the resizer ended the stage with an error when it reached the limit (``RSZ-0060 Max buffer count reached``)
   * - 4
     - the same, with that error caught
     - the stage, 40 minutes

After repair, with global-route parasitics at SS and FF together (hold from and to ``lite_clk`` left out as at the tree), the stage reported:

::

   [INFO RSZ-0032] Inserted 671 hold buffers.
   [INFO FLW-0971] Hold repair stopped at its buffer limit
   worst slack max -17.8
   worst slack min -52.0
   tns max -59.4

Setup had reached +10.0 ps at the end of its repair (1,657 cells resized, 279 buffers, 32 clones) and lost 27.8 ps to the legalization and incremental routing after the hold buffers. Hold TNS went from -11.1 to -3.4 ns; the worst hold endpoint, the first flop of chain 5 behind ``scan_in[5]``, stayed at -53.9 ps through every attempt (cts-skew-r1 explains it: the ordering puts the latest flop of a chain at its head, behind a port whose minimum delay refers to an early flop).

Detailed route
--------------

Pin access took 3 minutes and the first iteration 25 minutes on twelve threads:

::

   [INFO DRT-0199]   Number of violations = 41480.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    399      0    343      0    119      0      7      0
   EOL                  0      0   2417      0    475      0    221      0     23      0      2      0      0
   Metal Spacing      373      0   1098      0   1103      0    487      0    153      0     23      0      0
   Recheck             35      0   6464      0   3920      0   1020      0    287      0     61      0      1
   Short                0      2   4490    185   1052     24    489     46    158     29    288      2      1
   eolKeepOut           0      0  12969      0   1653      0    952      0    100      0      9      0      0
   [INFO DRT-0267] cpu time = 04:46:02, elapsed time = 00:25:22, memory = 4391.84 (MB), peak = 43777.70 (MB)
   Total wire length = 1208467 um.

.. list-table::
   :header-rows: 1

   * - first iteration
     - route-r4
     - this run
   * - violations
     - 51,054
     - 41,480
   * - V3 and V4 cut spacing
     - 
     - 742
   * - time
     - about 40 minutes
     - 25 minutes
   * - peak memory
     - 45 GB
     - 43.8 GB (router's own figure; 44.6 GB resident by a sampler every 20 s), no swap used

The first iteration has a fifth fewer violations than in route-r4 but is still dominated by M2 end-of-line keep-out (12,969) and M2 shorts (4,490). The grid now puts few stacks in the signal layers, so these come from the cell pins and the M2 rails; reading where they lie is the next step. The peak stays close to the machine's memory.

The second iteration took 31 minutes and left 5,720 violations, against 9,787 in route-r4 after the same two iterations, still led by M2 end-of-line keep-out (1,983), M2 and M3 shorts (291 and 186) and M1 spacing (249). The router's peak stayed at 44.1 GB with no swap in use.

::

   [INFO DRT-0199]   Number of violations = 5720.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     82      0     50      0      3      0
   EOL                  0    449      0    107      0     54      0      5      0      1
   Metal Spacing      249    125      0    347      0     61      0     14      0      1
   Short                0    291      9    186      1     59      1      3      0      0
   eolKeepOut           0   1983      0    347      0    223      0     24      0      3

The router then converged in two more iterations and was left with two markers, which it kept through its last iteration (index 15). The stage took 1 hour 30 minutes with pin access and both antenna checks, of which the iterations took 1 hour 25 minutes, and its peak was 45.2 GB by the flow's own measure (44.1 GB by the router's). No swap was used.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time (min)
   * - 0
     - 41,480
     - 25.4
   * - 1
     - 5,720
     - 31.1
   * - 2
     - 3,466
     - 17.7
   * - 3
     - 65
     - 7.2
   * - 4
     - 4
     - 0.9
   * - 6
     - 2
     - 2.3
   * - 7 to 15
     - 2
     - under 1 each

::

   violation type: Metal Spacing
           srcs: net:core_clk net:core_rst_n
           bbox = (176.4240, 172.5970) - (176.4480, 172.8000) on Layer M5
   violation type: Metal Spacing
           srcs: net:scan_en net:core_clk
           bbox = (176.3760, 172.5490) - (176.4000, 172.8000) on Layer M5
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 1205179 um.

Both markers lie at the north edge, between the ``core_clk`` pin and its neighbours ``scan_en`` and ``core_rst_n``, on M5 outside the core. The clock net carries the tree's non-default rule, which doubles its spacing, while the pin placer put the neighbouring pins one track away. ``flow/pins.tcl`` now places the ``core_clk`` pin on the M5 track nearest the die's centre and keeps two tracks on each side free of other pins. Run on the placement database before pin placement, it put ``core_clk`` at x = 170.652 um and its nearest neighbours at 170.508 and 170.796 um, three tracks away; the route with it has not been run.

.. list-table::
   :header-rows: 1

   * - figure
     - route-r4 (two iterations, the most it was allowed)
     - this run
   * - violations at the end
     - 9,787
     - 2
   * - wire length
     - 1.10 m
     - 1.21 m
   * - router time
     - about 90 minutes
     - 85 minutes
   * - router peak
     - 45 GB, with swap in use
     - 44.1 GB, no swap in use
