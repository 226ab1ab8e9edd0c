Grid run 2: core M5 straps at 5.4 um for the bank channels
==========================================================

Sign-off on the route of route-r6 (signoff-r6) found VSS at 2.43 % against 2.4 % at a clock leaf buffer at the foot of the bank channel between banks 5 and 4, with VDD at 2.08 % at the tag macro. The channel's rows lie 14 um wide between the macro halos. The macro grid's M5 straps stop at the halos, and the core M5 straps at 10.8 um leave one pair in the channel, so the rows carry the current of the channel's clock buffers and hold buffers sideways along their M2 rails.

The quick estimate (``flow/ir_estimate.tcl``) was run on the final database of signoff-r6 with sign-off's own instance power table (``power/instances.tsv``, 83.2 mW matched), and then on a copy of the same database whose grid was built again (``pdngen -ripup``, then ``flow/pdn.tcl`` with one change) with the core M5 pitch at 5.4 um:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst (mV)
     - VSS worst (mV)
     - VSS worst point
   * - sign-off, core M5 at 10.8 um
     - 14.6
     - 17.0
     - ``clkbuf_leaf_14_core_clk`` (306.77, 2.16)
   * - estimate, core M5 at 10.8 um
     - 13.9
     - 16.4
     - ``clkbuf_leaf_14_core_clk`` (306.77, 2.16)
   * - estimate, core M5 at 5.4 um
     - 13.7
     - 14.7
     - tag macro 0 (158.40, 83.38)

The estimate places the hot spot where sign-off does and reads 4 % low. Scaled by that, the 5.4 um grid should give about 15.2 mV (2.18 %) on VSS and 14.3 mV (2.04 %) on VDD at the workload's power, 2.72 % and 2.55 % at 1.25 times. ``flow/pdn.tcl`` now has the core M5 straps at 5.4 um, which doubles the M2 to M5 stacks against grid-r1 but keeps them at 2.5 times fewer than the first grid. The rebuilt grid gave the same 330 warnings of M4 to M5 vias not inserted at the east edge of bank 7 as the flow's own floorplan.

Not checked: sign-off IR on a route with this grid, and the router's violations with the extra stacks. The grid is frozen only by that sign-off result.
