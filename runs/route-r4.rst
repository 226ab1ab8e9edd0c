Routing runs 3 and 4: the first routed database
================================================

Both runs start from the global route of route-r1 (``5_1_grt.odb``, no overflow), the tree of cts-r4, and run the flow's detailed route step by a direct call into the flow, not through ``make route``, because the stage stamps of ``build/`` did not match after the earlier stopped runs.

Run 3
-----

Detailed routing on twelve threads with ``DETAILED_ROUTE_END_ITERATION`` = 20, under jemalloc. Pin access took 6 minutes and the first iteration 51, and it ended with the same 51,054 violations as route-r1 on fourteen and ten threads. The resident size of the router moved between 8 and 29 GB during the first iteration, while the router's own figure, which counts mapped memory, reached 43 GB. The second iteration reached 10 % after 7 minutes, so each of the first iterations takes about an hour. Twenty iterations would not have ended within the session, and the router writes no database before its last iteration, so the run was stopped in its second iteration. The flow's limit is now ``DETAILED_ROUTE_END_ITERATION`` = 1, which runs iterations 0 and 1.

Run 4
-----

Detailed routing on fourteen threads with ``DETAILED_ROUTE_END_ITERATION`` = 1, under jemalloc, with the settings of ee45349 (the working tree after 30d780a, committed with this record). Pin access took 5 minutes, the first iteration 39 and the second 43; the whole step took 90 minutes.

::

   [INFO DRT-0199]   Number of violations = 51054.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 9787.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    235      0     91      0      7      0      7      0
   EOL                  0    550      0    183      0    207      0     12      0      4      0      0
   Metal Spacing      312    185      0   1467      0    208      0     19      0      6      0      0
   Recheck             19    474      0    355      0     50      0      1      0      0      0      0
   Short                0    476     23    733      2    309      0     11      0      3      0      2
   eolKeepOut           0   2385      0    543      0    838      0     51      0     15      0      3
   Total wire length = 1099333 um.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Elapsed time: 1:29:46[h:]min:sec. CPU time: user 69459.70 sys 1571.69 (1318%). Peak memory: 45277272KB.

The router's peak resident size was 45 GB, as in route-r1 with the C library's allocator; the machine has 47 GB and a 24 GB swap file, and this time the kernel did not stop it. jemalloc did not lower the peak.

The route is not clean: 9,787 violations after the second iteration, most of them end-of-line keep-out on M2 (2,385) and spacing on M3 (1,467), and 1,534 shorts. 2,579 of the violations involve VDD or VSS, that is the M1 and M2 rails and the strap vias. Counted by their place on the die, in eight columns of 42.7 um and four rows of 43.2 um (north at the top):

::

       0   114   123   143    81   263   224     9
      51   305   413  2146   402   613    38    11
      89   160   549  1127   451   720   176    84
      78    47   300   520   277   112    73    88

A third of them lie in the fourth column, the channel between the tag and waiter macros at the centre, where the lane select and the crossbar cross the die. The layout picture (``runs/layout.png``) shows why: the placer packed the logic into the middle of the die at its density target of 0.55, and left the north-east and north-west corners and the outer columns with few cells. The next placement needs a lower density target, so that the cells spread over the core, and more room in the centre channel. Fill was then placed (``5_3_fillcell``), and the finishing stage wrote the final database, the netlist, the SPEF and the GDS (204 MB).

Extracted timing of the routed database, read by ``flow/eco_extract.tcl`` and the first report of ``flow/eco.tcl`` with the flow's SDC (hold from and to ``lite_clk`` left out), OpenRCX parasitics at both corners:

::

   [INFO FLW-0961] Routed, slow: setup -304.0 ps, hold -126.7 ps, hold TNS -26245.3 ps
   [INFO FLW-0961] Routed, fast: setup 166.2 ps, hold -101.7 ps, hold TNS -41477.9 ps
   [INFO RSZ-0046] Found 7299 endpoints with hold violations.

Setup at SS is 314 ps worse than after the tree with placement parasitics (+10.1 ps), and hold at FF has 7,299 endpoints. The sign-off run on this database is recorded in ``runs/signoff-r4.rst``.

The flow's final report reads its own SPEF with 80 warnings that the 16 nets ``scan_out[i]_buffer`` do not exist (STA-1650): the names that the stitching gave those nets do not come back from the SPEF writer's escaping, so the flow's own report times the scan outputs without their wires.
