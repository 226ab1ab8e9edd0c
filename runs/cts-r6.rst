Clock tree run 6: scan chains ordered by clock arrival
======================================================

Clock tree stage of the same run as place-r6, twelve threads, 20 minutes. Once the tree is built, ``flow/cts.tcl`` now orders each scan chain again by clock arrival at SS, latest first in bands of 10 ps, in stitched order inside a band, and removes the buffers that the old shift paths leave without a load. The chains keep their flops.

::

   [INFO FLW-0954] Took 22 delay buffers out of the configuration clock branch
   [INFO FLW-0958] Ordered the scan chains by clock arrival, 21498 flops moved
   [INFO FLW-0959] Removed 579 buffers with no load
   [INFO RSZ-0094] Found 1662 endpoints with setup violations.
   [INFO RSZ-0046] Found 13945 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 15397 hold buffers.
   worst slack max -4.9
   worst slack min -72.4
   tns max -18.5

.. list-table::
   :header-rows: 1

   * - figure
     - cts-r4
     - this run
   * - setup endpoints before repair
     - 653
     - 1,662 (worst -266.5 ps, ``scan_en`` at a clock gate's SE)
   * - setup after repair
     - +10.1 ps
     - -4.9 ps, TNS -18.5 ps
   * - hold endpoints before repair
     - 13,281
     - 13,945
   * - hold buffers
     - 15,750
     - 15,397
   * - hold after repair
     - -93.3 ps, TNS -31.5 ns
     - -72.4 ps, TNS -5.9 ns
   * - utilization after the tree
     - 49.2 %
     - 48.9 %

The ordering did not bring the hold buffers down: of the 15,397, the last buffer of 7,155 chains drives a scan input, 2,204 a data input, 266 an SRAM input, and 1,092 more sit inside longer chains. The estimate in cts-r4 counted a neighbour pair as short only when the capture clock came more than 25 ps after the launching QN, while repair works to the flow's 10 ps hold margin and the SDC's 8 ps uncertainty at both corners. We take it that a plain QN to SI connection between flops in the same band then still misses hold at FF, but have not checked one such path; that and the SDF cell's SI hold time are the next thing to read. The worst hold endpoint left, ``u_passthrough.west_valid`` (-73.5 ps), is fed from the ``pt_in_valid`` port; repair left it for the whole run, presumably because a hold buffer there would break the port's setup budget.

Not run: the project's skew check, which needs the flow's SPEF. The tree itself is built as in cts-r4, so its gated against ungated skew is not yet addressed.
