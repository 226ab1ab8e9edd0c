RTL comparison run 2: constant registers listed
===============================================

Sign-off's ``rtl`` check on the netlist synthesized by commit 4d7b7aa (memories mapped to flops on reading), alone (``--only rtl``, two threads), with the synthesized database standing in for the final one as in rtlcheck-r1.

The first run repeated rtlcheck-r1's result on the new synthesis: 32 registers and 6 macro inputs differ, and 33 RTL registers have no partner. These are the flops without reset that always load 1 (rtlcheck-r1, What is left), which synthesis ties to 1. The check's own note names the remedy for registers that synthesis moved or recoded, a ``[[retimed]]`` list, and ``signoff/organetto_gsp.toml`` now lists the 33 by name with the reason. What they feed then rests on the check's random runs.

::

   FAIL  rtl          7 of 8 items passed, 681 s
           fail pending/*: nothing fails under the pending row organetto_gsp:rtl: remove the row
           note: not a full proof: 60 of 68029 compare points rest on 20000 random cycles (u_merge_table.g_waiter[1].u_waiter.u_macro/wdata_in[20], ...)

Every item of the check passes, and its only failure is the pending row, which is removed.

.. list-table::
   :header-rows: 1

   * - run
     - registers that differ
     - macro inputs that differ
     - RTL registers without partner
   * - signoff-r4 (route-r4 netlist)
     - 975 of 21,915
     - 134 of 1,634
     - 33
   * - rtlcheck-r1 (memories mapped on reading)
     - 32 of 21,905
     - 6 of 1,634
     - 33
   * - this run (33 registers listed)
     - 0
     - 0
     - listed

Not run: the check on a final routed database of this netlist, with scan flops. The row was the check's only open item on synthesis, and the scan swap keeps names (rtlcheck-r1).
