Placement run 6: lower density, port buffers on every scan input
================================================================

Synthesis, floorplan and placement of the working tree after commit 80f8dcf (memories mapped to flops on reading, the grid of grid-r1), by ``make cts`` on twelve threads. Synthesis to the end of placement took 21 minutes.

Changes against place-r5:

* The density target went from 0.55 to 0.45. At 0.55 the placer packed the cells, which fill about 36 % of the rows, into the centre and left the north corners nearly empty, and a third of the router's violations and the IR hot spot lay in the centre channel (route-r4).
* The scan stitching puts a port buffer beside each ``scan_in`` pin that had none. The flow buffers ports before the chains exist, so ``scan_in[3]``, ``[4]`` and ``[15]``, which fed no cell then, reached their first flop without one (signoff-r4).

::

   [INFO FLW-0947] Stitched 21708 scan flops into 16 chains of 1356 to 1357
   PASS utilization: 48.9 % of the core in the final database, 45.6 % at placement (planned 46 % at placement)

The placement picture (``runs/placement.png``) shows the cells spread over the whole core. The north-west and north-east corners, nearly empty in place-r5, now hold cells at a lower density than the centre, and the configuration logic gathers below the ``cfg_`` pins at the north-east.

.. list-table::
   :header-rows: 1

   * - figure
     - place-r5
     - this run
   * - density target
     - 0.55
     - 0.45
   * - cell area at placement
     - 
     - 16,371 um2
   * - utilization at placement
     - 45.4 %
     - 45.6 %
   * - scan flops
     - 21,722
     - 21,708
   * - estimated worst IR drop (VDD, VSS)
     - 3.80 % VDD on route-r4
     - 1.93 %, 2.10 % (grid-r1)

Not recorded: the placement's own timing report and cell counts. A later ``make place-picture`` with another thread count, which is part of the stage's stamp, ran floorplan and placement again on two threads and overwrote their logs and ``3_place.odb``; the clock tree had already read the twelve-thread placement, of which a copy was kept and used for the picture and the IR estimate.
