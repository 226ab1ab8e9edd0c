Placement run 5: scan flops, 16 chains and the outline that counts them
=======================================================================

Run of commit a52f435 with ``make place`` on eight threads, from the synthesized netlist of 151e815 (unchanged RTL), in 22 minutes. The floorplan stage swapped the flops for scan flops and global placement stitched the chains:

::

   [INFO FLW-0942] Swapped 21722 flops for scan flops
   [INFO FLW-0947] Stitched 21722 scan flops into 16 chains of 1357 to 1358

The swap adds 0.073 um² to each flop, 1,584 um² in all, so on the outline of place-r4 the design would have stood at 48 % against the 46 % plan. The outline is now derived from the synthesized area plus the scan flops (16,084 um² of cells), which gives a core of 336.96 x 168.48 um. The flow's report, at both corners with placement parasitics and ideal clocks:

::

   Instances: 113665 (107041 cells, 6610 taps, 14 macros)
   Die: 341.280 x 172.800 um, core: 336.960 x 168.480 um
   Design area 25962 um^2 46% utilization.
   worst slack max -9.3
   tns max -92.3
   worst slack min -12.7

.. list-table::
   :header-rows: 1

   * - figure
     - place-r4
     - place-r5
   * - flops with scan
     - 0
     - 21,722 of 21,730
   * - instances
     - 112,762
     - 113,665
   * - core (um)
     - 328.32 x 164.16
     - 336.96 x 168.48
   * - utilization (floorplan check)
     - 45.1 %
     - 45.7 %
   * - WNS, TNS (ps)
     - +40.4, 0
     - -9.3, -92.3
   * - hold (ps, ideal clocks)
     - -13.7
     - -12.7

Setup is within the placement target of -62 ps (5 % of the period). The loss against place-r4 comes from the scan flop's mux on every D input (about 18 ps at SS in the kit's Liberty) and from the longer outline.

The floorplan check passed every item, including the two new ones: ``scan_chains`` (16 chains of 1,357 to 1,358 flops hold all 21,722 scan flops, each followed from its ``scan_in`` to its own ``scan_out``) and ``scan_enable`` (``scan_en`` reaches every SE pin through buffers). The scan shift simulation passed on all 16 chains of this netlist. On the database of the first global placement, before stitching, the chain check fails as it should ("chain 0 forks or stops after 0 flops" and 15 more).

Early sign-off on the synthesized and placed netlists (``structure``, ``crossings``, ``equiv`` with a copy of the configuration pointed at this database) passed once the constant outputs and unread inputs of the interface were listed under ``[[allow]]``. Equivalence holds with ``scan_en`` and ``test_mode`` at 0.
