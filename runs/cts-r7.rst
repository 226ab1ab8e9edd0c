Clock tree run 7: scan chains ordered by clock gate and leaf
=============================================================

The clock tree stage was run once more, in a separate work folder and on three threads, on the placement now in the flow's results folder (``3_place.odb`` with its ``scan_chains.tsv``). That is the two-thread placement that ``make place-picture`` made again after place-r6, while cts-r6 was built on the twelve-thread one. The only change to ``flow/cts.tcl`` is its SCAN CHAIN ORDER section. After the tree is built, each chain now keeps its flops but is ordered by the mean SS arrival of their clock gate, latest gate first, then by the mean arrival of their leaf net, latest leaf first, and nearest neighbour inside a leaf. The ungated registers count as one gate (``core_clk``). This is the first change proposed in clock tree skew 1, run as flow code for the first time.

Two lines of the section were changed before the run. The walk up the tree from a leaf now stops at a driver without an ``A`` pin instead of failing on it, and the mean arrivals are computed in floating point, so that whole-ps arrivals cannot be divided as integers.

::

   [INFO FLW-0954] Took 22 delay buffers out of the configuration clock branch
   [INFO FLW-0958] Ordered the scan chains by clock gate and leaf, 21690 flops moved
   [INFO FLW-0959] Removed 579 buffers with no load
   [INFO RSZ-0094] Found 1597 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 6520 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10459 hold buffers.
   Took 1022 seconds: repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 100 -verbose
   worst slack max -6.0
   worst slack min 9.8
   tns max -22.8
   Elapsed time: 23:15.75[h:]min:sec. CPU time: user 2329.01 sys 633.00 (212%). Peak memory: 2919480KB.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - cts-r6
     - this run
   * - chain order
     - by arrival, 10 ps bands
     - by gate, leaf and neighbour
   * - flops moved
     - 21,498
     - 21,690
   * - setup endpoints before repair
     - 1,662
     - 1,597
   * - setup after repair
     - -4.9 ps, TNS -18.5 ps
     - -6.0 ps, TNS -22.8 ps
   * - hold endpoints before repair
     - 13,945
     - 6,520
   * - hold buffers
     - 15,397
     - 10,459
   * - worst hold slack after repair
     - -72.4 ps
     - +9.8 ps
   * - last hold buffer drives ``SI``
     - 7,155
     - 229
   * - last hold buffer drives ``D``
     - 2,204
     - 2,445
   * - last hold buffer drives an SRAM pin
     - 266
     - 207
   * - last hold buffer drives other logic
     - not counted
     - 4,375
   * - hold buffers that drive another hold buffer
     - 1,092
     - 3,203
   * - threads, elapsed
     - 12, 20 min
     - 3, 23 min 16 s

The hold buffers were counted on ``4_cts.odb`` by the loads of each ``hold*`` buffer's output. A buffer that drives another hold buffer counts as inside a chain, and every other buffer is the last of its chain and is counted by its load (``SI`` before ``D`` before an SRAM pin, and the input of any other cell as other logic). The cts-r6 figures are taken from its record, which counted by chains and did not list other logic, so only the ``SI`` row compares directly.

The chain order is what removed the buffers. Hold buffers in front of a scan input fell from 7,155 to 229, and the endpoints that repair had to work on fell from 13,945 to 6,520. The 10,459 buffers come out above the 6,800 estimated in clock tree skew 1, because repair needed 1.6 buffers an endpoint here against 1.1 in cts-r6. The remaining buffers sit on functional paths, in front of ``D`` pins and of the logic that feeds them. Which clock trees those paths run between was not looked at. Repair also finished this time. ``RSZ-0064`` is gone, and the worst hold slack is +9.8 ps against the 10 ps margin, where cts-r6 left -72.4 ps at ``u_passthrough.west_valid``.

Setup is slightly worse than in cts-r6 (-6.0 ps against -4.9 ps). We have not looked into why.

The new order costs scan wire. Summed over consecutive flops of every chain, at the flop locations in ``4_cts.odb``, the stitched order of the placement gives 35.5 mm and the new order 101.0 mm. Clock tree skew 1 measured 64.5 mm for the band order on the cts-r6 database, which belongs to an earlier placement.

Not checked
-----------

* The run used the two-thread placement, not the one that cts-r6 was built on, so part of the difference can come from the placement.
* No routing was run, and all timing uses placement parasitics. The project's skew check, which needs the flow's SPEF, was not run.
* Shift timing at 100 MHz over the longer scan wires and the scan shift simulation were not run on the reordered chains.
* The heads of the chains were not looked at. The order still puts the latest gate first, next to the ``scan_in`` ports, which clock tree skew 1 found to be the worst place for the port's hold check.
* The gate balance and the leaf split of clock tree skew 1 were not part of this run.
