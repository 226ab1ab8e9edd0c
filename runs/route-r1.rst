Routing run 1: global route without overflow, detailed route
============================================================

Global routing of the tree of cts-r4 on M2 to M7 with the platform's 25 % layer adjustment, six threads, 25 minutes (pin access 11, routing 7):

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1241420        449022           36.17%             0 /  0 /  0
   M3             1595594        605391           37.94%             0 /  0 /  0
   M4             1265254        365812           28.91%             0 /  0 /  0
   M5             1235698        234082           18.94%             0 /  0 /  0
   M6              927435        195239           21.05%             0 /  0 /  0
   M7              970655         38788            4.00%             0 /  0 /  0
   Total          7236056       1888334           26.10%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1326644 um
   [INFO GRT-0014] Routed nets: 128187

There is no overflow on any layer. The congestion picture (``runs/congestion.png``, the router's estimate over the cells of the global-routed database) is hottest below the west line buffer, where the fill registers sit, along the centre channel between the tag macros, and in a band across the die at the height of the tag and waiter macros. The east and west thirds are sparse apart from the pass-through regions at the edges, so the cells could be spread further if routing needs it. M6, which carries the pass-through band, is at 21 % and M7, kept for the north-south lane select, at 4 %.

The first global route of this tree ran the flow's repair at global route as well. It closed setup (840 endpoints, worst -80 ps before repair, +10.2 ps after) in about 15 minutes, then found 6,910 hold endpoints and had brought their TNS from -43 ns to -26 ns after 26 more minutes, still at about 700 ps a minute. We stopped it to keep time for detailed routing, and used a second global route of the same tree without repair, the one above. The flow now skips repair at global route (``SKIP_INCREMENTAL_REPAIR``), and the setup and hold misses that this leaves are for sign-off to measure and for an ECO.

Detailed routing ran on fourteen threads. Pin access took 9 minutes and the first iteration 40. At the start of the second iteration the router ran the machine out of memory, and the kernel stopped it:

::

   [INFO DRT-0199]   Number of violations = 51054.
   [INFO DRT-0195] Start 1st optimization iteration.
   Command terminated by signal 9
   Elapsed time: 46:50.52[h:]min:sec. CPU time: user 35725.47 sys 611.37 (1292%). Peak memory: 48992672KB.

We took the thread count for the cause and ran detailed routing again on ten threads with ``DETAILED_ROUTE_END_ITERATION`` = 1 on the command line. The first iteration gave the same 51,054 violations as on fourteen threads, but memory still rose to 42 GB at 80 % of the iteration and 45 GB at its end. The thread count is therefore not the cause. A 24 GB swap file was added to the machine so that the kernel would not stop the router again. The limit of 1 still let the router start its second iteration, which had reached 10 % after five minutes. It was stopped before this record landed, so no routed database was written.

The next detailed route needs either less router memory or a larger machine, and which of the two is not settled. At the rate of the second iteration's first 10 %, each later iteration takes 40 to 50 minutes at this size.

Not run in this session: detailed routing to a clean route, fill, the GDS, extraction and the whole sign-off run.
