RTL comparison run 1: register names after synthesis
====================================================

Sign-off's ``rtl`` check on the route-r4 database (signoff-r4) found 975 of 21,915 registers and 134 macro inputs that differ from the RTL. Equivalence and the gate-level runs passed on the same netlist, so we looked at how the check pairs the netlist's flops with the RTL's.

Cause
-----

The names part in synthesis, not in the scan swap. ``flow/scan_swap.tcl`` creates each scan flop under the name of the flop it replaces, and the synthesized netlist of route-r4 already holds the same wrong names as its final netlist.

Yosys infers a memory for every unpacked register array that ``read_slang`` hands over, and the ``memory`` step of the synth script then changes two kinds of them before they are mapped back to flops:

* In ``gsp_bank_xbar``, ``set_bank``, ``set_row`` and ``set_pair`` are written for all eight lanes at once. ``memory_share`` merges those writes into wide ports, and ``opt_mem_widen`` then makes each array two words of four lanes. The flop that holds bit 0 of lane 1 comes out as ``set_bank[0][3]``, while the RTL's is ``set_bank[1][0]``. The check pairs flops by name, so ``set_bank[1][0]`` of the netlist (bit 0 of lane 4) is compared with lane 1 of the RTL.
* In ``gsp_merge_table`` and ``gsp_fill``, the ``case`` that gives ``record_field`` from the registered record index becomes a ROM. ``memory_dff`` merges the index flops into the ROM's read port, and ``memory_map`` puts the register back on the ROM's output, as ``record_field[1:0]``, a register that the RTL does not have. The waiter macros' write masks depend on it.

The memory list that the flow wrote at synthesis (``mem.json``) shows both, and ``gsp_bank_xbar`` and ``gsp_merge_table`` synthesized alone with the flow's synth passes show the steps:

::

   u_bank_xbar.set_bank  $mem_v2  SIZE 2  WIDTH 12  WR_PORTS 3
   $flatten\u_merge_table.$auto$proc_rom.cc:155:do_switch$8472  $mem_v2  SIZE 16  WIDTH 2  RD_CLK_ENABLE 1

   Widening base width of memory set_bank in module gsp_bank_xbar by factor 4.
   Checking read port address `$auto$proc_rom.cc:155:do_switch$2'[0] in module `\gsp_merge_table': merged address FF to cell.
   Extracted data FF from read port 0 of gsp_merge_table.$auto$proc_rom.cc:155:do_switch$2: $$auto$proc_rom.cc:155:do_switch$2$rdreg[0]

Fix
---

``flow/config.mk`` now sets ``SYNTH_CANONICALIZE_TCL`` to ``flow/synth_canonicalize.tcl``, which maps every inferred memory to flops right after the RTL is read (``proc -norom``, ``memory_collect``, ``memory_map``). The synth script then finds no memory to widen and no ROM to move a register into (the only memory left in ``mem.json`` is an eight-entry ROM without a register, from ``bank_seen`` in ``gsp_bank_xbar``, as before), and each flop keeps the name ``array[word][bit]`` of the RTL. ``flow/flow.mk`` adds the new script to the inputs of the synthesis stamp, so the next ``make synth`` runs again, and every stage after it.

The netlist changes little:

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - area (um2)
     - flops
   * - route-r4 settings
     - 106,155
     - 23,753.8
     - 21,730
   * - memories mapped on reading
     - 106,670
     - 23,807.9
     - 21,716

Fourteen fewer flops: the four ``record_field`` flops and ten unnamed ones are gone, and the arrays' flops are the same in number under their RTL names.

Result
------

We synthesized with the flow's settings and dont-use list in a scratch folder, on three threads, in 6 minutes. Sign-off's ``rtl`` check was then run alone (``--only rtl``, two threads), with the ``variant`` variable pointing at a folder whose ``6_final.odb`` is the synthesized database. The same run on the synthesized database of route-r4 gives nearly the figures of its final database, so the synthesized netlist is a fair stand-in for this check.

.. list-table::
   :header-rows: 1

   * - netlist
     - registers that differ
     - macro inputs that differ
     - netlist flops without partner
     - RTL flops without partner
   * - route-r4, final (signoff-r4)
     - 975 of 21,915
     - 134 of 1,634
     - 18
     - 33
   * - route-r4, synthesized
     - 974 of 21,915
     - 134 of 1,634
     - 18
     - 33
   * - memories mapped on reading, synthesized
     - 32 of 21,905
     - 6 of 1,634
     - 0
     - 33

Every ``u_bank_xbar`` and ``u_fill`` register now passes. The check's own note names what is left:

::

   fail registers: 32 of 21905 registers' next states differ from the RTL: u_line_sort.g_layer[3].lane_out[10], ...
   fail macros: 6 of 1634 macro inputs differ from the RTL: u_merge_table.g_waiter[1].u_waiter.u_macro/wdata_in[20], ...
   note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, ...

What is left
------------

The 33 RTL flops without a partner have no reset and load a constant 1 whenever they are loaded, so Yosys replaces each with a tie cell:

* ``u_line_sort.g_layer[1].lane_out[35]`` is bit 3 of the lane number at sort position 8. Lanes 8 to 15 stay in positions 8 to 15 until the last merge layer, so the bit is always 1. The same holds for bit 3 of positions 8 to 15 in layers 1, 3 and 5, and for bit 2 of positions 4 to 7 and 12 to 15 in layer 1, 32 flops in all.
* ``u_merge_table.record_data[20]`` (named by the check after its net, ``g_waiter[0].u_waiter.wr_data[20]``) is the valid bit of a waiter record, written as ``1'b1``. Bits 20, 41 and 62 of both waiter macros' ``wdata_in`` are tied high in the netlist.

The flops of the same sort network that always load 0 are removed in the same way and pass. The check therefore seems to start an RTL flop without a partner at 0, although its rule is that an X of the RTL matches either value. The netlist is legal: these flops are read only after a load, which the reset valid bits guard. We keep the optimization, because flops that hold a constant serve no function. We propose this row for ``organetto_gsp:rtl`` once a database synthesized with the fix reaches sign-off:

::

   tool: 32 registers and 6 macro inputs differ, all fed by 33 RTL flops with no reset that always load 1 (u_line_sort.g_layer[1].lane_out[35] and 31 more lane-number bits in layers 1, 3 and 5; u_merge_table.record_data[20], the waiter record's valid bit); synthesis ties each to 1, the check lists them as only in the RTL and appears to start them at 0 (those that always load 0 pass), against its rule that an X of the RTL matches either value; equiv and gatesim stand in (rtlcheck-r1)

Not run
-------

* The physical flow from the new netlist, so the check has not been run on a final database with scan flops. The scan swap keeps names, as shown above.
* Equivalence, the gate-level runs and the bench on the new netlist. Equivalence and 22 of 22 gate-level runs passed on the route-r4 netlist (signoff-r4), which the row above relies on until the next full run.
* Timing of the new netlist. The change maps the same flops through the same write multiplexers, and the cell count moves by 0.5 %.
