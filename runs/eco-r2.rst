ECO run 2: repair on the route of route-r6
==========================================

The ECO stage of commit 6a6db56 (design rules, setup and hold with extracted parasitics, and the reset delay for the removal check in ``shift``) ran by ``make finish`` on ``5_3_fillcell.odb`` of route-r6, twelve threads. Extraction and the timing before repair:

::

   [INFO FLW-0961] Routed, slow: setup -17.4 ps, hold -30.4 ps, hold TNS -305.0 ps
   [INFO FLW-0961] Routed, fast: setup 211.8 ps, hold -51.0 ps, hold TNS -3903.4 ps
   [INFO FLW-0964] Delayed core_rst_n at 2 synchroniser pins
   [INFO RSZ-0038] Inserted 55 buffers in 65 nets.
   Took 42 seconds: repair_design -verbose
   [INFO RSZ-0094] Found 157 endpoints with setup violations.
   Took 81 seconds: repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 100 -setup -verbose
   [INFO RSZ-0046] Found 6644 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2797 hold buffers.
   Took 222 seconds: repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 100 -hold -verbose
   [INFO FLW-0962] 15440 cells added, resized or moved, 25748 nets to route again

.. list-table::
   :header-rows: 1

   * - figure
     - eco-r1 on route-r4
     - this run on route-r6
   * - setup at SS before repair
     - -304.0 ps
     - -17.4 ps
   * - hold at SS / FF before repair
     - -126.7 / -101.7 ps
     - -30.4 / -51.0 ps
   * - hold TNS at FF before repair
     - -41.5 ns
     - -3.9 ns
   * - hold buffers
     - about 7,450
     - 2,797
   * - cells changed, nets to route again
     - 20,236, 32,399
     - 15,440, 25,748

Repair brought setup to +10.8 ps and hold to +10.0 ps, the flow's margins, at both corners in six minutes. The route before repair is far closer to timing than route-r4's, but the ECO is still large: legalizing 2,797 new buffers moved enough cells that a fifth of the nets lose their wires, which took route-r4's ECO nearly three hours to route again. The stage was stopped before that route, because it could not finish within the session, so this run has no database.

The hold left after routing is mostly at FF (6,644 endpoints within the margin), on the tree of cts-r6. The flow now orders the chains by gate and leaf, which in cts-r7 repaired hold at the tree with 10,459 buffers and no endpoint left; a route of that tree should leave far less for this stage. Legalizing with the unchanged cells fixed in place, which failed on a small design at 65 % utilization (eco-r1), is worth trying again at this block's 49 %.
