Runs
====

One row per run that decided something. Slack is in ps, the worst over the slow and fast corners as the flow reports it: with ideal clocks and placement parasitics up to placement, propagated clocks after the tree, and extracted parasitics at sign-off. Utilization is cells and macros over the core area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - instances
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - utilization
     - record
   * - synth-n16
     - 7c389f9 (``N_CONV`` = 16)
     - synthesis
     - 126,063 cells
     -
     -
     -
     -
     -
     -
     - synth-n16
   * - place-r2
     - 7c389f9
     - detailed placement
     - 112,402
     - -173.8
     - -1,618.1
     - -16.6
     - not run
     - not run
     - 43 % (flow's count)
     - place-r2
   * - place-r3
     - 6ae14d0 with the floorplan of that hour
     - detailed placement, stopped by the bump check
     - 112,018
     - -7.1
     - -15.9
     - -16.1
     - not run
     - not run
     - 46 %
     - place-r3
   * - place-r4
     - 16bd5dd
     - detailed placement
     - 112,762
     - +40.4
     - 0
     - -13.7
     - not run
     - not run
     - 45.1 %
     - place-r4
   * - place-r5
     - a52f435
     - detailed placement, scan stitched
     - 113,665
     - -9.3
     - -92.3
     - -12.7
     - not run
     - not run
     - 45.7 %
     - place-r5
   * - cts-r1 to r3
     - a52f435 and working trees
     - clock tree, hold repair stopped
     - about 130,000
     - +10.1
     - 0
     - -173.6 (flow, both corners)
     - not run
     - not run
     -
     - cts-r1
   * - cts-r4
     - cbcf085
     - clock tree and repair at SS and FF
     - 133,208
     - +10.1
     - 0
     - -93.3 (TNS -31.5 ns)
     - not run
     - not run
     - 49.2 %
     - cts-r4
   * - route-r1
     - cbcf085, repair at global route skipped
     - global route; detailed route stopped at the machine's 47 GB in its second iteration
     - 133,208
     -
     -
     -
     - 0
     - 51,054 after the first iteration
     - 49.2 %
     - route-r1
   * - route-r3
     - working tree after 30d780a (settings as in ee45349, with 20 router iterations), jemalloc
     - detailed route stopped by hand in its second iteration
     - 133,208
     -
     -
     -
     - 0
     - 51,054 after the first iteration
     - 49.2 %
     - route-r4
   * - route-r4
     - ee45349 (route settings), two router iterations, jemalloc
     - detailed route, fill, GDS, whole sign-off run (signoff-r4)
     - 133,208
     - -304.0 (SS, extracted)
     - -72,880 (SS, sign-off)
     - -126.7 (SS), -101.7 (FF)
     - 0
     - 9,787 router violations; 11 deck rules fail in 126 of 630 windows
     - 48.8 %
     - route-r4, signoff-r4
   * - rtlcheck-r1
     - working tree after 2757beb, memories mapped to flops on reading
     - synthesis, sign-off rtl check on the synthesized database
     - 106,670 cells
     -
     -
     -
     -
     -
     -
     - rtlcheck-r1
   * - views-r1
     - working tree after 2757beb, the finished eco database of eco-r1
     - hand-off views and their read-back checks, the timing model missing the ``l2_`` input budget at SS
     -
     -
     -
     -
     -
     -
     -
     - views-r1
   * - workload-r1
     - working tree after 0e75449, peak-workload bench with macro probes
     - RTL bench ``+test=workload``, duty of every SRAM macro from 1.4 % (waiter macro 1) to 99.0 % (tags)
     -
     -
     -
     -
     -
     -
     -
     - workload-r1
   * - rtlcheck-r2
     - 4d7b7aa and the 33 constant registers listed in ``[[retimed]]``
     - sign-off rtl check on the synthesized database, every item passing
     - 106,670 cells
     -
     -
     -
     -
     -
     -
     - rtlcheck-r2
   * - cts-skew-r1
     - the database of cts-r6, timed again on a copy
     - clock arrivals by gate, the cause of the shift-path hold misses, trials of chain order and gate balance
     -
     -
     -
     -
     -
     -
     -
     - cts-skew-r1
   * - grid-r1
     - e614940, on route-r4 and on the placement of place-r6
     - grid rebuilt from the IR budget, judged by the quick estimate
     -
     -
     -
     -
     -
     -
     -
     - grid-r1
   * - place-r6
     - 1ce2e5b (density 0.45, scan input buffers, grid of grid-r1)
     - placement
     -
     -
     -
     -
     -
     -
     - 45.6 %
     - place-r6
   * - cts-r6
     - 1ce2e5b (chains ordered by clock arrival)
     - clock tree
     -
     - -4.9
     - -18.5 ps
     - -72.4 (TNS -5.9 ns)
     -
     -
     - 48.9 %
     - cts-r6
   * - drt-continue-r1
     - the flow's own small design, outside the repository
     - the detailed router run again on a routed database
     -
     -
     -
     -
     -
     -
     -
     - drt-continue-r1
   * - route-r6
     - 6a6db56 with the buffer-limit error caught
     - global route with repair; detailed route under way
     -
     - -17.8
     - -59.4 ps
     - -52.0 (TNS -3.4 ns before legalization)
     - 0
     - 41,480 after the first iteration
     -
     - route-r6
   * - cts-r7
     - flow/cts.tcl with the chain order by gate and leaf, on the placement of place-r6 built again on two threads
     - clock tree, in a work folder of its own
     -
     - -6.0
     - -22.8 ps
     - +9.8
     -
     -
     -
     - cts-r7
   * - track-use-r1
     - d9bce05, the route of route-r6 finished without the ECO stage
     - signal and grid track use per layer over the macro channels and the pass-through band
     -
     -
     -
     -
     -
     -
     -
     - track-use-r1
   * - eco-r2
     - 6a6db56, on the route of route-r6
     - ECO repair to the margins; stopped before its reroute of 25,748 nets
     -
     - -17.4 before repair
     -
     - -51.0 at FF before repair
     -
     -
     -
     - eco-r2
   * - signoff-r6
     - 6a6db56, the route of route-r6 finished without the ECO stage
     - sign-off power, IR, slack and electrical; own checks
     - 128,685 cells
     - -17.4
     - -0.32 ns
     - -56.6 at SS, -51.0 at FF
     -
     - 2 router markers
     - 49.2 %
     - signoff-r6
   * - grid-r2
     - the final database of signoff-r6, grid built again with core M5 at 5.4 um
     - quick IR estimate with sign-off's instance power
     -
     -
     -
     -
     -
     -
     -
     - grid-r2
