Grid run 1: the power grid built from an IR budget
==================================================

The first routed design missed the IR limit at the tag macros (VDD 3.88 %, VSS 3.79 % at the workload power against 2.4 %, signoff-r4), while its M5 straps at 2.16 um put about 80,000 M2 to M5 via stacks into the signal layers, where the router's M2 end-of-line, M3 spacing and V3 and V4 cut-spacing violations lay (route-r4). This run finds where the drop lies, builds the grid again from a budget by layer, and checks it at placement before any route.

Quick estimate
--------------

``flow/ir_estimate.tcl`` runs OpenROAD's grid analysis on a database with its grid: every macro at the power sign-off charges it at peak (4.43 mW for a register file, 4.0 mW for a 1RW macro), the cells sharing the rest of the last measured total (21.7 mW) by area, or each instance's power from a power run's table, and one source pin at every point of the bump map. On the route-r4 database with the instance power of sign-off's power run it gave 26.6 mV (3.80 %) on VDD at the tag macro against sign-off's 27.2 mV (3.88 %), in about two minutes on two threads, so it serves to compare grids before routing.

Cause
-----

Layers were made ideal one at a time on the route-r4 grid (VDD, worst 26.6 mV):

.. list-table::
   :header-rows: 1

   * - made ideal
     - worst drop
   * - none
     - 3.80 %
   * - M1, M2 rails
     - 3.18 %
   * - V2 to V4, M3, M4
     - 3.10 %
   * - M5
     - 2.14 %
   * - M6
     - 1.37 %
   * - M7
     - 1.66 %
   * - M8, V8, M9
     - 3.14 %

M8 ran only under the bump rows, 50 um apart, so M7 (0.544 um straps at 10.8 um) carried the current up to 25 um sideways, and the 6.08 um wide tag macro had only two M5 VDD straps over it. Only the four register files were over the limit; every other point was at most 2.65 %.

Fix
---

The grid was changed step by step on the same placement and judged by the estimate:

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop (VDD)
   * - route-r4 grid
     - 3.80 %
   * - M8 as a uniform mesh (1.6 um straps, 10.8 um pitch), M9 kept under the bump columns
     - 2.68 %
   * - and core M5 at 10.8 um in place of 2.16 um (five times fewer stacks)
     - 2.77 %
   * - and M5 at 1.08 um over every macro
     - 2.45 %
   * - and M7 at 5.4 um in place of 10.8 um (the grid of ``flow/pdn.tcl``)
     - 1.90 %
   * - a separate register-file grid with its own M6 and M7, tried in place of the last two
     - 2.74 %

The specification (Power) gives the grid as built and its layer budget.

Result at placement
-------------------

The flow was run to placement with the new grid and the other closure changes (place-r6), and the estimate was run on its ``3_place.odb`` at 79.4 mW:

::

   [INFO FLW-0982] 0 instances from the power table, 79.4 mW in all
   [INFO FLW-0984] 112 VSS source points
   Worstcase IR drop: 1.47e-02 V

.. list-table::
   :header-rows: 1

   * - rail
     - route-r4 grid, sign-off
     - new grid, estimate at placement
     - limit
   * - VDD
     - 27.2 mV (3.88 %)
     - 13.5 mV (1.93 %)
     - 16.8 mV (2.4 %)
   * - VSS
     - 26.6 mV (3.79 %)
     - 14.7 mV (2.10 %)
     - 16.8 mV (2.4 %)

The worst points are still the tag macros (VSS 14.7 and 13.9 mV), then the waiter macros (9.6 mV); no cell is above 9.5 mV. With each layer and all above it made ideal in turn, from the bumps down, the drop at the worst VSS point divides into 9.5 mV between the bumps and M8, 0.9 mV in M7, 1.5 mV in M6, 0.7 mV in M5, 1.1 mV in the stacks and macro pins and 1.0 mV in the rails (VDD: 8.0, 0.7, 1.9, 0.8, 1.1 and 1.1 mV).

Not checked
-----------

* Sign-off's IR on a routed database with this grid, and the peak workload's power on the final netlist. The estimate uses the last measured cell power spread by area, which is 12 % below the VSS limit at this power.
* Current density, which sign-off does not judge.
