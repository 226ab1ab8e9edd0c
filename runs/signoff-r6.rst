Sign-off run 6: IR, power and timing of the route of route-r6
=============================================================

The route of route-r6 was finished without the ECO stage, in a flow variant of its own (``noeco``: ``5_3_fillcell.odb`` taken as ``5_route.odb``, then the flow's fill, final report with its extraction and GDS on three threads), because the ECO of eco-r2 could not reroute its nets within the session. Sign-off then ran two groups on that database, three threads each:

::

   signoff run signoff/organetto_gsp.toml -D variant=noeco --only power,ir -j 3 --out build/signoff/r6-ir
   signoff run signoff/organetto_gsp.toml -D variant=noeco --only routing,antenna,slack,clocks,electrical -j 3 --out build/signoff/r6-timing

Power and IR
------------

The power run used the peak workload of workload-r1 on this final netlist, averaged over its peak window:

::

   note: activity is counted from 353.8 to 5913.8 ns of the run's 6238.75
   PASS  power        3 of 3 items passed, 496 s
   OPEN  ir           1 of 2 items passed, 885 s
           fail drop/VSS: 2.4336 % (at most 2.4), 17 mV at clkbuf_leaf_14_core_clk (306.774, 2.16)
   figures: power_mw=83.612

   signoff run: build/signoff/r6-ir, supply 0.700 V
     VDD: 2.084 % (14.6 mV) at the workload's power, at u_merge_table.g_tag[0].u_tag.u_macro; x 1.25 = 2.605 % (limit 3 %)
     VSS: 2.434 % (17 mV) at the workload's power, at clkbuf_leaf_14_core_clk; x 1.25 = 3.042 % (limit 3 %)
   FAIL ir_125: VDD 2.60 %, VSS 3.04 % of the supply at 1.25 times the workload power (limit 3 % per rail)

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-r4 (old grid, old workload)
     - this run
     - limit
   * - power
     - 79.3 mW
     - 83.6 mW (58.1 mW in the macros)
     - 
   * - VDD drop
     - 3.88 % at the tag macro
     - 2.08 % at the tag macro
     - 2.4 %
   * - VSS drop
     - 3.79 % at the tag macro
     - 2.43 % at a clock buffer in the south-east bank channel
     - 2.4 %
   * - at 1.25 times (own check)
     - 4.85 %, 4.74 %
     - 2.60 %, 3.04 %
     - 3 %

The grid of grid-r1 brings the tag macros within the limit, as the estimate said (1.93 % VDD there at 79.4 mW). VSS now peaks at a different place, which the estimate had at about 1.4 %: the foot of the bank channel between banks 5 and 4, at the south edge (``runs/ir_vss.png``). The channel is 14 um of rows between halos; the macro grid's dense M5 stops at the halos and the core M5 straps at 10.8 um leave at most one pair in those rows, so the rows there are fed sideways through their M2 rails from a single strap, and the clock leaf buffer in the channel draws its current at the end of that path. The estimate spread cell power by area, while the leaf buffer's real power is several times its area share. The fix belongs to the grid: M5 straps at the macro pitch in the bank and line-buffer channels as well, then a new IR result. The grid is therefore not frozen yet.

Timing
------

::

   OPEN  slack        35 of 45 items passed, 820 s
     fail setup/func/SS: -0.017448 ns, u_line_sort.g_layer[5].key_out[41]$_DFF_P_/QN to u_line_sort.g_layer[7].key_out[213]$_DFF_P_/D; 51 of 45004 endpoints miss, by 0.3245 ns in all
     fail hold/func/SS: -0.056639 ns, scan_in[13] to u_csr.aw_word[5]$_DFFE_PP_/SI; 69 of 44998 endpoints miss, by 0.4988 ns in all
     fail hold/func/FF: -0.050994 ns, u_line_sort.g_layer[5].valid_out$_SDFFE_PN0P_/QN to g_bank[1].u_tile_bank.g_entry[1].entry_q[76]$_DFF_P_/SI; 1350 of 44998 endpoints miss, by 4.463 ns in all
     fail removal/shift/SS: -0.05682 ns, core_rst_n to u_core_reset.u_sync_a1/SETN; 2 of 4 endpoints miss, by 0.108 ns in all
   OPEN  electrical   7 of 13 items passed, 818 s
     fail slew/func/SS: 217 pins over; worst place19872/A 0.3823 ns (at most 0.32)
     fail slew/func/FF: 50 pins over; worst u_line_sort.g_layer[5].key_out[513]$_DFF_P_/SE 0.3565 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-r4
     - this run (no ECO)
   * - setup at SS, func
     - -304.0 ps, 594 endpoints
     - -17.4 ps, 51 endpoints, TNS -0.32 ns
   * - hold at SS, func
     - -126.7 ps
     - -56.6 ps, 69 endpoints
   * - hold at FF, func
     - -101.7 ps, 2,803 endpoints
     - -51.0 ps, 1,350 endpoints, TNS -4.5 ns
   * - removal from ``core_rst_n`` in shift
     - -4.8 ps at FF
     - -56.8 ps at SS
   * - pins over the slew limit at SS
     - 886
     - 217

This database has not been through the ECO stage, whose repair (eco-r2) brought setup and hold within the flow's margins at both corners and adds the reset delay for the removal check. The removal miss grew because the ECO's delay buffers are missing here and the synchroniser sits farther from the pin. The worst setup path runs between two layers of the line sorter, and the worst SS hold endpoint is the first flop of chain 13 behind its port.

Own checks on the same database: utilization 49.2 % (45.6 % at placement), SLVT 1.4 % of cells (limit 25 %), clock skew of the ``core_clk`` registers 382.9 to 563.7 ps at SS (180.8 ps) and 223.9 to 358.3 ps at FF (134.4 ps), ``lite_clk`` registers 32 ps after the mean register, SRAM clock pins 22 ps ahead of it.

Routing
-------

::

   FAIL  routing      6 of 7 items passed, 1702 s
           fail pending/*: nothing fails under the pending row organetto_gsp:routing: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Every item of sign-off's routing check passes on this route: its own checker with the technology LEF's rules finds no marker, and the trace finds no open, short or wire outside the die. The two markers that the router kept are spacing to the clock net's non-default rule, which sign-off holds to the LEF's spacing. The pending row for routing is removed.

LVS
---

::

   FAIL  lvs          7 of 8 items passed, 237 s
           fail pending/*: nothing fails under the pending row organetto_gsp:lvs: remove the row
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64, fakeregfile_128x64, fakeregfile_32x46
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

Every item of sign-off's LVS passes on the GDS of this route, against 396 shorts on route-r4; the pending row is removed. As the notes say, the kit has no LVS deck, so the check traces metal and vias to the cells' pins, and the SRAM macros are black boxes.

DRC
---

::

   FAIL  drc          3 of 4 items passed, 1227 s
           fail pending/*: nothing fails under the pending row organetto_gsp:drc: remove the row
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64, fakeregfile_128x64, fakeregfile_32x46
           note: the deck ran on 126 of the die's 630 windows; --seed draws others
           note: 118908 markers lie in 17 rules that stock blocks break too, and are not judged

Every judged rule passes in the 126 windows that the deck ran on, against 11 rules failing in 126 windows on route-r4; the pending row is removed. The other 504 windows were not checked.

Scan shift
----------

The chain list was read back from this database, following each chain from its ``scan_in`` port through buffers to the SI pins, because the ``scan_chains.tsv`` of the build belonged to a later placement. ``make scan-shift`` with that list on the final netlist:

::

   structure: 16 chains of 1356 to 1357 flops, 21708 scan flops in the netlist, 21708 listed, 8 reset synchroniser flops off the chains
   scan_shift: PASS

Not run
-------

clocks (still running at the end of the session), the function checks on this netlist, and the whole sign-off in one run. The ECO stage's result does not exist.
